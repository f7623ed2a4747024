Bench, coverage and mutants (bench-m1, bench-m2)
================================================

``signoff run signoff/dse_top.toml --only bench,mutants,coverage`` on the full RTL.

In ``bench-m1`` (commit fda9742) all twelve bench runs passed, with
``bench_row_cycles`` = 3,808 against the goal of 4,700, and coverage passed. Mutants
failed the bar over all modules::

    FAIL  mutants      1 of 2 items passed, 561 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors pointed at untested behaviour. One of them was a ``HEIGHT`` bit stuck at
0 in the configuration snapshot (``u_ahb_regs.height[6]``), which no frame taller than
63 lines could reach. We added a 16 x 72 frame to the ``config`` run.

In ``bench-m2`` (commit 936a7ae) the bench passed again (``bench_row_cycles`` =
3,809), coverage passed, and mutants passed both bars::

    PASS  mutants      2 of 2 items passed, 406 s

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - ``bench-m1``
     - 25 of 30 (fail)
     - 15 of 20
   * - ``bench-m2``
     - 26 of 30
     - 15 of 20

Nine mutants survive in ``bench-m2``. They sit in the output configuration copy while
the next frame starts, lines beyond ``HEIGHT``, the skip rule's enable, an abort in an
early pass, reads during a stall, a missing reset of the broadcast slot register, a
constant in the tree's second-best compare and a single-port read enable during
writes. Each needs a better test, which is the next bench work.

``bench-m3`` (commit f6ecd61) ran after the bench gained tests stated at the ports for
those survivors: back-to-back frames with new values while the last rows are searched,
a short last line followed by extra lines, a wholly invalid skipped row at 40% ready,
an abort in a first pass, stalls against reads above column 511 and an inverse-ramp
scene for the second-best cost. It caught 28 of 30 and 19 of 20, with line coverage at
100% and branch coverage at 98.5%.

``ci-1`` is ``make ci`` at commit 1336595, after the move to 24 disparities a slice.
The bench passed with ``bench_row_cycles`` = 5,325 and mutants passed the bars, with a
new draw. It failed at its last step, the early run of the top on its netlist::

    FAIL  constrained  17 of 19 items passed, 22 s
            fail endpoints/func: 24 endpoints are unconstrained: u_slice0/ctl_valid_taps[0], ...

The slice views in the build folder were still those of the 32-disparity slice, whose
pins no longer matched. The early run now depends on the slice views, so they are
rebuilt first.

Three survivors have no test at the ports: the broadcast slot register's missing
reset (the stray slot ends a pass one slot early and changes no word), a read enable
held high on one row-store macro (the write-through only meets reads of a row already
being aborted), and a test enable inverted on one clock gate of slice 2, which the
24-disparity draw brought in and which the bench has not yet been made to see.

At 26 disparities a slice (bench-m4, bench-m5)
----------------------------------------------

``bench-m4`` is the same run at commit 2e3fdb5, the first with 26 disparities a slice.
The bench passed with ``bench_row_cycles`` = 4,615, coverage passed (100% of lines,
98.5% of branches) and mutants passed both bars, but the draw at 26 left seven
survivors::

    PASS  mutants      2 of 2 items passed, 784 s
            note: survivor 9 (all): rtl/dse_sram_sp.sv:19: u_row_store.g_image[0].g_bank[1].g_half[0].u_sram.write stuck at 0 in '~write'
            note: survivor 13 (all): rtl/dse_ref_broadcast.sv:56: u_broadcast.launch_slot is never reset
            note: survivor 25 (all): rtl/dse_cost_node.sv:34: 'lower.second <= upper_rest' stuck at 1 ... u_slice2.tree[2].merge[5]
            note: survivor 28 (all): rtl/dse_pass_sequencer.sv:363: u_sequencer.in_disp_max[7] stuck at 0 ... in_last_pass
            note: survivor 95 (control): rtl/dse_row_store.sv:89: u_sequencer.advance stuck at 1 ... u_row_store.g_image[1].issued
            note: survivor 100 (control): rtl/dse_row_store.sv:72: 'read[image] & advance' stuck at 1 ... g_image[1].g_bank[1].g_half[1].reading
            note: survivor 102 (control): rtl/dse_pass_sequencer.sv:545: the case match for 'ROW_IDLE: begin' stuck at 1 ... row_first

