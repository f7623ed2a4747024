# Saskatoon-DSE

Saskatoon-DSE is a census stereo disparity engine for IHP SG13G2. It searches 512
disparities for every pixel of rectified stereo pairs up to 1024 x 1024 with 5x5
census vectors and a five-pixel cost window, and returns a subpixel disparity with a
uniqueness test. The core runs at 118 MHz. The top block `dse_top` holds four
hardened slice partitions `dse_slice` in a row and 16 SRAM macros, with pixels
arriving on a 37.125 MHz stream, disparities leaving on a valid/ready port and
configuration on AHB-Lite.

![Routed top, run top-r12 at commit 44ae602, the layout of release 1.1 and of release 1.2 but for the change](runs/top-r12_dse_top_route.png)

**Release 1.2 is commit 548e4f9; release 1.1 is commit 773f00b; release 1.0 is commit
47572c4.** Release 1.2 changed `DROP_COUNT`: it holds at 65,535 instead of wrapping,
and an accepted read clears it (interface note, Drop count). It was made as a
functional ECO on release 1.1's routed top (specification, Engineering change ECO 1).
Release 1.2 builds with its hand-off views from commit c647bee, the last commit before
the change moved into the RTL; its own commit 548e4f9 builds it without the hand-off
rules, which ac6cdca restored. In run `signoff-7`, `make signoff` from a clean checkout
with an empty `build/`, `dse_slice`, `dse_top` (release 1.1's layout, rebuilt with the
same `final.def`) and `dse_top_eco1` (the changed top) gave SIGNOFF PASS in release
runs, and every project script passed; the ECO timing script reported one listed miss.
Releases 1.0 to 1.2 were signed off with the testbench of their own commits.

Main is on its way to release 2.0, the next build of both levels' base layers: the
change of release 1.2 is in `rtl/dse_ahb_regs.sv`, `tb/dse_tb.sv` is release 1.2's
bench, `eco/` and the level `dse_top_eco1` have left main, and both levels carry spare
cells. In run `signoff-8` (`make signoff` from a clean checkout of f5a2d40) the slice
gave SIGNOFF PASS and the top failed one sign-off check (fanout) and its figures (the
cluster count against the specification). Commits e980584 to 7f30b91 change both and
hang the top's spare gates after its port register taps; no top of those commits is
signed off yet. Release 2.0 is not declared, and the figures below are release 1.2's.

The RTL is frozen at 26 disparities a slice (see the specification, RTL freeze), with a
680.40 um square slice and a 3,659.04 x 1,829.52 um top. A row takes five strip passes
and 4,615 core cycles, so the engine keeps pace with lines of at least 1,452 pixel
clocks, below the sensor's nominal 1,500.

