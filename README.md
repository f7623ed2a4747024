# Saskatoon-DSE

Saskatoon-DSE is a census stereo disparity engine for IHP SG13G2. It searches 512
disparities for every pixel of rectified stereo pairs up to 1024 x 1024 with 5x5
census vectors and a five-pixel cost window, and returns a subpixel disparity with a
uniqueness test. The core runs at 118 MHz. The top block `dse_top` holds four
hardened slice partitions `dse_slice` in a row and 16 SRAM macros, with pixels
arriving on a 37.125 MHz stream, disparities leaving on a valid/ready port and
configuration on AHB-Lite.

![Routed top, run top-s2 at commit d319990](runs/dse_top_route.png)

The RTL is frozen at 26 disparities a slice (see the specification, RTL freeze), with
a 680.40 um square slice and a 3,659.04 x 1,829.52 um top. A row takes five strip
passes and 4,615 core cycles, so the engine keeps pace with lines of at least 1,452
pixel clocks, below the sensor's nominal 1,500. Both levels go to GDS with
`make signoff`. The slice `dse_slice` passes its whole sign-off run (SIGNOFF PASS,
run `slice-s3`). The top `dse_top` does not yet: its last whole run (`top-s2`) failed
in shift mode, on constraints since mended and passed on the same database, and on
one SRAM data pin's slew, which the flow now repairs with margin but no build has yet
tested. The design is therefore not signed off. The clock trunk rule at the top and
the SRAM clock order are open in `signoff/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with 5% OCV, 0.25 ns uncertainty | 8.474 ns | slice setup +2.974 ns, hold +0.109 ns; top setup +0.458 ns, hold +0.068 ns in both modes on the mended shift constraints | slice-s3, top-s2 |
| row time, full width | at most 4,700 core cycles | 4,615 | size-26 |
| placed cells, both levels | about 72,000 | 85,489 (4 x 16,095 in the slices and 21,109 at the top, fill left out) | slice-s3, top-s2 |
| die area | slice at most 483,749 um2, top at most 6,917,415 um2 | 462,944 um2; 6,694,287 um2 | slice-s3, top-s2 |
| starting utilization | slice 62%, top 56% | slice 61.7%, top 55.7% | size-26 |
| outline | slice square, top 2:1 | 680.40 um square; 3,659.04 x 1,829.52 um | size-26 |
| static IR drop | 1.5% a level | slice 0.093%, top 0.141%, fed at the next level's straps | slice-s3, top-s2 |
| padding, Metal5 reservation, pin sides, macro orientation, channels | as the specification | met at both levels on the routed databases (figures script) | slice-s3, top-s2 |
| clock trunks on Metal4/Metal5 | at least 90% | slice 98.3% in total, worst path 96.9% (trunks routed first); top `clk_core` 97.8%, `clk_pix` 82.4%, `hclk` 77.3%, before that change (open) | slice-s4, top-s2 |
| SRAM clock ahead of its capture registers | every SRAM, both corners | one pass state macro 0.025 ns late at slow (open) | top-s2 |
| DRC, LVS, antennas | clean | clean at both levels, the top with the slices and SRAMs as black boxes | slice-s3, top-s2 |
| slew, capacitance, fanout | within limits | slice met; top: SRAM read data pins within limits, one SRAM data pin 0.04 ns over its slew limit (open) | slice-s3, top-s2 |
| scan shift through every chain | pass | slice 3 chains and top 16 chains pass | slice-s3, top-s2 |
| flat timing across the hierarchy | met | both modes, slow and fast, met; chain-hop hold at least +0.340 ns at fast | top-s2 |
| bench, coverage, mutants, gate-level runs | pass | pass (24 of 24 gate-level runs; 20 random power-on starts on RTL and netlists) | top-s2, seeds-1 |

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
| `make slice-model-check` | the top timed with the slice's Liberty against flat timing, pin by pin at the slice boundary, slow and fast, both modes |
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

The RTL is frozen at 26 disparities a slice. The model, the bench and its tests at the
ports, coverage and mutants run in CI. Both levels go through scan stitching, clock
tree, routing, finishing, GDS and views. The slice signs off. The top's open items and
the project's own misses stand in `signoff/pending` with their figures, and the run
records in `runs/` give the causes. `make signoff` has not yet run end to end from a
clean checkout.
