# Saskatoon-DSE

Saskatoon-DSE is a census stereo disparity engine for IHP SG13G2. It searches 512
disparities for every pixel of rectified stereo pairs up to 1024 x 1024 with 5x5
census vectors and a five-pixel cost window, and returns a subpixel disparity with a
uniqueness test. The core runs at 118 MHz. The top block `dse_top` holds four
hardened slice partitions `dse_slice` in a row and 16 SRAM macros, with pixels
arriving on a 37.125 MHz stream, disparities leaving on a valid/ready port and
configuration on AHB-Lite.

![Routed top, run top-s1 at commit 3790e3a](runs/dse_top_route.png)

The RTL is frozen (see the specification, RTL freeze), with a 665.28 um square slice
and a 3,628.80 x 1,814.40 um top. Both levels go to GDS with `make signoff`. The slice
`dse_slice` passes its whole sign-off run (SIGNOFF PASS). The top `dse_top` is routed
and its whole sign-off run is on record (SIGNOFF FAIL: the SRAM read data
capacitance and the shift mode's bound on `scan_en`, both open in
`signoff/pending`). The slices are built with 24 disparities each, the size nearest
the planned 72,000 placed cells, so a row takes six strip passes and the engine keeps
pace with lines of at least 1,676 pixel clocks (about 26.8 frames a second at 825
lines) rather than the sensor's nominal 1,500.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with 5% OCV, 0.25 ns uncertainty | 8.474 ns | slice setup +2.928 ns, hold +0.091 ns; top setup +0.254 ns in functional mode (shift mode met once its constraints were mended), hold +0.072 ns | slice-s2, top-s1 |
| row time, full width | at most 4,700 core cycles | 5,325 (open, see `signoff/pending`) | ci-1 |
| placed cells, both levels | about 72,000 | 91,652 (4 x 16,679 in the slices and 24,936 at the top, fill left out) | slice-s2, top-s1 |
| starting utilization | slice 62%, top 56% | slice 62.6%, top 55.9% | slice-s2, top-s1 |
| outline | slice square, top 2:1 | 665.28 um square; 3,628.80 x 1,814.40 um | top-s1 |
| static IR drop | 1.5% a level | slice 0.0965%, top 0.18%, fed at the next level's straps | slice-s2, top-s1 |
| padding, Metal5 reservation, pin sides, macro orientation, channels | as the specification | met at both levels on the routed databases (floorplan check) | slice-s2, top-s1 |
| clock trunks on Metal4/Metal5 | at least 90% | slice 93.0% in total, four paths at 88.7%; top `clk_core` 97.9%, `hclk` 97.9%, `clk_pix` 82.4% (open) | slice-s2, top-s1 |
| DRC, LVS, antennas | clean | slice clean; top DRC and LVS clean with the slices and SRAMs as black boxes, antennas clean; four SRAM read data pins over their capacitance limit (open) | slice-s2, top-s1 |
| scan shift through every chain | pass | slice 3 chains and top 16 chains pass | slice-s2, top-s1 |
| flat timing across the hierarchy | met | functional mode met at slow and fast, chain-hop hold at least +0.459 ns; shift mode met (setup +6.494 ns, hold +0.015 ns) | top-s1 |
| bench, coverage, mutants, gate-level runs | pass | pass at both levels | slice-s2, top-s1 |

Figures come from the runs named, recorded in `runs/`.

## Using it

The project needs these tools on the machine: the sign-off command `signoff`,
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS from
`signoff` counts as signed off.

The test command, which CI runs, is

    make ci

It checks the reference model and the generated test cases, runs the four-state
reset check, runs the bench with coverage and mutants on the RTL, places the slice
and holds it to the floorplan targets, and runs the early sign-off of both levels.

Other targets:

| target | result |
|---|---|
| `make place-dse_slice`, `make place-dse_top` | synthesis, floorplan and placement, a database a stage in `build/NAME/` |
| `make check-floorplan-dse_slice`, `make check-floorplan-dse_top` | the floorplan and scan targets on the placed database |
| `make early-dse_slice`, `make early-dse_top` | `signoff run --early` on the placed database |
| `make xcheck`, `make xcheck-synth` | the four-state reset check on the RTL or the synthesized netlists |
| `make backend-dse_slice`, `make backend-dse_top` | scan, clock tree, routing, finishing, GDS and views of a level |
| `make signoff-dse_slice`, `make signoff-dse_top` | a level's whole sign-off run |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every script below |
| `make scanshift-dse_slice`, `make scanshift-dse_top` | the scan shift simulation through every chain of the routed netlist |
| `make flat-timing` | flat timing of the top with the slices' netlists and parasitics, slow and fast, both modes |
| `make figures-dse_slice`, `make figures-dse_top` | the layout figures that `signoff` does not measure, with skew and insertion delay |
| `make trunk-dse_slice`, `make trunk-dse_top` | the clock trunk share on Metal4 and Metal5, each clock |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC of both levels in `build/handoff/` |
| `make power-sources` | the sign-off supply feed points of both levels, from the top's floorplan |
| `make model-check` | the model's self-test and the check that `tests/cases` is current |
| `make bench-wrap` | the bench run in which `DROP_COUNT` wraps, too long for the sign-off bench |
| `make bench-seeds` | every bench run from random power-on states, 20 seeds, on the RTL and on the synthesized netlists |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, package `dse_pkg` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the Tcl flow library, stage scripts and per-block setup |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design files that `signoff` reads |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |

## Status

The RTL is frozen. The full-size RTL, the model and the bench (twelve runs) pass, with
coverage and mutants in CI. Both levels go through scan stitching, clock tree,
routing, finishing, GDS and views. The slice signs off. The open items of the top's
run and the project's own misses stand in `signoff/pending` with their figures, and
the run records in `runs/` give the causes.
