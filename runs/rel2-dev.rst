Release 2.0 development: spare cells and the flow items (rel2-d1 to rel2-d7)
=============================================================================

These runs build both levels with ECO 1 in the RTL, the spare cells of the
specification's Spare cells section and the flow changes of its section Flow changes
of release 2.0. They are development runs with ``make backend-dse_slice`` and ``make
backend-dse_top`` on the working build, not release runs. No release 2.0 layout is
signed off by them.

ECO 1 in the RTL
----------------

At commit e157be2 the saturating ``DROP_COUNT`` is in ``rtl/dse_ahb_regs.sv`` and
``tb/dse_tb.sv`` equals the locked bench. ``signoff lock`` passes.
``make bench-check`` gave lock, design, bench (17 of 17), coverage and mutants PASS.
One mutant in the changed logic was drawn (``count_full`` stuck at 1) and caught by
run ``ahb``. The one survivor is mutant 13 (the broadcast slot register's reset), shown
equivalent in the bench's record. ``make drop-hold-rtl`` passed (65,535 after the drops
past the hold, 0 on the read after it). CI passed on a clean clone in 6 min 19 s.

Spare gates on the clock (rel2-d1)
----------------------------------

The first slice with spares, built from the working tree before commit 0126524 and
not committed as run, left the spare gates to the tree builder. It balanced them against the deep trees behind the other gates by shared
chains of 17 ``buf_2`` ahead of them (delay buffers ``delaybuf_34`` to ``delaybuf_67``,
each chain ending on six spare gates), which would switch at every clock edge. The
spare flip-flops had no clock in the figures at first, since the timer sees a constant
behind a gate whose enable is tied low. With the enables opened in memory:

::

    figure clk_core_slow_register_insertion_min 1.474 ns
    figure clk_core_slow_register_insertion_max 2.922 ns
    figure clk_core_slow_register_skew 1.448 ns

The second, run ``rel2-d1`` at commit 0126524, took the spare gates off the clock
during the tree build and hung them afterwards on the nearest tree nets with room
under the fanout limit. The functional
gates' nets were full, so the spare gates went to the upper nets (five each on
``clk_core``, ``clknet_0_clk_core``, ``clknet_1_0__leaf_clk_core`` and
``clknet_1_1__leaf_clk_core``), and their wires put every register later. At the
tree stage, placement estimate, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - registers of the slice (2,698)
     - min (ns)
     - mean (ns)
     - max (ns)
   * - spare gates on the upper tree nets
     - 1.646
     - 1.734
     - 1.777
   * - the same database with the spare gates taken off
     - 1.303
     - 1.382
     - 1.423
   * - spare gates through feed buffers (commit 12518b4)
     - 1.310
     - 1.388
     - 1.432

The flow now joins them through a feed buffer beside the chosen net's driver, shared
by up to eight spare gates, and brings the spare flip-flops to the registers' mean by
``buf_2`` behind each gate: 68 on the slice, in three measured passes, with the largest
gap 0.049 ns.

Spare output blockages
----------------------

The first blockage covered the whole output pin on the track nearest its centre. In
the slice's main route from the same database (``6_trunks.odb``, two passes, 6 to 8
threads) it cost three times the router's time a pass and left more violations:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - blockage
     - pass 0
     - pass 1
     - pass 2
   * - none
     - 3,080 (51 s)
     - 826
     - 657
   * - whole pin, nearest track
     - 3,384 (3 min 25 s)
     - 1,104
     - 
   * - middle 0.42 um, nearest track
     - 3,252
     - 1,014
     - 856
   * - middle 0.42 um, off the inputs' tracks
     - 3,080
     - 831
     - 668

With the whole pin blocked, 312 of the 1,005 violations of pass 2 named a spare's tie
net, mostly shorts and spacing against the blockage. In ``nand2_1``, ``nor2_1``,
``o21ai_1`` and ``a21oi_1`` the track nearest the output's centre is also the only
track over an input, which the tie's wire takes. The blockage now lies over 0.42 um of
a Metal1 shape of the output, on a track that no input of the cell lies under, or at
the far end of the shape from the input.

Main route violations
---------------------

