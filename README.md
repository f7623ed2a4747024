# Saskatoon-DSE

Saskatoon-DSE is a census stereo disparity engine for IHP SG13G2. It searches 512
disparities for every pixel of rectified stereo pairs up to 1024 x 1024 with 5x5
census vectors and a five-pixel cost window, and returns a subpixel disparity with a
uniqueness test. The core runs at 118 MHz. The top block `dse_top` holds four
hardened slice partitions `dse_slice` in a row and 16 SRAM macros, with pixels
arriving on a 37.125 MHz stream, disparities leaving on a valid/ready port and
configuration on AHB-Lite.

![Routed top of release 2.0.3, run signoff-15 at commit 11d67a7](runs/signoff-15_dse_top_route.png)

**Release 2.0.3 is commit 4a039b1; release 2.0.2 is commit 4f77dc7; release 2.0.1 is
commit 11552bd; release 2.0 is commit 8f66960; release 1.2 is commit 548e4f9; release
1.1 is commit 773f00b; release 1.0 is commit 47572c4.** Release 2.0.3 lays the top out
again with an antenna diode beside every signal input of the 16 SRAMs, 3,120 in all,
and adds the GDS antenna check (`make antenna-gds-dse_top`, `make
antenna-gds-dse_slice`). Sign-off's antenna check sees of a macro only what its LEF
states; the GDS check runs a strict form of the kit's antenna deck on the merged GDS,
with the macros' own wires, and found 8 gates in four SRAMs over the ratio (up to
232.7 against 200 on Metal3) in a top built by release 2.0.2's flow, and none in this
release (the run records, Release 2.0.3). The diodes on the SRAM clock pins leave the
least SRAM clock lead at the fast corner at 0.049 ns, under release 1.1's 0.05 ns
(`signoff/pending`). The RTL, the slice, the outline, pins,
floorplan and clock plan are release 2.0.2's. In run `signoff-15`, `make signoff
SIGNOFF_RECORD=--record` at 11d67a7 rebuilt the top and gave SIGNOFF PASS at
`dse_slice` and `dse_top`; 4a039b1 records its figures, and `make signoff
SIGNOFF_RECORD=--release` at 4a039b1 on the same databases gave SIGNOFF PASS at
both levels in release runs with every project script passing. `make
slice-model-check` and `make handoff` passed on those databases.

Release 2.0.2 mended one defect of release 2.0.1 in the top's RTL and laid the top out
again: a frame taken within 48 core cycles after the end of a configuration capture
reads no register, and takes the reset values if `hresetn` came in between, so two
captures after `hresetn` no longer hold the pixel FIFO unread until it drops a pair of
the next frame (interface note, Configuration of a frame; specification, Top units;
the run records, Release 2.0.2). Bench run `capture` gained 60 trials of that input,
which fail on release 2.0.1's RTL.

Release 2.0.1 mended five defects of release 2.0 in the top's RTL: a long `disp_ready`
stall after a row's last read no longer drops the rest of the frame, a line of one to
four pairs no longer shifts the later rows, two `pix_sof` close together no longer
lose the cut or a pair of the next frame where no `hresetn` comes between them, and
the lone resets reach the other domains only through synchronizers, so `rst_core_n`
alone counts no drop (the run records, Release 2.0.1). The bench has a test for each
defect at the ports, and `make reset-split` forces the reset splits on the RTL.

Release 2.0 rebuilt both levels from the RTL with the change of release 1.2
(`DROP_COUNT` holds at 65,535, and an accepted read clears it) in `rtl/dse_ahb_regs.sv`
and spare cells at both levels, so that a later change can be made in the metal and via
layers alone (specification, Spare cells). Release 1.2 was made as a functional ECO on
release 1.1's routed top (specification, Engineering change ECO 1), and builds with its
hand-off views from commit c647bee, the last commit before the change moved into the
RTL; its own commit 548e4f9 builds it without the hand-off rules, which ac6cdca
restored. Releases 1.0 to 1.2 were signed off with the testbench of their own commits,
release 2.0 with release 1.2's.

The RTL is frozen at 26 disparities a slice (see the specification, RTL freeze), with a
680.40 um square slice and a 3,659.04 x 1,829.52 um top. A row takes five strip passes
and 4,616 core cycles, so the engine keeps pace with lines of at least 1,453 pixel
clocks, below the sensor's nominal 1,500.

![Spare groups of the top, run signoff-15: ECO blocks green, coverage clusters yellow](runs/signoff-15_dse_top_spares.png)

## Targets

Release 2.0.3, run `signoff-15` (sign-off runs, the project's scripts and the figures
script on the databases built from 11d67a7, release runs at 4a039b1). The slice's
layout is release 2.0's, so its figures are those of `signoff-10`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner with 5% OCV, 0.25 ns uncertainty | 8.474 ns | slice setup +2.973 ns, hold +0.113 ns; top setup +0.588 ns, hold +0.116 ns; both modes | signoff-15, 4a039b1 |
| core setup and hold against release 1.2 (release 2.0) | within 0.05 ns of +2.888 / +0.113 ns (slice) and +0.698 / +0.114 ns (top), or better | slice met (+0.085 / 0.000 ns); top hold met (+0.002 ns); top setup +0.587514 ns, 0.0605 ns short, missed, and 0.010 ns below release 2.0.2's (`signoff/pending`) | signoff-15, 4a039b1 |
| row time, full width | at most 4,700 core cycles | 4,616 | signoff-15, 4a039b1 |
| placed cells, both levels | about 72,000 | 92,532 (4 x 16,488 in the slices and 26,580 at the top, 3,653 antenna diodes among them, fill left out) | signoff-15, 4a039b1 |
| die area | slice at most 462,945 um2, top at most 6,694,287 um2 (the declared outlines) | 462,944 um2; 6,694,287 um2 | signoff-15, 4a039b1 |
| starting utilization | slice 62%, top 56% | slice 61.7%, top 55.7% | signoff-15, 4a039b1 |
| outline | slice square, top 2:1 | 680.40 um square; 3,659.04 x 1,829.52 um; 156 and 174 pins, as release 1.2 | signoff-15, 4a039b1 |
| static IR drop | 1.5% a level | slice 0.090%, top 0.132%, fed at the next level's straps | signoff-15, 4a039b1 |
| padding, Metal5 reservation, pin sides, macro orientation, channels | as the specification | met at both levels on the routed databases (figures script); no Metal5 shape on a reserved track in either GDS | signoff-15, 4a039b1 |
| clock trunks on Metal4/Metal5 | at least 90% of every trunk path (release 1.1: at least 95%) | worst paths: slice 96.5%; top `clk_core` 99.2%, `clk_pix` 96.5%, `hclk` 97.8% | signoff-15, 4a039b1 |
| SRAM clock ahead of its capture registers | every SRAM, both corners (release 1.1: at least 0.05 ns) | every SRAM ahead; least lead 0.157 ns at slow and 0.049 ns at fast, release 1.1's 0.05 ns missed at fast by 0.001 ns (`signoff/pending`) | signoff-15, 4a039b1 |
| DRC, LVS, antennas | clean | clean at both levels, the top with the slices and SRAMs as black boxes | signoff-15, 4a039b1 |
| antennas in the merged GDS, the macros' own wires included (release 2.0.3) | no gate over the kit's ratios | 0 gates at the slice and at the top (`make antenna-gds-dse_slice`, `make antenna-gds-dse_top`), standing in for sign-off, which sees of a macro only its LEF (`signoff/pending`, a `tool:` row) | signoff-15, 4a039b1 |
| slew, capacitance, fanout | within limits | met at both levels (sign-off's electrical check) | signoff-15, 4a039b1 |
| scan shift through every chain | pass | slice 3 chains and the top's 16 chains pass | signoff-15, 4a039b1 |
| flat timing across the hierarchy | met (release 1.1: hold at least +0.05 ns) | met in both modes at both corners: setup +0.415 ns at slow, hold +0.094 ns at fast; chain-hop hold at least +0.432 ns at fast | signoff-15, 4a039b1 |
| slice timing model against flat timing | within its stated tolerances | every slice pin within them (+0.355 of 0.45 ns at slow setup, -0.071 of 0.10 ns at fast hold; `make slice-model-check`) | signoff-15, 4a039b1 |
| bench, coverage, mutants, gate-level runs | pass | pass at both levels, 24 of 24 gate-level runs each; every surviving mutant shown equivalent | signoff-15, 4a039b1 |
| power on the workload, typical corner | top not more than release 1.0's 140.07 mW; release 2.0: at most 2% above release 1.2's (24.09 and 137.51 mW) | slice 23.731 mW; top 135.79 mW (clock network 12.84 mW), estimate | signoff-15, 4a039b1 |
| `hclk` setup, AHB-Lite port margins (release 2.0) | within 0.05 ns of release 1.1's (4.243 ns on the inputs, 5.069 ns on the outputs) | 4.672 ns on the inputs, 5.219 ns on the outputs; hold 0.113 and 0.185 ns (`make ahb-margins`) | signoff-15, 4a039b1 |
| spare cells (release 2.0) | as the specification plans them, every logic cell within 150 um of a group, inputs tied, outputs open with a free access point, no spare flip-flop in a chain | slice 1 ECO block and 20 clusters (300 cells, 93 ties), top 3 and 88 (1,264 cells, 391 ties); every logic cell within 127.4 and 125.4 um; all inputs tied, all outputs open over a free track, none in a chain | signoff-15, 4a039b1 |
| main route of each level (release 2.0) | ends with no violation | slice 0, top 0 | signoff-15, 11d67a7 |
| top `clk_core` skew, slow / fast | at most 0.40 / 0.20 ns (release 1.1) | 0.595 / 0.269 ns, missed (release 2.0.2: 0.601 / 0.271; release 1.2: 0.371 / 0.147); in `signoff/pending` | signoff-15, 4a039b1 |
| top `clk_core` mean register insertion, slow | at most 2.0 ns (release 1.1) | 2.106 ns, missed (release 2.0.2: 2.081; release 1.2: 2.006); in `signoff/pending` | signoff-15, 4a039b1 |
| every `clk_core` register, top and slices, slow | within 0.50 ns (release 1.1) | 1.748 to 2.429 ns (0.681 ns), missed (release 2.0.2: 0.657; release 1.2: 0.496); in `signoff/pending` | signoff-15, 4a039b1 |
| hold of `DROP_COUNT` at 65,535 | reached on RTL and netlist | `make drop-hold` passes on the RTL and the top's final netlist; the sign-off bench may not load the count, so it does not reach the hold (`signoff/pending`, a `tool:` row) | signoff-15, 4a039b1 |

Figures come from the runs named, recorded in `runs/`.

## Using it

The project needs these tools on the machine: the sign-off command `signoff`,
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS from
`signoff` counts as signed off.

The test command, which CI runs, is

    make ci

It checks the reference model and the generated test cases, runs the four-state
reset check, runs the bench with coverage and mutants on the RTL, runs the forcing
bench of the reset crossings, runs the GDS antenna check on its three small test
layouts, places the slice and holds it to the floorplan targets, and runs the early
sign-off of both levels.

Other targets:

| target | result |
|---|---|
| `make place-dse_slice`, `make place-dse_top` | synthesis, floorplan and placement, a database a stage in `build/NAME/` |
| `make check-floorplan-dse_slice`, `make check-floorplan-dse_top` | the floorplan and scan targets on the placed database |
| `make early-dse_slice`, `make early-dse_top` | `signoff run --early` on the placed database |
| `make xcheck`, `make xcheck-synth` | the four-state reset check on the RTL or the synthesized netlists |
| `make backend-dse_slice`, `make backend-dse_top` | scan, clock tree, routing, finishing, GDS and views of a level |
| `make signoff-dse_slice`, `make signoff-dse_top` | a level's whole sign-off run |
| `make signoff` | both levels from a clean checkout to GDS and views, the two sign-off runs and the project's scripts on each level |
| `make reset-split` | each lone reset with one clock edge split between the registers it reaches, forced on the RTL, checked at the ports |
| `make drop-hold`, `make drop-hold-rtl` | the hold of `DROP_COUNT` at 65,535 on the RTL and on the top's final netlist (or on the RTL alone), from loaded count registers |
| `make xcheck-final` | the four-state reset check on the final netlists of both levels |
| `make scanshift-dse_slice`, `make scanshift-dse_top` | the scan shift simulation through every chain of the routed netlist |
| `make flat-timing` | flat timing of the top with the slices' netlists and parasitics, slow and fast, both modes |
| `make ahb-margins` | `hclk` and the AHB-Lite port margins of the top's final layout against release 2.0's target, one corner a session |
| `make figures-dse_slice`, `make figures-dse_top` | the layout figures that `signoff` does not measure, with skew and insertion delay and the spare cells' report |
| `make trunk-dse_slice`, `make trunk-dse_top` | the clock trunk share on Metal4 and Metal5, each clock |
| `make clock-image-dse_slice`, `make clock-image-dse_top` | a picture of the level's clock distribution alone, clock nets and tree buffers |
| `make spare-image-dse_slice`, `make spare-image-dse_top` | a picture of the level's spare groups over the final placement |
| `make reserved-gds-dse_slice`, `make reserved-gds-dse_top` | Metal5 shapes on the reserved tracks, read from the final GDS with every cell merged |
| `make antenna-gds-dse_slice`, `make antenna-gds-dse_top` | antenna ratios in the final GDS with every macro's own wires, by a strict form of the kit's antenna deck made at each run; 13 to 15 minutes for the top at 8 threads |
| `make antenna-gds-selftest` | that check on three small layouts, two of which it must fail |
| `make slice-model-check` | the top timed with the slice's Liberty against flat timing, pin by pin at the slice boundary, slow and fast, both modes |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC of the slice and of the top in `build/handoff/` |
| `make power-sources` | the sign-off supply feed points of both levels, from the top's floorplan |
| `make model-check` | the model's self-test and the check that `tests/cases` is current |
| `make bench-wrap` | the bench's full-length `drop_wrap` run on the RTL, in which `DROP_COUNT` reaches its hold at 65,535 by real drops, too long for the sign-off bench |
| `make bench-seeds` | every bench run from random power-on states, 20 seeds, on the RTL and on the synthesized netlists |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, package `dse_pkg` |
| `tb/` | the self-checking top-level testbench, the hold bench of `DROP_COUNT` and the forcing bench of the reset crossings |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the Tcl flow library, stage scripts and per-block setup |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design files that `signoff` reads |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |

## Status

Release 2.0.3 is declared on commit 4a039b1 (runs `ant-base`, `signoff-15` and
`signoff-16`, the run records, Release 2.0.3). `ant-base` rebuilt release 2.0.2's flow
and showed the GDS antenna check failing on its top: 8 gates in four SRAMs, up to
232.7 against 200 on Metal3. `signoff-15` at 11d67a7, with a diode beside every SRAM
input, gave SIGNOFF PASS at both levels; the GDS check first stopped on a relative
report path, and after c6206a3 found no gate at either level. `signoff-16` at 48c30bf
tried a larger SRAM clock tap margin and failed sign-off on a clock buffer's fanout;
55b44c2 reverts it. Commit 4a039b1 records `signoff-15`'s figures and changes no
build input, so `make signoff SIGNOFF_RECORD=--release` at 4a039b1 reused every
database and gave SIGNOFF PASS at both levels in release runs with every project
script passing.

Done in release 2.0.3: the SRAM input diodes, the GDS antenna check at both levels
among the sign-off scripts, and its self-test in `make ci`. Met: the slice's setup and
hold, the top's hold, power at both levels, the AHB-Lite margins, the spare cells, the
main route of both levels, the antennas in both merged GDS files and every trunk path
at release 1.1's 95%.

Missed, in `signoff/pending` with their attempts:

- The least SRAM clock lead at the fast corner, 0.049 ns against release 1.1's 0.05
  ns. The diode on each SRAM clock pin adds load after the route stage's tap check.
  A larger check margin (`signoff-16`) gave 0.112 ns but left a clock buffer over its
  fanout limit, since the tap move does not check fanout.
- The top's setup, +0.587514 ns, 0.0605 ns short of release 1.2's +0.698 ns less
  0.05 ns, and 0.010 ns below release 2.0.2's. The worst path runs from the port
  `scan_in[0]` into `u_slice0`'s scan input in the functional mode; no attempt was
  made on it in this release.
- Release 1.1's clock targets on the top: skew 0.595 / 0.269 ns, the spread of every
  `clk_core` register 0.681 ns and the mean insertion 2.106 ns. A probe of the tree
  stage found the cause in release 2.0: the taps are balanced before the slice, SRAM
  and spare gate taps load the tree, and extraction shifts the taps unevenly.
- Sign-off's antenna check sees of a macro only its LEF, so the GDS antenna check
  stands in for it inside the SRAMs and slices (a `tool:` row).
- The sign-off bench does not reach the hold of `DROP_COUNT` at 65,535, since it may
  not load the count registers; `make drop-hold` stands in (a `tool:` row), and `make
  bench-wrap` reaches the hold by real drops.

Weaknesses found: a chain-hop net between two slices gets no diode at the top, since
one beside the pin would have to sit outside the 20.40 um channel; the slices' own
port diodes stand inside, and the GDS check finds no fault on these nets. The kit's
unmodified antenna deck was not run on the top. A frame taken within 48 core cycles
after a capture keeps that capture's values, or takes the reset values after an
`hresetn`, so a write in the last few hundred nanoseconds before such a frame, or
after such an `hresetn`, waits for a later frame; the interface note states it. A long
chain of frames of a few pairs each was not simulated, nor `hresetn` against a chain
of such frames. The one branch that the bench leaves uncovered is the capture's wait
for the answer to an earlier request; no bench run leaves a request unanswered at a
take. The flow does not yet check its own extraction for partly annotated nets
(`signoff/pending`); flat timing allows none and found none.

Release 2.0.2 is declared on commit 4f77dc7 (runs `signoff-13` and `signoff-14`, the
run records, Release 2.0.2), with a SIGNOFF PASS at both levels in release runs.

Release 2.0 is declared on commit 8f66960 (run `signoff-10`, the run records, Release
2.0), built by `make signoff SIGNOFF_RECORD=--record` from a clean checkout of
6c4a89e; `make signoff SIGNOFF_RECORD=--release` at 8f66960 gave SIGNOFF PASS at both
levels in release runs. Releases 2.0.1 and 2.0.2 mend its defects, and release 2.0.3 adds diodes at the SRAM inputs (top of this file).

Closed: the RTL at 26 disparities a slice, the model, the bench with its tests at the
ports, coverage and mutants (every survivor caught or shown equivalent in the bench's
record), both levels to GDS with the three manufacturability rules holding, both
release sign-off runs, the project's scripts, the hand-off views (`make handoff`) and
the integration notes. Release 1.0 is declared on commit 47572c4, whose `make
signoff` is run `signoff-5`, and builds from that commit; main has moved on since
(below).

Release 1.2 is declared on commit 548e4f9, whose `make signoff` is run `signoff-7` (the
run records, ECO 1 on release 1.1's top, and Release 1.2). It gives SIGNOFF PASS at
`dse_slice`, `dse_top` and `dse_top_eco1` in release runs, and builds with its
hand-off views from commits ac6cdca to c647bee; commit c647bee is its build point.

Release 1.1 is declared on commit 773f00b, whose `make signoff` is run `signoff-6`
(the run record, The designed clk_core distribution, the trunk re-route and release
1.1). Its targets are met but one: the mean `clk_core` register insertion at slow is
2.006 ns against at most 2.0 ns, listed in `signoff/pending` with its attempts. Every
signed-off figure of the top is better than release 1.0's. Four of the slice's moved
with its new trunk routing: setup 0.020 ns less (+2.888 ns), 65 um2 more cells, 853 um
more wire and 0.004 mW more power. The integration notes give the new clock figures
and what a chip timed to release 1.0 must redo.

Release 1.0's thin margins (fast-corner hold at the top +0.071 ns in sign-off and
+0.026 ns in flat timing, the least SRAM clock lead at fast 0.027 ns, worst trunk paths
of 90.8% and 91.0%) are +0.114 ns, +0.077 ns, 0.051 ns, and 97.7% and 98.6% in release
1.1. The least SRAM lead and the spread of every `clk_core` register (0.496 of 0.50 ns)
now sit nearest their bounds.
