# Saskatoon-DSE

Saskatoon-DSE is a census stereo disparity engine for IHP SG13G2. It searches 512
disparities for every pixel of rectified stereo pairs up to 1024 x 1024 with 5x5
census vectors and a five-pixel cost window, and returns a subpixel disparity with a
uniqueness test. The core runs at 118 MHz. The top block `dse_top` holds four
hardened slice partitions `dse_slice` in a row and 16 SRAM macros, with pixels
arriving on a 37.125 MHz stream, disparities leaving on a valid/ready port and
configuration on AHB-Lite.

![Routed top, run signoff-2 at commit 161bf0b](runs/dse_top_route.png)

The RTL is frozen at 26 disparities a slice (see the specification, RTL freeze), with
a 680.40 um square slice and a 3,659.04 x 1,829.52 um top. A row takes five strip
passes and 4,615 core cycles, so the engine keeps pace with lines of at least 1,452
pixel clocks, below the sensor's nominal 1,500. `make signoff` builds both levels to GDS, runs their whole sign-off runs and the
project's scripts. In run `signoff-2` (`make signoff` from an empty `build/` at commit
161bf0b) both `dse_slice` and `dse_top` give SIGNOFF PASS, and `signoff/pending` is
empty. One project script fails on that run: flat timing across the hierarchy reads
the functional-mode setup of the `scan_in[12]` path at -0.026 ns at the slow corner,
where sign-off reads +0.027 ns. The clock trunk rule holds for every clock at both
levels, every SRAM leads its capture registers, and scan shift passes through all
chains. Release 1.0 is not declared while the project's own flat timing fails.
Commit 4162b87 then moves `scan_in[12]` to the west edge beside the first flop of
its chain. On the top built with it (`top-r6`), sign-off's slack, electrical and
clocks checks pass (setup +0.128 ns) and flat timing passes in every mode and corner
(+0.019 ns at slow), but neither a whole sign-off run nor `make signoff` has been run
with that pin.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner with 5% OCV, 0.25 ns uncertainty | 8.474 ns | slice setup +2.908 ns, hold +0.099 ns; top setup +0.027 ns, hold +0.063 ns, both modes | signoff-2, 161bf0b |
| row time, full width | at most 4,700 core cycles | 4,615 | signoff-2, 161bf0b |
| placed cells, both levels | about 72,000 | 85,667 (4 x 16,045 in the slices and 21,487 at the top, fill left out) | signoff-2, 161bf0b |
| die area | slice at most 483,749 um2, top at most 6,917,415 um2 | 462,944 um2; 6,694,287 um2 | signoff-2, 161bf0b |
| starting utilization | slice 62%, top 56% | slice 61.7%, top 55.7% | signoff-2, 161bf0b |
| outline | slice square, top 2:1 | 680.40 um square; 3,659.04 x 1,829.52 um | signoff-2, 161bf0b |
| static IR drop | 1.5% a level | slice 0.089%, top 0.129%, fed at the next level's straps | signoff-2, 161bf0b |
| padding, Metal5 reservation, pin sides, macro orientation, channels | as the specification | met at both levels on the routed databases (figures script) | signoff-2, 161bf0b |
| clock trunks on Metal4/Metal5 | at least 90% of every trunk path | slice 98.3%, worst path 96.9%; top `clk_core` 99.2% (97.4%), `clk_pix` 97.1% (97.6%), `hclk` 95.8% (95.1%) | signoff-2, 161bf0b |
| SRAM clock ahead of its capture registers | every SRAM, both corners | every SRAM, leads of 0.155 to 0.437 ns at slow and 0.066 to 0.194 ns at fast | signoff-2, 161bf0b |
| DRC, LVS, antennas | clean | clean at both levels, the top with the slices and SRAMs as black boxes | signoff-2, 161bf0b |
| slew, capacitance, fanout | within limits | met at both levels; the top's worst slew is 0.567 ns at an SRAM address pin (limit 0.595 ns), and its constraints hold every other pin to 1.0 ns | signoff-2, 161bf0b |
| scan shift through every chain | pass | slice 3 chains and top 16 chains pass | signoff-2, 161bf0b |
| flat timing across the hierarchy | met | **not met**: functional mode, slow, setup -0.026 ns on the `scan_in[12]` path (one endpoint); the rest met, hold at least +0.051 ns at fast; chain-hop hold at least +0.437 ns at fast. Met with `scan_in[12]` moved west: setup +0.019 ns, hold +0.051 ns | signoff-2, 161bf0b; top-r6, 4162b87 |
| slice timing model against flat timing | within its stated tolerances | every slice pin within them (largest 0.310 of 0.45 ns, slow setup) | signoff-2, 161bf0b |
| bench, coverage, mutants, gate-level runs | pass | pass at both levels (24 of 24 gate-level runs at the top; 20 random power-on starts on RTL and netlists) | signoff-2, 161bf0b; seeds-1, a9ac9e4 |
| power on the workload, typical corner | | slice 24.09 mW; top 139.77 mW, estimate | signoff-2, 161bf0b |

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
| `make reserved-gds-dse_slice`, `make reserved-gds-dse_top` | Metal5 shapes on the reserved tracks, read from the final GDS with every cell merged |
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
tree, routing, finishing, GDS and views, and `make handoff` collects the views. In
`signoff-2`, `make signoff` from an empty `build/` at one commit, both levels give
SIGNOFF PASS with nothing pending, and the slice's release run passes. The project's
flat timing misses by 0.026 ns on the `scan_in[12]` path, so release 1.0 is not
declared. With `scan_in[12]` moved west (commit 4162b87, build `top-r6`) flat timing
passes, and that commit needs a `make signoff` of its own. The run records in `runs/`
give the causes.