Release 1.1's top database was read again (routed, not rerouted). Its main route
ended with three markers: a real Metal2 short at (1647.26, 323.05) um between
``u_merge.strip_merged[15]`` and the trunk ``clock_merge_3_3_net_pad_413961``, whose
trunk pass had put a Metal2 hop on the only Metal2 track over the D pin of
``u_merge.strip_summary[15]``, and two false markers. The held trunks had been written
as special boxes of shape type NONE, which the router extends by half a width at each
end, and without their 2,222 min-area patches. The 16 router-only violations on the
final top were all spacing faults at such segment ends, with real gaps of 0.22 to
0.305 um against 0.21 um. The fixes are in the specification's Flow changes of release
2.0. About 1,505 s of the main route's 1,847 s came after it had reached those three.

Slice (rel2-d2, commit 12518b4)
-------------------------------

``make backend-dse_slice``, then ``make figures-dse_slice``, ``make trunk-dse_slice``
and ``signoff run signoff/dse_slice.toml`` on the result. The main route ended with no
violation, and so did every later route:

::

    [INFO FLW-0135] Blocked the Metal2 track over 279 open spare outputs.
    [INFO FLW-0041] Detailed routing left 0 violations.
    [INFO FLW-0137] Unblocked the Metal2 tracks over 279 open spare outputs.