![The changed area of the top, run eco-e11 at commit 36be93d: the 36 new cells highlighted and their nets drawn](runs/eco-e11_dse_top_eco1_change.png)

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner with 5% OCV, 0.25 ns uncertainty | 8.474 ns | slice setup +2.888 ns, hold +0.113 ns; changed top setup +0.698 ns, hold +0.114 ns, both modes, as release 1.1 (release 1.0: +2.908/+0.099 and +0.500/+0.071 ns) | signoff-7, 548e4f9 |
| row time, full width | at most 4,700 core cycles | 4,615 | signoff-7, 548e4f9 |
| placed cells, both levels | about 72,000 | 85,732 (4 x 16,045 in the slices and 21,552 at the top, fill left out) | signoff-5, 47572c4 |
| die area | slice at most 462,945 um2, top at most 6,694,287 um2 (the declared outlines) | 462,944 um2; 6,694,287 um2 | signoff-5, 47572c4 |
| starting utilization | slice 62%, top 56% | slice 61.7%, top 55.7% | signoff-5, 47572c4 |
| outline | slice square, top 2:1 | 680.40 um square; 3,659.04 x 1,829.52 um | signoff-5, 47572c4 |
| static IR drop | 1.5% a level | slice 0.090%, top 0.095%, fed at the next level's straps | signoff-7, 548e4f9 |
| padding, Metal5 reservation, pin sides, macro orientation, channels | as the specification | met at both levels on the routed databases (figures script); no Metal5 shape on a reserved track in either GDS | signoff-5, 47572c4 |
| clock trunks on Metal4/Metal5 | at least 90% of every trunk path (release 1.1: at least 95%) | worst paths: slice 98.6%; changed top `clk_core` 99.2%, `clk_pix` 97.7%, `hclk` 98.1% | signoff-7, 548e4f9 |
| SRAM clock ahead of its capture registers | every SRAM, both corners (release 1.1: at least 0.05 ns) | every SRAM, least lead 0.161 ns at slow and 0.051 ns at fast | signoff-7, 548e4f9 |
| DRC, LVS, antennas | clean | clean at the slice, at release 1.1's top and at the changed top, the tops with the slices and SRAMs as black boxes | signoff-7, 548e4f9 |
| slew, capacitance, fanout | within limits | met at both levels; the top's worst slew is 0.526 ns at an SRAM data pin (limit 0.595 ns), and its constraints hold every other pin to 1.0 ns | signoff-5, 47572c4 |
| scan shift through every chain | pass | slice 3 chains and the changed top's 16 chains pass | signoff-7, 548e4f9 |
| flat timing across the hierarchy | met (release 1.1: hold at least +0.05 ns) | met in both modes at both corners on the changed top: hold +0.077 ns at fast; chain-hop hold at least +0.427 ns at fast (release 1.1: setup +0.528 ns at slow, hold +0.077 ns) | signoff-7, 548e4f9 |
| slice timing model against flat timing | within its stated tolerances | every slice pin within them (largest 0.289 of 0.45 ns, slow setup) | signoff-6, 773f00b |
| bench, coverage, mutants, gate-level runs | pass | pass at both levels, 24 of 24 gate-level runs each; every surviving mutant shown equivalent; 20 random power-on starts on RTL and netlists, 480 of 480 runs | signoff-5, 47572c4; seeds-2, 8167ab7 |
| power on the workload, typical corner | top not more than release 1.0's 140.07 mW | slice 24.09 mW; changed top 137.51 mW (clock network 13.41 mW, 15.85 in release 1.0), estimate | signoff-7, 548e4f9 |
| top `clk_core` skew, slow / fast | at most 0.40 / 0.20 ns (release 1.1) | 0.371 / 0.147 ns (release 1.0: 0.987 / 0.431) | signoff-7, 548e4f9 |
| top `clk_core` mean register insertion, slow | at most 2.0 ns (release 1.1) | 2.006 ns, missed (release 1.0: 2.604); in `signoff/pending` | signoff-7, 548e4f9 |
| every `clk_core` register, top and slices, slow | within 0.50 ns (release 1.1) | 1.731 to 2.227 ns (0.496 ns) | signoff-7, 548e4f9 |

ECO 1, the change of release 1.2 (specification, Engineering change ECO 1):

