Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and a second time later from the same two documents. Each finding below
was worked through the plan as a concrete case and the plan was fixed. The last column
names the test or run that covers it. Bench runs are those of ``tb/dse_tb.sv``,
selected by ``+test=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Pass 1 starts with taps 25 to 127 still holding valid targets from the end of
       pass 0, so pixel 140 gets impossible costs for disparities 168 to 255.
     - high
     - ``ctl_pass_start`` clears every tap's valid bit and every cost history in each
       slice, in a bubble cycle ahead of the pass.
     - bench run ``stale_targets``: rows whose right end repeats their left end, against the model.
       The plan's fix is built without the history clear, since a five-pixel sum that
       spans a pass start holds an invalid column; a tap that misses the valid clear
       is shown equivalent in the bench's record (slice mutants 107 and 108, run
       ``bench-m7``)
   * - DR-2
     - At 24 disparities a slice, ``512 / 96`` truncates to five passes and 480 to 511
       are never searched, while a sixth pass reaches 575 and overflows the 9-bit
       disparity.
     - high if chosen
     - ``PASSES`` is a ceiling with an elaboration assertion, ``ctl_valid_taps`` masks
       taps above ``DISP_MAX``, and the interface note states the longer line period.
     - the slices are now built at 26, five passes of 104 with the last masked above
       511: all twelve bench runs against the model (run ``bench-m7``). Bench run
       ``edge_disparities`` has true disparities of 500 and 540, the second beyond the
       range
   * - DR-3
     - The pass-state read "with its census" met pixel u-2's result, and counting an
       input register gave 9 cycles.
     - high
     - Latency counts from census u+2 at the pins, the group registers take the pins,
       8 stages. The pass-state read of u is issued with census u+2.
     - assertion in ``dse_top`` on every slice result, and every bench run against the
       model
   * - DR-4
     - A row that overruns is dropped only after using the next row's time, so every
       later row is lost too.
     - high
     - Skip at start on the measured interval and row length, and abort when the bank
       is reused. Each costs one counted row.
     - bench runs ``slow_ready_60`` and ``slow_ready_40``
   * - DR-5
     - An AHB write in the first ``hclk`` cycle after ``hresetn`` was lost in a
       synchronizer, and a ``pix_sof`` near a reset release had no rule.
     - medium
     - The slave uses ``hresetn`` directly. Pixels are taken from the first
       ``pix_sof`` on the third ``clk_pix`` edge after both resets are released.
     - bench run ``resets``
   * - DR-6
     - A best at 511 left the right-pending flag set with no strip to clear it, and the
       left cost at 0 came from the previous row.
     - medium
     - Missing neighbours are 127 and the fit gives no fraction then or for a
       denominator that is not positive.
     - bench run ``edge_disparities``: disparities 0, 127, 128, 511 and ties across a strip boundary
   * - DR-7
     - Metal1 to TopMetal1 stacks need a Metal5 pad between reserved tracks, which only
       every fourth rail of one net finds.
     - high
     - Metal5 straps at most 1.0 um wide between reserved tracks at both levels, joined
       to Metal4 and TopMetal1.
     - floorplan check; ``signoff`` grid and ir pass at both levels with the feed
       points of the next level (run ``signoff-5``): 0.089% static drop in the slice,
       fed where the top's TopMetal1 pairs cross its Metal5 pins, and 0.175% (2.10 mV, VSS) in the
       top, fed where the chip's TopMetal2 straps would cross (the slices and SRAMs
       enter as abstracts, so an estimate)
   * - DR-8
     - At 650 um a slice at 62% could not hold its 2,430 scan flops and the rest, and
       two chains would exceed 1,500 flops.
     - medium
     - The slice is sized from its first synthesis and has three chains.
     - first synthesis and the starting-utilization check; at 26 the slice is 680.40
       um square at 61.7% and its three chains hold 899 to 900 flops (runs ``size-26``
       and ``slice-s3``)
   * - DR-9
     - Hold margin on the chain hop is about 0.13 ns before skew, with launch and
       capture at opposite ends of two slice trees.
     - medium
     - The slice constraints give ``chain_in_*`` a hold budget of 0.25 ns and allow
       delay cells ahead of tap 0.
     - flat timing of the top with the slices' netlists and parasitics
       (``make flat-timing`` on run ``signoff-5``): hold on the chain hops at the fast
       corner is at least +0.399 ns in both modes, on all 75 endpoints
   * - DR-10
     - The platform's Metal5 tracks are 0.48 um apart, so the 1.68 um reservation falls
       between tracks and slice tracks end up 0.24 um off the top's.
     - medium
     - Both levels create Metal5 tracks at 0.42 um from the die origin, and slice
       origins sit on a 15.12 um grid.
     - floorplan check of reserved tracks at both levels, on the routed databases
       too (run ``signoff-5``): 1,090 reserved tracks at the top and 406 in the slice,
       every one obstructed, and the slices on the 15.12 um grid; no Metal5 shape on
       a reserved track in either final GDS (``make reserved-gds-dse_slice``,
       ``make reserved-gds-dse_top``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A row starts with enough time, then ``disp_ready`` stays low for about 4,500
       cycles in its last pass, and the census of row y+2 overwrites the bank being
       replayed. Wrong words would leave marked valid.
     - high
     - The sequencer checks the bank for the whole row. When the census of row y+2
       starts, the search stops and the rest of the row is sent invalid and counted.
     - bench run ``row_abort``
   * - R2-2
     - A candidate near the row start has fewer than five target census vectors, and
       the missing terms had no defined cost.
     - medium
     - A candidate is valid only when all ten census vectors exist, so 4 <= u <= W-5
       and d <= u-4. Otherwise it costs 127.
     - model self-test, and every bench run against the model
   * - R2-3
     - ``hresetn`` falls just before the core captures the configuration, and the core
       gets a mixture of old and reset bits.
     - medium
     - The core rejects a snapshot when its synchronized copy of ``hresetn`` was low
       from the request to three cycles after the capture, and uses the reset values.
     - bench run ``capture``
   * - R2-4
     - ``rst_pix_n`` during a row with ``disp_ready`` low left the end of the output
       stream undefined.
     - medium
     - The offered word is held, the row finishes through ``disp_eol``, the frame's
       later rows are not sent, and the next word carries ``disp_sof``.
     - bench run ``pixel_reset``

The fix of R2-3 reads the registers once a frame through a request and its answer,
about ten core cycles in which the pixel FIFO is not read. From release 2.0.2 a frame
taken within 48 core cycles after the end of a capture reads nothing and keeps that
capture's values, or takes the reset values if ``hresetn`` came in between, so that no
two reads of the registers follow each other that closely (specification, Top
units). Bench run ``capture`` also asserts ``hresetn`` 8 to 21 core
cycles after the ``pix_sof`` of a frame of two to four pairs that another frame
follows at once, and checks the second frame's first rows.

Top clock distribution review
-----------------------------

The designed ``clk_core`` distribution of the top (root at the mouth of the merge
channel, a Metal4 spine between slices 1 and 2, Metal5 branches along the merge and
broadcast channels) was reviewed from the requirements and the plan before it was
built. The last column names the figure or run that covers each row and what it gave
in run ``top-r10`` (the layouts that release 1.1 rebuilds).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - The 32 capture registers of a two-port macro run 681 um along its pin edge (TP1,
       x = 1,111.6 to 1,792.5 um) under four to seven leaf nets. With one buffer stage
       of about 0.10 ns at fast and 0.20 ns of allowed skew, a capture register under a
       sibling net 0.15 ns earlier leaves the macro's clock 0.05 ns late while the skew
       target is met.
     - high
     - Each SRAM's own buffer is fed from one level above the lowest net common to the
       branches of all its capture registers (``after_clock_tree`` in the top's clock
       file), and the tap still moves up until the lead over the earliest capture
       register is at least 0.10 ns at slow and 0.05 ns at fast on global routes.
     - The figures script on extracted delays at both corners, every macro, with the
       earliest capture register named. In ``top-r10`` every SRAM leads: least lead
       0.179 ns at slow and 0.080 ns at fast. Covered.
   * - CR-2
     - The last route with the trunks unfixed left the worst trunk path of the top's
       ``clk_pix`` at 90.8% and of the slice at 91.0% on Metal4 and Metal5. Holding only
       the ``clk_core`` spine and branches leaves those nets as they are.
     - medium
     - The other nets are routed while the trunks lie as special wires, which the
       router checks in full, so the last route finds nothing to move on a trunk; the
       tree carries the default routing rule, since a special wire carries none. After
       the last route, every trunk net of every clock at both levels still under 95% is
       routed again alone on Metal4 and Metal5, the lower layers blocked outside its pin
       windows and every other net held as special wires, and DRC and LVS judge the
       result. The slice is rebuilt first.
     - The trunk script per clock at both levels, and the routing, DRC and LVS checks
       of both sign-off runs: ``slice-s8`` (worst path 98.6%, 91.0% in ``slice-s7``)
       and ``top-r12`` (``clk_core`` 99.2%, ``clk_pix`` 97.7%, ``hclk`` 98.1%; 93.4% for ``clk_pix`` in ``top-r11``). DRC and LVS pass at both levels.
   * - CR-3
     - Port budgets count from the mean ``clk_core`` arrival (2.457 ns at slow and
       1.033 ns at fast in release 1.0). A mean insertion of 2.0 ns moves the capture of
       ``disp_ready`` about 0.6 ns earlier at slow, which a chip timed to release 1.0
       loses from its setup, and the ``disp_*`` outputs change about 0.25 ns earlier
       at fast.
     - medium
     - The integration notes and the hand-off SDC give the new insertion delays and
       port reference means at both corners, listed as changes from release 1.0.
     - The integration notes' clock table and its list of changes, from the figures of
       ``top-r10``, and the SDC written by ``make handoff`` from that layout.
   * - CR-4
     - TP1 ends at x = 1,794.77 um and TP2 starts at 1,835.04 um, both from y = 15.12
       to 234.89 um, so their 20 um halos leave 0.27 um, less than a site, beside the
       ``clk_core`` pin up to y = 254.89 um.
     - low
     - The root buffer stands at the mouth of the merge channel, at (1,814.9, 256.9)
       um, and the pin net runs to it on Metal4 through the gap, counted in the trunk
       share and in the pin's load.
     - The floorplan check (``clock_root``): the pin net drives one buffer, 8.8 um from
       (1,815, 256) um, within the 10 um allowed; seen to fail with the root moved
       100 um east. The pin net, a trunk net in the trunk script, is 269.7 um long,
       99.9% of it on Metal4 and Metal5. Covered.

ECO 1 review
------------

The change request ECO 1 (``DROP_COUNT`` saturates and clears when read) was reviewed
from the requirements and the plan before the change was made. Four findings were
fixed in the plan, and one was answered by release 1.1's reset design. The change is
made on release 1.1's routed top (specification, Engineering change ECO 1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - The count moves once a dropped row, so the hold at 65,535 takes 65,536 drops,
       about 2.65 s of simulated time at a line of 1,500 pixel clocks, on the RTL and on
       the netlist. Without the case a mutant that removes the hold survives.
     - high
     - The hold is reached from count registers loaded a few drops short of it, whose
       names the ECO keeps, and then by real dropped rows. The sign-off bench may not
       reach inside the design, so this case runs as a bench of its own
       (``make drop-hold``) on the patched RTL and on the changed top's netlist. The
       full-length run by real drops is ``make bench-wrap``, outside the sign-off bench.
     - ``make drop-hold``: passes on the patched RTL and on the changed top's netlist
       (layout ``eco-e11``), and fails on the patched RTL with the hold removed (reads 6)
       and on release 1.1's RTL and netlist. ``make bench-wrap`` reaches the hold by
       67,228 real drops on the patched RTL and fails on release 1.1's. The twelve
       sign-off runs alone do not catch a mutant of the hold, which signoff/pending
       lists (``drop_count_hold_bench``)
   * - ECO-2
     - Every empty site of the final database holds fill, padding sites included. A new
       two-input gate put in place of fill beside a count flop breaks the padding rule.
     - high
     - The ECO sets the flow's padding on every scan flop and every cell of four or
       more inputs, old and new, and never removes a fill cell that touches a padding
       site. A padded new cell keeps a free site on each side.
     - The figures script on the changed top: no padded cell closer than one site to
       another cell (3,824 padded cells, six of them new), and sign-off's placement
       check
   * - ECO-3
     - A read followed by a clearing write loses every drop between the two; behind a
       bridge the window is many cycles.
     - medium
     - An accepted read clears the count at the end of its data phase, and a drop in
       that cycle leaves it at 1. Writes to ``DROP_COUNT`` stay refused.
     - Bench run ``ahb``: drops swept across the clearing read (13 in the cycle before
       its data phase, 11 in it and 11 after, in one frame), a read of ``DROP_COUNT`` in
       every cycle while rows drop, and the sum of the reads against the rows seen
       dropped, which every run checks
   * - ECO-4
     - With the drop toggle's ``hclk`` side reset by ``hresetn`` alone, ``rst_core_n``
       alone after an odd number of drops would show the synchronizer a change and add
       a drop; ``hresetn`` alone would do the same from the other side.
     - medium, no change
     - Release 1.1 resets the ``hclk`` side of the toggle with ``rst_core_n`` through its
       reset synchronizer and ignores the toggle for three ``hclk`` cycles after
       ``hresetn``. The ECO leaves that logic as it is.
     - Bench run ``ahb``: ``hresetn`` alone after the 85th and the 86th drop and
       ``rst_core_n`` alone after 89 and after 2 drops, mid-frame, with the count read
       in every cycle after the release
   * - ECO-5
     - The final database has no empty site, so every new cell removes fill and the
       refill adds more. Counted with the logic, cells removed come to 40 or more against
       a goal of twice "fewer than 10".
     - medium
     - The ECO's run record estimates logic and fill apart before its first full run,
       and the goals of ``dse_top_eco1`` are set from both.
     - The estimate in the ECO's run record against the frozen check's figures of
       ``dse_top_eco1``

From release 2.0 the change is in the RTL. ECO-1 and ECO-3 are covered by the bench
of ``tb/dse_tb.sv`` and by ``make drop-hold`` on the RTL and on the top's final
netlist. ECO-2 and ECO-5 concerned the change on release 1.1's routed top and stand
as the record of release 1.2.

The fix of ECO-4 left a split: ``rst_core_n`` cleared the synchronizer and
``drop_seen`` asynchronously, at slightly different times, while the count sampled
their compare. From release 2.0.1 both are cleared by ``hresetn`` alone, the toggle
passes four stages, and the core reset reaches the compare through a two-stage
synchronizer that holds it until the toggle has settled (specification, Levels,
clocks, resets and modes). ``make reset-split`` forces the old split on the RTL and
checks that the count stays unchanged; bench run ``ahb`` still covers the cases in
the table.

Release 2.0 review
------------------

The plan of release 2.0 (ECO 1 in the RTL, spare cells at both levels and the flow
items of the frozen releases) was reviewed before the spares were built. Every
finding was taken into the plan (specification, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - REL2-1
     - ECO 1 redone in the metal layers alone needs 16 ``a21o``, 5 ``nand4``, a
       ``nor4`` and a ``buf_4`` beside each four-input gate. A cluster of 16 cells with
       one ``a21oi`` and one ``nand4`` forms three ``a21o`` at most, so the change would
       take six or seven clusters up to 300 um apart.
     - high
     - ECO blocks of about 40 cells (eight ``a21o``, two each of ``nand4`` and
       ``nor4``, three ``buf_4``, four flip-flops) beside the AHB-Lite slave, the pass
       sequencer and the post stage at the top and the slice's control, each stated
       with the change it is meant to absorb.
     - The spare figures by group and type against the specification's table, on each
       level's final database (``scripts/spare_figures.tcl`` in ``make figures-*``)
   * - REL2-2
     - Clusters along a band h um tall reach only 150 - h/2 um along it, so about 30
       clusters leave top logic cells more than 150 um from any group.
     - medium
     - Clusters are placed band by band from the floorplan's rows, in the smallest grid
       that reaches every point of a band, and the counts are restated from the run.
     - The figures' largest distance from a logic cell to the nearest spare cell, at
       most 150 um at each level; seen to fail with one group removed (179.8 um). The
       cells by kind tell logic from the clock tree and repair buffers, whose
       distance is reported; the kinds were seen to fail on an empty and on a
       foreign synthesized netlist
   * - REL2-3
     - The clock procedures and the clock figures skip a cell that drives no net, so
       spare flip-flops with open outputs escape balancing and the spread figure. A
       later change that connects one moves the spread past 0.50 ns.
     - medium
     - The procedures and figures count every flip-flop clock pin as a register
       (``is_clock_load`` in ``flow/lib/clock.tcl``).
     - The clock figures list the spare flip-flops among the registers and judge the
       spread and skew with them; on the release top (``signoff-10``) both miss
       release 1.1's targets, since the taps are balanced before the slice, SRAM
       and spare feed taps load the tree (tree stage probe, run records, Release
       2.0 development; ``signoff/pending``)
   * - REL2-4
     - An open output gets no access point from the router, and a wire along the one
       Metal2 track over a flip-flop's Q bar takes it for good.
     - medium
     - The Metal2 track over each open spare output is blocked from the main route to
       the final database, over 0.42 um of the pin and off the tracks of the cell's
       inputs.
     - The figures' check of a free track over every spare output; seen to fail with a
       wire, a patch or an obstruction left over one output
   * - REL2-5
     - The scan stage stitches every cell with a scan input, so the spares would join
       the chains and shift a constant from the first of them on.
     - low
     - The scan stage leaves ``spare_*`` flip-flops out by name and reports their
       count.
     - The scan shift simulation through every chain, and the figures' check that no
       spare flip-flop is in a chain file; seen to fail with one added
   * - REL2-6
     - A spare flip-flop on the free-running clock between two gated registers loses a
       result at every stall, and the kit has no enable flip-flop.
     - medium
     - Each group's flip-flops hang on a clock gate of the group's own, enable tied
       low, fed from the clock of the registers around it at the depth of their gates.
       At the top each gate is hung once the tree is done, on the lowest tree net
       with room above its nearest ungated register that brings its flip-flops by
       the registers' mean, and buffers behind the gate take them to the mean (runs
       ``rel2-d2`` to ``rel2-d4``).
     - The figures' check that every spare flip-flop lies behind its group's gate and
       the gate in its clock's tree
   * - REL2-7
     - Once ``eco/`` and ``dse_top_eco1`` leave main, release 1.2's commit 548e4f9
       lacks the hand-off rules, and later commits lack the ECO.
     - low
     - The README and the integration notes name c647bee, the last commit before the
       removal, as release 1.2's build point.
     - The README's release paragraph