signoff passed 28 checks and failed ``record`` only, because the run's figures are
not those of ``runs/signoff.csv`` (release 1.2's), which a development run does not
renew.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (signoff-7)
     - rel2-d2
   * - setup at slow, hold at fast (signoff)
     - +2.888 / +0.113 ns
     - +2.941 / +0.105 ns
   * - power on the workload, typical
     - 24.09 mW
     - 23.695 mW
   * - cell area, utilization after routing
     - 298,855 um2
     - 303,344 um2, 67.0%
   * - spare groups (ECO blocks, clusters)
     - 
     - 21 (1, 20)
   * - spare cells, ties, their area
     - 
     - 255 gates, 24 flip-flops and 21 clock gates, with 93 ties, 5,321.6 um2
   * - largest distance from a logic cell to a spare cell
     - 
     - 127.4 um
   * - spare inputs tied, outputs open with a free track
     - 
     - 659 of 659, 279 of 279
   * - spare flip-flops in a chain
     - 
     - 0 of 24
   * - ``clk_core`` registers at slow, min / mean / max (figures)
     - 1.342 / 1.415 / 1.467 ns
     - 1.315 / 1.406 / 1.485 ns, spares included
   * - ``clk_core`` register skew, slow / fast (figures)
     - 0.125 / 0.052 ns
     - 0.170 / 0.090 ns
   * - trunk share, all trunk nets
     - 
     - 97.3%

The slice's grid at 5 x 5 lost five points to the ECO block at the centre, as the
picture shows (ECO block green, clusters yellow):

.. image:: rel2-d2_dse_slice_spares.png

Not run on this slice: the scan shift simulation, the four-state check on the final
netlist and flat timing, which need the top.

Top (rel2-d2, commit 12518b4)
-----------------------------

``make backend-dse_top`` on the slice above. Placement put 86 spare groups: the three
ECO blocks (``eco_ahb`` on ``hclk``, ``eco_sequencer`` and ``eco_post`` on
``clk_core``) and 83 clusters (74 on ``clk_core``, 6 on ``clk_pix``, 3 on ``hclk``),
1,113 cells, 95 of them flip-flops, and 371 ties; 224 bins of logic lay off the rows
before legalization and were taken into the nearest band. The scan stage left the 95
spare flip-flops out of the chains.

The spare gates miss the registers' mean. ``clk_pix`` and ``hclk`` have no functional
gates, so their spare gates hang on a register's net, and eight ``clk_core`` clusters
in the east took a merge tap over 1 mm away. Their flip-flops arrived late, which
buffers behind the gate cannot mend:

::

    [INFO FLW-0145] Spare clock gates, pass 0: largest gap to the registers' mean 0.409 ns, 72 delay buffers so far.
    [INFO FLW-0145] Spare clock gates, pass 2: largest gap to the registers' mean 0.396 ns, 91 delay buffers so far.

A trial that moved a late gate one level up the tree (scratch tree stage on the same
database) left the gap at 0.416 ns, because the feed buffer then stands at the upper
net's driver, up to 1 mm from the gates, and its wire takes 0.5 to 0.6 ns
(``spare_c11`` to ``spare_c13`` on ``clk_pix``: feed input at 0.247 ns, gate pin at
0.875 ns). The trial was not kept. The next attempt is to choose, among the clock's
nets above every functional gate, the one whose driver is nearest the spare gate and
early enough to leave room for the gate and its buffers.

The route stage's main route ended with no violation after about 30 passes, and the
stage took 1,193 s against 2,440 s for release 1.1's top. The stage then stopped in
its wire report, whose total passed 2^31 dbu; commit 22066ee fixes the report, and
the route and finish stages were run again by hand on the same tree-stage database.
That route's main route again ended with no violation, after 31 passes:

::

    [INFO FLW-0081] Routed and fixed 334 of 344 clock trunk nets ahead of the others.
    [INFO FLW-0086] Checked the wires of 344 clock trunk nets alone; 344 stay fixed.
    [INFO FLW-0041] Detailed routing left 0 violations.

The finish stage ended with no violation in each of its routes, with the flow's final
report at setup +0.588 ns (slow) and hold +0.098 ns (fast). The figures script and
the trunk shares were run by hand on ``final.odb`` (``bash scripts/figures.sh
dse_top``, ``scripts/clock_trunk_share.tcl``). No sign-off run, scan shift, flat
timing or GDS of this top was made. The figures fail:

::

    figure spare_largest_distance 513.7 um
    FAIL reach: clock_broadcast_3_7 is 513.7 um from the nearest spare (spare_c81_sdfrbpq_1_0), more than 150 um, and 45 logic cells in all lie beyond that
    figure spare_output_tracks_taken 0 count
    figure spare_flops_in_chains 0 count
    figure clk_core_slow_register_insertion_mean 2.028 ns
    figure clk_core_slow_all_register_spread 0.528 ns
    FAIL trunk to clock_spare_fed_12: 89.5% of 888.1 um on Metal4+Metal5

- Reach. The 45 cells beyond 150 um are cells that the flow adds after the spares,
  such as the designed trunk's buffers (``clock_broadcast_3_7``), in parts of the die
  where no logic lay at global placement. The figures count them as logic cells; the
  plan does not. Which of them a spare must reach is to be decided.
- Clock. The late spare flip-flops above put the spread of every ``clk_core``
  register at 0.528 ns against 0.50 ns, and the mean at 2.028 ns.
- Trunks. The feed buffers' long nets to far spare gates feed gates only, so they are
  no trunks, but the delay chains and feeds of ``clk_pix`` and ``hclk`` are counted as
  trunk paths by the share script and fall under 90%.

All three come from the spare gates' attachment and are the next step, with the
nearest early net above the functional gates. The picture shows the groups (ECO
blocks green, clusters yellow):

.. image:: rel2-d2_dse_top_spares.png

Top spare gates on the tree (rel2-d3)
-------------------------------------

Commit 8326b54. The slice of this session's working build (the flow of rel2-d2's
slice) and the top's placement and scan stages of d47b5fa, which 8326b54 does not
change, then the top's tree, repair, route and finish stages run by hand
(``flow/stages/cts.tcl`` and the next stages with ``BLOCK=dse_top``). The top put the
spare gates back on their clock ports' nets before its trunk was built, so that the
``clk_core`` taps took them as sinks and ``balance_core_taps`` fed each from a net above
like a functional gate, and the trees of ``clk_pix`` and ``hclk`` took theirs as sinks.
The tree stage sized its buffers with the spare enables open, where before it had read
``-inf`` arrivals from the spare flip-flops (FLW-0035 ``registers clocked -inf to
2.141 ns``).

At the tree stage (placement estimates, slow), the spare flip-flops lay among the
registers: ``clk_core`` 1.831 to 2.141 ns with the spares at 1.923 to 2.083 ns, and the
spares of ``clk_pix`` and ``hclk`` at most 0.064 ns after their latest register. The
main route ended with no violation, and the finish stage's report gave setup +0.562
ns (slow) and hold +0.085 ns (fast). The trunk shares passed (``clk_core`` worst path
95.3%, to ``sram_clock_4``; ``clk_pix`` 97.9%; ``hclk`` 98.5%). The figures failed:

