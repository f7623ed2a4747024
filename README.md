# Saskatoon-DSE

Saskatoon-DSE is a census stereo disparity engine for IHP SG13G2. It searches 512
disparities for every pixel of rectified stereo pairs up to 1024 x 1024 with 5x5
census vectors and a five-pixel cost window, and returns a subpixel disparity with a
uniqueness test. The core runs at 118 MHz. The top block `dse_top` holds four
hardened slice partitions `dse_slice` in a row and 16 SRAM macros, with pixels
arriving on a 37.125 MHz stream, disparities leaving on a valid/ready port and
configuration on AHB-Lite.

![Routed top, run signoff-5 at commit 47572c4](runs/signoff-5_dse_top_route.png)

**Release 1.0 is commit 47572c4.** In run `signoff-5`, `make signoff` from a clean
checkout with an empty `build/` at that commit, both `dse_slice` and `dse_top` give
SIGNOFF PASS in release runs (`signoff run --release`: every check, the locked limits
and the recorded figures), with `signoff/pending` empty, and every project script
passes. The RTL is frozen at 26 disparities a slice (see the specification, RTL
freeze), with a 680.40 um square slice and a 3,659.04 x 1,829.52 um top. A row takes
five strip passes and 4,615 core cycles, so the engine keeps pace with lines of at
least 1,452 pixel clocks, below the sensor's nominal 1,500.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner with 5% OCV, 0.25 ns uncertainty | 8.474 ns | slice setup +2.908 ns, hold +0.099 ns; top setup +0.500 ns, hold +0.071 ns, both modes | signoff-5, 47572c4 |
| row time, full width | at most 4,700 core cycles | 4,615 | signoff-5, 47572c4 |
| placed cells, both levels | about 72,000 | 85,732 (4 x 16,045 in the slices and 21,552 at the top, fill left out) | signoff-5, 47572c4 |
| die area | slice at most 462,945 um2, top at most 6,694,287 um2 (the declared outlines) | 462,944 um2; 6,694,287 um2 | signoff-5, 47572c4 |
| starting utilization | slice 62%, top 56% | slice 61.7%, top 55.7% | signoff-5, 47572c4 |
| outline | slice square, top 2:1 | 680.40 um square; 3,659.04 x 1,829.52 um | signoff-5, 47572c4 |
| static IR drop | 1.5% a level | slice 0.089%, top 0.175% (VSS), fed at the next level's straps | signoff-5, 47572c4 |
| padding, Metal5 reservation, pin sides, macro orientation, channels | as the specification | met at both levels on the routed databases (figures script); no Metal5 shape on a reserved track in either GDS | signoff-5, 47572c4 |
| clock trunks on Metal4/Metal5 | at least 90% of every trunk path | slice 97.0%, worst path 91.0%; top `clk_core` 98.6% (95.9%), `clk_pix` 90.3% (90.8%), `hclk` 97.9% (98.0%) | signoff-5, 47572c4 |
| SRAM clock ahead of its capture registers | every SRAM, both corners | every SRAM, leads of 0.092 to 0.719 ns at slow and 0.027 to 0.259 ns at fast | signoff-5, 47572c4 |
| DRC, LVS, antennas | clean | clean at both levels, the top with the slices and SRAMs as black boxes | signoff-5, 47572c4 |
| slew, capacitance, fanout | within limits | met at both levels; the top's worst slew is 0.526 ns at an SRAM data pin (limit 0.595 ns), and its constraints hold every other pin to 1.0 ns | signoff-5, 47572c4 |
| scan shift through every chain | pass | slice 3 chains and top 16 chains pass | signoff-5, 47572c4 |
| flat timing across the hierarchy | met | met in both modes at both corners: functional setup +0.414 ns at slow, hold +0.026 ns at fast; chain-hop hold at least +0.399 ns at fast | signoff-5, 47572c4 |
| slice timing model against flat timing | within its stated tolerances | every slice pin within them (largest 0.296 of 0.45 ns, slow setup) | signoff-5, 47572c4 |
| bench, coverage, mutants, gate-level runs | pass | pass at both levels, 24 of 24 gate-level runs each; every surviving mutant shown equivalent; 20 random power-on starts on RTL and netlists, 480 of 480 runs | signoff-5, 47572c4; seeds-2, 8167ab7 |
| power on the workload, typical corner | | slice 24.09 mW; top 140.07 mW, estimate | signoff-5, 47572c4 |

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
| `make clock-image-dse_slice`, `make clock-image-dse_top` | a picture of the level's clock distribution alone, clock nets and tree buffers |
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

Closed: the RTL at 26 disparities a slice, the model, the bench with its tests at the
ports, coverage and mutants (every survivor caught or shown equivalent in the bench's
record), both levels to GDS with the three manufacturability rules holding, both
release sign-off runs, the project's scripts, the hand-off views (`make handoff`) and
the integration notes. Release 1.0 is declared on commit 47572c4, whose `make
signoff` is run `signoff-5`, and builds from that commit; main has moved on since
(below).

Release 1.1 is not declared. Its flow is on main: the top's `clk_core` distribution
is designed (see the specification, Top clock distribution), and at both levels every
trunk net that the last route leaves under 95% on Metal4/Metal5 is routed again alone
(specification, Slice back end). The runs so far are in the run records (The designed
clk_core distribution, the trunk re-route and release 1.1): on the layouts of
`top-r11` and `slice-s7`, at commit 767854e, both levels give SIGNOFF PASS in
`--record` sign-off runs (not release runs), the run record gives each release 1.1
target beside its release 1.0 figure, and `signoff/pending` lists the four targets
missed so far: mean `clk_core` insertion 2.038 ns (at most 2.0), the worst trunk path
of `clk_pix` at 93.4% and of the slice at 91.0% (at least 95%), and top power 140.47
mW (at most 140.07). Skew (0.287/0.120 ns), SRAM leads (0.181/0.078 ns), flat hold
(+0.085 ns) and top setup (+0.673 ns) meet theirs. The release run of `make signoff` from a clean
checkout has not been made, so every figure in the table above is still release
1.0's.

Open, with nothing failing in release 1.0: margins are thin in places there: fast-corner
hold at the top (+0.071 ns in sign-off, +0.026 ns in flat timing), the least SRAM clock
lead at fast (0.027 ns), and the trunk share of `clk_pix` at the top (worst path
90.8%) and of the slice (91.0%). In the runs of the designed distribution the first
three have grown (+0.107 and +0.085 ns, 0.078 ns) and the trunk shares have not.
