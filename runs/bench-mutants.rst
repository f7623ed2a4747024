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