| target | specification | measured | run, commit |
|---|---|---|---|
| cells moved | 0 | 0 | signoff-7, 548e4f9 |
| cells added, removed | logic at most 60 and 0, fill at most 66 each (twice the record's estimate) | logic 36 and 0; fill 43 given way and 52 added back | signoff-7, 548e4f9 |
| nets rerouted | at most 132, no clock net | 72, the nets that the change creates or reconnects, no clock net | signoff-7, 548e4f9 |
| `clk_core`, `clk_pix` setup at slow, hold at fast | release 1.1's within 0.005 ns | equal (ECO timing script) | signoff-7, 548e4f9 |
| `hclk` setup and hold, AHB-Lite port budgets | met, no smaller margin than release 1.1's | met; setup margin 0.024 ns smaller on the inputs and 0.070 ns on the outputs (4.219 and 4.999 ns), missed after three attempts; in `signoff/pending` | signoff-7, 548e4f9 |
| equivalence | `equiv` against the patched synthesis, `rtl` against the patched RTL | both pass | signoff-7, 548e4f9 |
| manufacturability rules on the changed top | padding, reserved Metal5 tracks, trunk shares as release 1.1 | met; worst trunk paths 99.2%, 97.7% and 98.1%, as release 1.1 | signoff-7, 548e4f9 |
| hold of `DROP_COUNT` at 65,535 | reached in the sign-off bench, on RTL and netlist | `make drop-hold` passes on the patched RTL and the changed top's netlist, `make bench-wrap` by 67,228 real drops; the sign-off bench may not load the count, so it does not reach the hold (in `signoff/pending`) | signoff-7, 548e4f9; eco-s1, a88604d |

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
| `make signoff` | both levels from a clean checkout to GDS and views, the two sign-off runs and the project's scripts on each level |
| `make drop-hold`, `make drop-hold-rtl` | the hold of `DROP_COUNT` at 65,535 on the RTL and on the top's final netlist (or on the RTL alone), from loaded count registers |
| `make xcheck-final` | the four-state reset check on the final netlists of both levels |
| `make scanshift-dse_slice`, `make scanshift-dse_top` | the scan shift simulation through every chain of the routed netlist |
| `make flat-timing` | flat timing of the top with the slices' netlists and parasitics, slow and fast, both modes |
| `make figures-dse_slice`, `make figures-dse_top` | the layout figures that `signoff` does not measure, with skew and insertion delay and the spare cells' report |
| `make trunk-dse_slice`, `make trunk-dse_top` | the clock trunk share on Metal4 and Metal5, each clock |
| `make clock-image-dse_slice`, `make clock-image-dse_top` | a picture of the level's clock distribution alone, clock nets and tree buffers |
| `make spare-image-dse_slice`, `make spare-image-dse_top` | a picture of the level's spare groups over the final placement |
| `make reserved-gds-dse_slice`, `make reserved-gds-dse_top` | Metal5 shapes on the reserved tracks, read from the final GDS with every cell merged |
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
| `tb/` | the self-checking top-level testbench of release 1.2 and the hold bench of `DROP_COUNT` |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the Tcl flow library, stage scripts and per-block setup |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design files that `signoff` reads |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |

## Status

Release 1.2 is declared on commit 548e4f9, whose `make signoff` is run `signoff-7` (the run
records, ECO 1 on release 1.1's top, and Release 1.2). It gives SIGNOFF PASS at
`dse_slice`, `dse_top` and `dse_top_eco1` in release runs; the rebuilt `dse_top` has
the same `final.def` as release 1.1's run (MD5 3621da0b99f71627dc171ca735232805).
`make handoff` and `make slice-model-check` pass on that run's databases. Release 1.2
builds with its hand-off views from commits ac6cdca to c647bee; commit c647bee is its
build point.

Work toward release 2.0 (the specification's plan; no release 2.0 layout is signed off
yet, and the figures above stay release 1.2's):

- Done: the saturating `DROP_COUNT` that an accepted read clears is in
  `rtl/dse_ahb_regs.sv`; `tb/dse_tb.sv` is release 1.2's bench; the hold bench
  (`make drop-hold`) runs on the RTL and on the top's final netlist; `eco/` and the
  level `dse_top_eco1` have left main.
- Built: spare cells at both levels (specification, Spare cells) with their figures
  (`scripts/spare_figures.tcl` in `make figures-*`, which also gives the cells by kind:
  logic, spares, ties, clock tree, repair buffers, other added cells, fill and antenna
  diodes), `make spare-image-*`, each block's own ECO file, held trunks written as the
  router reads them, narrow trunk windows first, the check that refuses a net and a
  cell of one name, the top's own tree sizing procedure and one list filter. The
  top's spare gates are hung on its tree after the taps are balanced (runs `rel2-d2`
  to `rel2-d4` in the run record Release 2.0 development).
- Run `signoff-8` (the run record Release 2.0 run): the slice gave SIGNOFF PASS with
  every project script passing: setup +2.833 ns, hold +0.113 ns, 23.731 mW, 21 spare
  groups, every logic cell within 127.4 um of a spare. Its setup is 0.005 ns short of
  the release's target of release 1.2's within 0.05 ns (`signoff/pending`). Both main
  routes ended with no violation.
- The top of `signoff-8` failed the fanout items (spare feed buffers on full tree
  nets) and the figures' cluster count (82 against the specification's 83). Its other
  figures, not signed off: setup +0.515 ns, hold +0.108 ns, 135.03 mW, `clk_core`
  mean insertion 2.018 ns, skew 0.731 / 0.314 ns from two host reset synchronizer
  registers that a spare gate's buffer pushed 0.30 ns ahead of the rest, worst trunk
  path 92.6%. These miss release 2.0's setup target and release 1.1's clock targets,
  and are in `signoff/pending` as open. Commits e980584 to 7f30b91 restate the
  cluster count and hang the spare gates on nets with room, after the port taps.
- Open: the top's rebuild and sign-off on those commits, the release runs of both levels,
  `make slice-model-check` and `make handoff` on them, the AHB-Lite port margins (not
  measured since the ECO timing script left main), and the integration notes' figures
  of release 2.0.
- The sign-off bench does not reach the hold of `DROP_COUNT` at 65,535, since it may
  not load the count registers; `make drop-hold` stands in (`signoff/pending`, a
  `tool:` row), and `make bench-wrap` reaches the hold by real drops.
- The mean `clk_core` register insertion of release 1.1 (2.006 ns against 2.0 ns)
  stays in `signoff/pending`, with its third attempt.

Closed: the RTL at 26 disparities a slice, the model, the bench with its tests at the
ports, coverage and mutants (every survivor caught or shown equivalent in the bench's
record), both levels to GDS with the three manufacturability rules holding, both
release sign-off runs, the project's scripts, the hand-off views (`make handoff`) and
the integration notes. Release 1.0 is declared on commit 47572c4, whose `make
signoff` is run `signoff-5`, and builds from that commit; main has moved on since
(below).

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