Five of them change words at the ports, and commit abbe5ad adds a test for each. The
clock gate of slice 2 group 3, a survivor at 24, is in this draw too (mutant 8) and
is caught by ``slow_ready_40``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - what it changes
     - test that catches it
   * - 9
     - The reference row-store macro of bank 1, columns 0 to 511, reads while it
       writes, so a census write during a stall overwrites the word read just before.
     - ``row_abort``: the long stall across the census start of row y+2, in a row
       searched in one pass on a plane whose words are all valid, run twice so that
       row 3 comes from each bank once. The word just before the cut comes out
       wrong.
   * - 25
     - One node of slice 2 (taps 20 to 23) drops the upper pair from the second best
       when its lower pair holds the best.
     - ``edge_disparities``: four frames of patches whose target repeats every two
       columns, so that the best at d ties with d+2 and the uniqueness test must
       fail. The best falls on every tap of every slice, and the tie crosses every
       slice boundary and the end of the first strip.
   * - 28
     - ``DISP_MAX`` loses bit 7 when the last pass is chosen.
     - ``config``: ``DISP_MAX`` of 180, 240 and 400, each with a band of true
       disparities in the pass that the mutant leaves out.
   * - 95, 100
     - The target row stores keep the bank and half of a read during a stall, or
       read again during one, for columns above 511.
     - ``slow_ready_60``: its third frame is now 640 wide with ``DISP_MAX`` = 95, so
       its only pass reads target columns above 511 while the receiver stalls. Its
       true disparities run from 19 to 95 and also meet mutant 8.

Two survivors are equivalent. No port sequence in functional mode (``scan_en`` and
``scan_mode`` at 0) tells them from the design:

- Mutant 13 drops the reset of ``launch_slot``, the first register of the slot flag
  in the reference broadcast. The core reset reaches the register through its
  synchronizer, so it stays asserted over at least two ``clk_core`` edges, and it
  sets ``advance`` at once, which opens the register's clock gate. At the first edge
  the register loads ``slot``, which its own reset holds at 0. Before that edge it
  drives only the copy stages, which are held in reset too. From that edge on both
  designs hold the same state.
- Mutant 102 lets ``row_first`` take ``out_row == 0`` in every state of the row
  control instead of only in ``ROW_IDLE``. ``out_row`` changes only in ``ROW_IDLE``
  (a frame start) or at the edge that returns the control to ``ROW_IDLE`` after a
  row's last pass. In every other state ``out_row`` still holds its value of the
  last ``ROW_IDLE`` cycle, which is the value ``row_first`` took there, so the next
  state of ``row_first`` is the same in both designs in every cycle. Reset puts both
  in ``ROW_IDLE``. A proof with ``sby`` (PDR) on the sequencer alone did not finish in
  20 minutes, so this rests on the argument.

The single-tap pass-start clear, a survivor at 24, is not in this draw. It is
equivalent too. A tap that misses the clear keeps one stale target, which moves down
the chain one tap a cycle. Every other tap is cleared, and the first target of the
new pass follows the stale one by at least one empty tap, because the pass-start slot
itself carries no target. A tap therefore sees the stale target valid for one cycle
between invalid ones, and a five-pixel sum that includes it is never wholly valid,
so it costs 127 as before.

``bench-m5`` (commit abbe5ad) catches every mutant of the draw but those two:

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - bench time
   * - ``bench-m4``
     - 26 of 30
     - 17 of 20
     - 22.8 s
   * - ``bench-m5``
     - 29 of 30
     - 19 of 20
     - 26.9 s

The bench time is the sum of the twelve runs (``rtl_simulation_s``). Line coverage
stays at 100% and branch coverage at 98.5%.

Bench gaps and resets at 26 (bench-m6)
--------------------------------------

Commits 964bdc5 and a9ac9e4 add tests, each stated at the ports, for behaviour that
the interface note gives and the bench did not check:

- ``ahb`` reads ``STATUS`` in every ``hclk`` cycle over a whole frame. ``FRAME_ACTIVE``
  must rise after the frame's ``pix_sof`` once the pixel FIFO and the capture allow
  (one pixel clock and 20 core cycles, plus four ``hclk`` cycles), stay high while
  the rows are sent, and fall at most five ``hclk`` cycles after the last word, four
  for the note's delay and one for the read. It rose 153 ns after ``pix_sof`` and fell
  30 ns after the last word.
- ``ahb`` writes 1 to ``ROW_DROPPED`` and reads it back in turns while nearly every row
  of a frame of 16-pixel lines with no blanking is dropped. 18 of the 35 counted
  drops met a clear and kept the bit set, which a clear that wins would never show.
- ``ahb`` releases ``hresetn`` at ten points, about 2 to 20 ``hclk`` cycles ahead of
  the expected first word of row 7 of such a frame. A drop happens after the previous row's
  first word and before its own, so ``DROP_COUNT`` must count every drop that lies
  wholly more than three cycles after the release and may miss only those that can
  lie within them. Every trial had one such drop, and every count was within bounds.