::

    figure spare_largest_distance 366.7 um
    FAIL reach: wire14624 is 366.7 um from the nearest spare (spare_c71_a21oi_1_0), more than 150 um, and 44 logic cells in all lie beyond that
    figure clk_core_slow_register_insertion_mean 2.177 ns
    figure clk_core_slow_all_register_insertion_min 1.711 ns
    figure clk_core_slow_all_register_insertion_max 2.368 ns
    figure clk_core_slow_all_register_spread 0.657 ns

- Reach. The 44 cells beyond 150 um were repair buffers on long nets. The logic's
  largest distance was 125.1 um once the figures gave cells by kind (commit 62b4895),
  and the rule is judged on logic and other added cells (specification, Spare
  cells). Cells by kind: logic 13,465, spares 1,199, ties 1,063 (371 of them the
  spares'), clock tree 1,064, repair buffers 6,029, fill 170,176, antenna diodes 539.
- Clock. The top's registers came 0.15 ns later than in rel2-d2 (mean 2.177 against
  2.028 ns), against the slices' least insertion (1.711 ns), and the spread reached
  0.657 ns.

The 76 ``clk_core`` spare gates fed from above hung their buffers' inputs and long
wires on leaf nets. A second tree stage on the same database (commit 62b4895) left
the spare gates where the tree builder put them: the estimated mean stayed at 2.002
ns (2.003 before), and one ECO block's flip-flops came at 2.263 ns. The buffers were
therefore not the cause. Both trials gave the taps' target as 1.880 ns.

Top spare gates hung after the taps (rel2-d4)
---------------------------------------------

Commit f5a2d40, tree stage only, on the same database. The spare gates stay off the
clock while the tree is built, as in the slice, and are hung once the taps are
balanced (``hang_spare_gates`` in ``flow/dse_top/clock.tcl``):

::

    [INFO FLW-0120] Balancing 15 taps and 10 clock gates of clk_core to 1.726 ns at slow (estimated).
    [INFO FLW-0146] Hung 86 spare clock gates on the trees above their nearest registers.
    [INFO FLW-0145] Spare clock gates, pass 2: largest gap to the registers' mean 0.074 ns, 105 delay buffers so far.

The taps' target fell from 1.880 to 1.726 ns: as sinks, the spare gates had made the
taps' trees span the far groups. Measured on the tree stage's database with the spare
enables opened (placement estimates, slow):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - registers, min / mean / max (ns)
     - spare flip-flops, min / max (ns)
     - rel2-d3 registers, min / mean / max (ns)
   * - ``clk_core``
     - 1.752 / 1.876 / 2.039
     - 1.812 / 1.998
     - 1.831 / 2.003 / 2.141
   * - ``clk_pix``
     - 0.605 / 0.618 / 0.692
     - 0.676 / 0.692
     - 0.693 / 0.708 / 0.772
   * - ``hclk``
     - 0.607 / 0.634 / 0.677
     - 0.649 / 0.677
     - 0.704 / 0.728 / 0.773

Each gate joins the lowest net above its nearest ungated register's leaf at which its
flip-flops arrive by the registers' mean. The steps between levels are coarse, so most
gates come early at that net (``spare_c82``: 1.435 ns against 1.725 ns, three levels
above the leaf), and the buffers behind the gate take them to the mean. This flow is
the release run's.

Top spare gates after the port taps (rel2-d5)
---------------------------------------------