- ``row_abort`` sends line 6 of a 14-line frame a third long. Rows 4 to 8 are not
  judged, and every other row of that frame and of the next one must be exact. One of
  the judged-out rows was counted as dropped, which the bench allows.
- ``pixel_reset`` holds a frame at the output, takes a second one in full and starts a
  third. The waiting frame gives no output, the first ends after the row being sent
  (row 0) and the third comes out exact, with no drop counted. Another frame is cut
  by a ``pix_sof`` in the middle of its line 6, with no blanking before it. It ends
  after row 3 and the next frame comes out exact.
- ``edge_disparities`` has the review's case DR-2, true disparities 500 and 540.
- ``resets`` reads the registers from the first ``hclk`` cycle after ``rst_core_n``,
  sends a frame whose ``pix_sof`` comes on the third ``clk_pix`` edge after
  ``rst_core_n`` alone and must be taken, and one on the first edge after
  ``rst_pix_n``, which must be ignored. With the earlier tests each reset is now
  asserted alone in mid-traffic, and each port is used on the first edge that may
  carry a transfer after the reset ends.
- ``drop_wrap`` sends frames of 16 x 1,024 pixels in which nearly every row is dropped
  and checks ``DROP_COUNT`` against the rows seen dropped after each frame. The run
  takes 87 s, so it is not one of the twelve sign-off runs. ``make bench-wrap``
  builds the bench with Verilator and runs it (run ``wrap-1``, 11 minutes with the
  build). It sent 66 frames and counted 67,254 rows, and the count went from 65,216
  to 699.

Every new test passes on the RTL. None found the RTL at odds with the interface note,
so nothing is listed in ``tb/pending``. Two readings of the note are the bench's own.
The start of a frame, from which ``FRAME_ACTIVE`` is high, is taken as the capture of
its configuration, because the note bounds the pixel FIFO's crossing nowhere. The
moment of a drop is bounded by the words around it, as above.

``bench-m6`` is the sign-off bench, coverage and mutants at commit a9ac9e4:

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - branches
     - bench time
     - ``bench_row_cycles``
   * - ``bench-m5``
     - 29 of 30
     - 19 of 20
     - 98.5%
     - 26.9 s
     - 4,615
   * - ``bench-m6``
     - 29 of 30
     - 19 of 20
     - 98.8%
     - 27.7 s
     - 4,615

The survivors are again mutants 13 and 102. Lines stay at 100%. The whole run took
14 minutes with ``-j 4`` for ``bench-m5`` and 28 minutes for ``bench-m6``, on a machine
shared with other jobs (load about 17 on 15 cores), so the wall times compare
poorly. The twelve runs stay within the 40 s that ``designs/dse_top.json`` allows.

Random power-on starts (seeds-1)
--------------------------------

The sign-off command simulates the bench on netlists in its gate simulation, on
``files.synth`` and on the final netlist, from three random starts and from all ones.
The random starts also fill the memories and the bench's unset variables and reseed
``$urandom``. The help gives no setting for their number, and at the top the check
needs the routed database and the slice's Liberty views, which a synthesis alone does
not give::

    ERROR gatesim      0 of 2 items passed, 4 s
            error final/build: files.odb: there is no file build/dse_top/final.odb
            error synth/build: corner slow_1p08V_125C: there is no file build/dse_slice/dse_slice_slow.lib

``make bench-seeds`` therefore runs the twelve bench runs from random starts itself,
with Verilator's ``+verilator+rand+reset+2`` and ``+verilator+seed+N``, which randomize
every register, memory word and unset bench variable and seed ``$urandom``. It does so
on the RTL and on the synthesized netlists of both levels (``build/dse_top/synth.v``
with ``build/dse_slice/synth.v`` in place of the slices), whose cells take their
function from the kit's typical Liberty. The SRAMs and the clock gate cell keep the
kit's Verilog models. ``tb/seeds.sh`` runs the list and fails on any run that does not
end in ``BENCH PASS``. It was seen to fail on a copy of the RTL with mutant 9 put in by
hand, and on a missing bench.

Seeds 1 to 20, at the tests of commit a9ac9e4:

.. list-table::
   :header-rows: 1

   * - design
     - runs
     - passed
     - simulation time, summed
   * - RTL
     - 240
     - 240
     - 547 s
   * - synthesized netlists
     - 240
     - 240
     - 2,365 s

With four runs at a time and both Verilator builds (10 and 14 minutes) the target
took 27 minutes, so it stays out of CI. The final netlist after the back end was not
simulated here.

The slice's draw (bench-m7)
---------------------------