Commit 7f30b91, in run ``signoff-8``'s clone: the top's tree, repair and route stages
run by hand (``flow/stages/*.tcl`` with ``BLOCK=dse_top``) on that run's scan-stage
database, with the slice of ``signoff-8``. The spare gates are hung after the SRAM and
port register taps, on nets with room under the fanout limit (then the next nearest
registers' nets, then the port's net). Two earlier starts of the tree stage stopped
with FLW-0148, where every net near a ``clk_pix`` spare gate was full (9b50c77 and
47b37de). This time the host reset registers kept their own tap: only one group of
port registers got a clock buffer (FLW-0071, ``core_released``), against two in
``signoff-8``.

At the tree stage, with the spare enables open (placement estimates, slow),
``clk_core`` lay at 1.715 to 2.040 ns (mean 1.886 ns) with the spare flip-flops at 1.853
to 1.979 ns. The ``clk_pix`` spares came up to 0.818 ns, against 0.673 to 0.818 ns for
the clock's registers, and the ``hclk`` spares up to 0.704 ns, within that clock's range.
The buffers behind the spare gates took the largest gap to the mean from 0.520 to
0.059 ns in three passes, with 152 delay buffers. Global route gave setup +0.560 ns,
and -0.089 ns after hold repair (slow). The main route ended with no violation, as
did the three antenna rounds.

The finish stage then ended each of its routes with no violation, and its report
gave setup +0.689 ns at slow and hold +0.100 ns at fast (the flow's estimate on
extracted parasitics; ``signoff-8``'s top read +0.379 and +0.066 ns there and +0.515 and
+0.108 ns in its sign-off run). The figures script passed (``FIGURES PASS``), and so
did the trunk shares:

::

    figure spare_largest_distance 125.3 um
    figure clk_core_slow_register_insertion_mean 2.082 ns
    figure clk_core_slow_register_skew 0.398 ns
    figure clk_core_slow_all_register_spread 0.561 ns
    figure clk_core_fast_register_skew 0.210 ns
    trunks 679, worst 95.9% (to clock_spare_delayed_50)

Against release 1.1's clock targets, the slow skew (0.398 of 0.40 ns) and the worst
trunk path (95.9% of 95%) are met. The fast skew (0.210 against 0.20 ns), the spread of
every ``clk_core`` register (0.561 against 0.50 ns) and the mean insertion (2.082
against 2.0 ns) are missed. No sign-off run of this top was made.

Where the top's register insertion comes from (tree stage probe)
----------------------------------------------------------------

The tree stage of commit 7d23a24 run again on ``rel2-d5``'s scan-stage database (4
threads) with a report added after each step: the mean late arrival of the registers
below each tap, and of every ``clk_core`` register, on placement estimates at slow.
The probe is a scratch copy of ``flow/stages/cts.tcl`` and ``flow/dse_top/clock.tcl``,
not committed. It stopped at ``report_cts`` (its build folder had no ``reports/``),
after the spare delay chains, so legalization and buffer sizing were not probed
apart; ``rel2-d5``'s own tree-stage and routed databases give the last two rows, read
over every ``clk_core`` register but the spare flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - after
     - mean (ns)
     - what it changes
   * - the tree builder
     - 1.649
     - taps from 1.101 (``clock_merge_3_7``, 5 registers) to 1.673 ns
   * - ``split_wide_clock_nets``
     - 1.688
     -
   * - ``balance_core_taps``
     - 1.705
     - every tap within 1.671 to 1.760 ns of the target 1.708 ns
   * - ``tap_slices``
     - 1.802
     - +0.097 ns at every tap: the four slice clock buffers sit beside the slices'
       pins and hang their wires, up to about 1.4 mm, on ``clock_spine``
   * - SRAM clock taps
     - 1.831
     - +0.079 ns on broadcast tap 1, +0.050 ns on tap 0, 0 on tap 7
   * - ``align_port_registers``
     - 1.831
     -
   * - ``hang_spare_gates``
     - 1.899
     - +0.172 ns on broadcast tap 5, +0.144 ns on tap 7, +0.125 ns on tap 2, +0.011 ns
       on merge tap 0: the feed buffers' wires load the nets that they hang on
   * - spare delay chains
     - 1.904
     -
   * - legalization and sizing (``rel2-d5``'s ``4_cts.odb``)
     - 1.885
     - taps from 1.763 to 1.990 ns
   * - extraction after routing (``rel2-d5``'s routed stage)
     - 2.083
     - +0.06 ns (broadcast tap 7) to +0.30 ns (``u_merge.merge_clk``); +0.27 ns on
       broadcast taps 1 and 2, which hold 858 of the top's registers

The taps are balanced before three steps that add load to the tree. Those steps put
+0.19 ns on the mean and spread the taps by 0.23 ns again. Extraction adds 0.06 to
0.30 ns more, unevenly. The latest taps at sign-off parasitics, broadcast 1 and 2
(2.239 and 2.244 ns), set the all-register spread (0.561 ns against the slices'
earliest register at 1.739 ns) and most of the skew. The fix suggested by this record,
not tried yet: balance once the slices, SRAMs and spare gates are hung, and feed the
slices through buffers beside the spine rather than by wires from it.

Slice repair with a setup margin (rel2-d6)
-------------------------------------------

``signoff-8``'s slice missed release 2.0's setup target by 0.005 ns (+2.833 ns
against release 1.2's +2.888 ns less 0.05 ns). Its worst path, from
``group_census[24]`` to ``cost[18].distance[4]``, leaves the register through two
``sg13g2_buf_1`` fanout buffers (``fanout3599`` at 61 fF, 0.417 ns, and
``place3560`` at 55 fF, 0.470 ns); the next path had +2.877 ns. The repair after the
tree ran at a setup margin of 0.0, so it left them alone.

Run ``rel2-d6``: ``signoff-8``'s slice from the scan stage with
``repair_setup_margin`` 2.75 ns in ``flow/dse_slice/clock.tcl`` (committed as
6c4a89e), ``make backend-dse_slice`` at 4 threads, then ``signoff run
signoff/dse_slice.toml --only timing``:

::

    [INFO RSZ-0094] Found 9 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0030] repair slow: setup WNS 2.838 ns, TNS 0.000 ns; hold WNS 0.187 ns, TNS 0.000 ns
    [INFO FLW-0030] final slow: setup WNS 2.714 ns, TNS 0.000 ns; hold WNS 0.335 ns, TNS 0.000 ns
    figures: period_ns=8.474 setup_slack_ns=2.9735 hold_slack_ns=0.11301 timed_endpoints=14016 exceptions=1 excepted_endpoints=0

Sign-off setup rose from +2.833 to +2.973 ns, and hold stayed at +0.113 ns. The
release runs use 8 threads, so their routes differ from this run's.

Slice clock buffers beside the spine's driver (rel2-d7)
-------------------------------------------------------

The probe above put 0.097 ns on every register at ``tap_slices``. Run ``rel2-d7`` (commit ae70025 with a working copy) tried
the first half of its fix on ``rel2-d5``'s scan-stage database, by hand at 4 threads
with the tree, repair, route and finish stages of ``flow/stages``: each slice's clock
buffer, and each spare gate's feed buffer, stands beside the driver of the tree net
that feeds it (a procedure ``place_beside_driver`` in a working copy of
``flow/dse_top/clock.tcl``, not committed), so that the net carries the buffer's
input pin and the buffer drives the long wire. At the tree stage (placement
estimates, slow) the slice taps then added 0.018 ns to the top's mean instead of
0.097 ns, and the spare feeds 0.008 ns instead of 0.068 ns; the mean after sizing was
1.740 ns against 1.885 ns. The outer slices came 0.36 to 0.40 ns after the top's mean,
as their buffers drive about 1.1 mm of wire, and ``sg13g2_buf_16`` took 0.04 ns off
that while it put 0.018 ns on the top. Read on global-route estimates, the mean fell
from 1.957 to 1.806 ns and the spread from 0.507 to 0.451 ns.

On the final database (extracted, clock figures script):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk_core``
     - ``rel2-d7``
     - ``rel2-d5``
   * - mean register insertion, slow (ns)
     - 1.870
     - 2.082
   * - register skew, slow / fast (ns)
     - 0.638 / 0.258
     - 0.398 / 0.210
   * - every register, slow (spread, ns)
     - 0.647
     - 0.561
   * - slices' insertion, slow (ns)
     - 1.768 to 1.882
     - 1.898 to 1.926

The mean meets release 1.1's 2.0 ns for the first time, but the earliest registers
(1.618 ns) and the latest (2.256 ns) lie further apart than before, so the skew and
the spread miss by more. The change is not taken into the release. Both halves of the
fix are needed: balance the taps once everything that loads the tree is hung, and
judge the balance on parasitics nearer the routed ones.