The slice's sign-off configuration draws its own mutants inside ``dut.u_slice0`` and,
up to now, ran the bench only as ``+test=workload``. Its mutants check passed both
bars but left six survivors. The slice's bench now runs the same twelve runs as the
top's (``designs/dse_slice.json``). With them, ``signoff run signoff/dse_slice.toml
--only mutants`` (its own output folder) caught mutant 11 (a ``lower_wins`` compare
input of the first node of tree level 2, caught by ``slow_ready_40``) and left five.

Mutant 15 sets bit 1 of the lower child's minimum without its last disparity in node
3 of tree level 2 (taps 12 to 15), which that node takes as its second best when its
best is at tap 14. The second best then reads up to 2 high. No frame had a best at
tap 14 of the first slice with its second best at tap 12, near the uniqueness
threshold. ``edge_disparities`` gains such a frame, stated at the ports: patches of a
target that repeats every two columns, with one value a row moved a little in the
patch's right half, copied into the reference at disparity 14 with sparse noise. At a
patch's left end the best falls on disparity 14 and the second best on 12, a few
counts above it. ``model/gen_cases.py`` draws the frame again until at least two
pixels would be decided otherwise were bit 1 of that second best's cost set
(uniqueness 8, ``DISP_MAX`` 40); the frame drawn has two. The first try put the best
at tap 15, from a reading of the mutant's text; the mutated net, read in the mutated
netlist, is the tap 12 cost that the node uses when the best is at tap 14, and the
frame was moved there. With it, ``edge_disparities`` catches mutant 15.

The other four survivors are equivalent. No port sequence of ``dse_top`` in functional
mode tells them from the design. The argument rests on the sequencer's protocol, so a
proof on the slice alone, with its ports free, cannot settle them.

- Mutants 107 and 108 leave one tap (tap 2 or tap 18) without the pass-start clear.
  At the pass-start edge that tap keeps the target of the tap before it, and every
  other tap of the four slices is cleared on the same edge, since the reference
  broadcast gives all four slices their pass start with equal delay. A tap's distance
  register takes the tap's valid bit together with its reference group's valid bit.
  The reference that arrives with the pass start is that of the pass-start slot, and
  the sequencer issues no read in ``PASS_START`` (its stream slot is low there), so
  that reference is invalid and the stale target gives no valid distance at its own
  tap. On each later edge the stale target moves one tap down, with cleared taps
  ahead of it and at least one cleared tap behind it, so each later tap sees it valid
  for one cycle between invalid ones. A five-pixel sum that includes it is therefore
  never wholly valid and costs 127, as in the design.
- Mutants 91 and 93 take the reset from the valid bit of one tap (tap 22 or tap 4).
  They differ from the design only when the core reset comes while that tap holds a
  target. After the reset that tap may hold a stale valid bit while every other tap,
  every distance and history register and the chain's entry are reset, and no target
  enters the chain before the next pass start, which clears every tap in both
  designs. Until then the stale bit moves down the chain alone, valid at each tap for
  one cycle between invalid ones, so again no five-pixel sum that includes it is
  wholly valid.

``bench-m7`` is both sign-off runs with their own output folders at commit a62edd7,
``--only lock,design,bench,coverage,mutants`` at the top and ``--only mutants`` at the
slice:

.. list-table::
   :header-rows: 1

   * - run
     - top, all modules
     - top, control logic
     - slice, all modules
     - slice, control logic
     - bench time
   * - ``bench-m6``
     - 29 of 30
     - 19 of 20
     - 
     - 
     - 27.7 s
   * - ``bench-m7``
     - 29 of 30
     - 20 of 20
     - 30 of 30
     - 16 of 20
     - 12.4 s

At the top the check now sets mutant 102 aside by rule ("changes only a RAM's idle
pins, unused reads or order of words, or scan mode") and redraws it; the only top
survivor is mutant 13, equivalent as shown above. Lines stay at 100% and branches at
98.8%, and ``bench_row_cycles`` stays 4,615. The bench time is the sum of the twelve
runs (``rtl_simulation_s``) on a machine that ran a back end beside it; ``bench-m6``
ran on a more heavily loaded machine, so the two times compare poorly.

``seeds-2`` is ``make bench-seeds`` again, on a clean clone of commit 8167ab7, whose
tests are those of ``bench-m7``. Every run passed:

.. list-table::
   :header-rows: 1

   * - design
     - runs
     - passed
     - simulation time, summed
   * - RTL
     - 240
     - 240
     - 310 s
   * - synthesized netlists
     - 240
     - 240
     - 1,430 s

The target took 22 minutes with both Verilator builds, on a machine that ran a back
end beside it. Simulation times are the runs' Verilator wall times, summed.
