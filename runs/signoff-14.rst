Release 2.0.2: two captures after hresetn no longer fill the pixel FIFO (signoff-13, signoff-14)
================================================================================================

Release 2.0.2 changes one unit of the top's RTL, ``dse_pass_sequencer``, so the slice
was built again from the same inputs and came out as release 2.0's, and the top was
laid out anew on release 2.0's outline, pins, floorplan and clock plan.

The defect and the mend
-----------------------

A frame of a few pairs, ``hresetn`` asserted about 10 to 14 core cycles after its
``pix_sof`` and a frame right after it: the core saw ``hresetn`` during or just after
the first frame's capture, so the second frame's take found the reuse flag cleared and
read the registers again. The two reads held the pixel FIFO unread for about 25 core
cycles, a pair of the second frame's line 0 found the 8-entry FIFO full and was
dropped, and the second frame's row 2 came out wrong.

From eba46c7 the 48-cycle reuse window opens at the end of every capture that read
the ``hclk`` side or met ``hresetn``, and a frame taken inside it reads nothing: it
keeps that capture's values, or takes the reset values if the core has seen
``hresetn`` since. A read of the registers therefore begins at least 48 core cycles
after the end of the one before, so at most one read holds the FIFO at a time. The
window starts closed after the core reset. Top synthesis gives 14,815 cells (release
2.0.1: 14,758).

The test
--------

Bench run ``capture`` gains 60 trials (``capture_pairs`` in ``tb/dse_tb.sv``): a frame
of two, three or four pairs, ``hresetn`` asserted 8 to 14 core cycles after the edge
that samples its ``pix_sof`` in half-cycle steps and 15 to 21 cycles after it in
whole cycles, released on the second ``hclk`` edge, ``CTRL`` = 1 written in the first
cycle after the release, and the first five lines of a 1,024-pair frame (case
``capture``, frame 2, the reset values with ``ENABLE`` 1) from the next ``clk_pix``
edge on. ``FRAME_ACTIVE``, read once the second frame's line 1 has begun, tells
whether it runs; if it does, its rows 0 to 2 must be exact.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - second frames
     - result
   * - 78eceff (release 2.0.1)
     - 25 ran, 35 ignored
     - fails: row 2 wrong in five trials (two pairs at 11.5 and 12.5 cycles, three
       at 10.5, four at 15 and 17)
   * - eba46c7
     - 6 ran (two pairs at 18 to 21 cycles, three at 20 and 21), 54 ignored
     - passes: every run frame exact

A first version of the trials, with all five lines sent to every second frame, took
24 s of the 40 s that the sign-off bench gives all runs together, and failed on
78eceff in eight of 60 trials. Reading ``FRAME_ACTIVE`` and stopping an ignored
frame's pixels brought the run to 5.5 s. On eba46c7 the bench, coverage and mutants
of ``make bench-check`` pass (mutants 29 of 30 caught, survivor 13 as before; 20 of
20 in the control draw, mutant 103 proved equivalent); every bench run passes on the
RTL from four random starts (48 of 48), ``make reset-split``, ``make xcheck`` and
``make drop-hold-rtl`` pass.

Run signoff-13
--------------

``make signoff SIGNOFF_RECORD=--record`` at 4a68ea1 in the working clone, with an
empty HOME and 8 threads a stage, rebuilt the top from its synthesis (about 50
minutes to its views). It gave SIGNOFF PASS at the slice with every slice script
passing, and two of the top's project scripts failed; the top's own sign-off run was
stopped once they had.

::

    FAIL groups: dse_top has 88 coverage clusters, the specification 83
    FAIL setup ahb_inputs: 3.410 ns against at least 4.193 ns

The new placement gives 88 coverage clusters (80 on ``clk_core``, 3 on ``clk_pix``, 5
on ``hclk``), which the specification restates from the release run (Spare cells).
The input margin was lost in the post-route ECO stage: its hold repair put a 0.75 ns
``sg13g2_dlygate4sd3_1`` on ``hwdata[3]``, and the write range check behind it ran
through ``sg13g2_buf_1`` buffers to ``u_ahb_regs.width[3]``. A probe of the ECO stage
on the routed database estimated 4.030 ns before it, 3.587 ns after it as built, and
4.475 ns when the inputs carried a maximum delay that left 4.45 ns of the clock
check's slack through a setup repair and the hold repair, with input hold at fast
0.111 ns either way. Commit 4855b73 puts that into ``flow/dse_top/eco.tcl`` with 4.65
ns, since the probe's estimate came out 0.18 ns above the routed figure as built.

Run signoff-14
--------------

``make signoff SIGNOFF_RECORD=--record`` at 4855b73 in the same clone, with an empty
HOME, rebuilt the top from its finish stage (about 12 minutes) and took about 52
minutes in all. It gave SIGNOFF PASS at both levels with every project script
passing, and commit 4f77dc7 records its figures.

::

    SIGNOFF PASS dse_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dse_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The ECO stage set the inputs' maximum delay at 12.016 ns from 4.030 ns of routed
slack, and ``make ahb-margins`` read 4.655 ns on the inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off run, figures script)
     - ``signoff-14``
     - release 2.0.1 (``signoff-12``)
   * - top setup at slow, func / hold at fast (ns)
     - +0.598 (0.59759) / +0.116
     - +0.648 (0.64756) / +0.110
   * - slice setup / hold (ns)
     - +2.973 / +0.113
     - +2.973 / +0.113
   * - power on the workload, typical (mW)
     - top 135.71 (clock network 12.78), slice 23.731
     - top 135.05 (12.20), slice 23.731
   * - top placed cells, cell area
     - 23,426; 410,918 um2 (57.4%)
     - 23,159; 407,413 um2 (57.4%)
   * - static IR drop, top
     - 0.132%
     - 0.094%
   * - flat timing, func: setup at slow, hold at fast (ns)
     - +0.436, +0.094; chain-hop hold at least +0.433
     - +0.487, +0.074; +0.400
   * - ``hclk`` setup, AHB-Lite input / output margin (ns)
     - 4.655 / 5.190
     - 4.454 / 5.167
   * - ``clk_core`` mean register insertion, slow (ns)
     - 2.081
     - 2.208
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.601 / 0.271
     - 0.538 / 0.319
   * - every ``clk_core`` register, slow (ns)
     - 1.746 to 2.404 (0.657)
     - 1.742 to 2.497 (0.755)
   * - worst trunk path, ``clk_core`` / ``clk_pix`` / ``hclk``
     - 99.2% / 96.5% / 97.8%
     - 99.1% / 97.3% / 93.8%
   * - least SRAM clock lead, slow / fast (ns)
     - 0.163 / 0.055
     - 0.163 / 0.063
   * - main route violations, slice / top
     - 0 / 0
     - 0 / 0

Cells by kind at the top: logic 13,507, spares 1,264, ties 1,082 (391 of them the
spares'), clock tree 1,085, repair buffers 5,950, fill 170,172, antenna diodes 538.
The 91 spare groups (3 ECO blocks, 88 clusters, as the restated table) reach every
logic cell within 125.4 um. Bench, coverage (lines 100%, branches 99.7%: ``CAPTURE_REQUEST``'s wait
for the answer to an earlier request is not reached), mutants (29 of 30 and 20 of
20 at the top) and 24 of 24 gate-level runs pass at each level.

Against release 2.0.1, the top's setup is 0.050 ns lower and the slow ``clk_core``
skew 0.063 ns higher; the mean insertion, the register spread and the worst ``hclk``
trunk path are better, and the trunk paths now meet release 1.1's 95%. The worst
setup path runs from the port ``scan_in[0]`` to ``u_slice0/scan_in[0]`` in the
functional mode, timed with the slice's Liberty against the scan input budget of 3.8
ns; no attempt was made on it in this release. ``signoff/pending`` lists the setup,
the skew, the spread and the mean insertion with these figures.

.. image:: signoff-14_dse_top_route.png

.. image:: signoff-14_dse_top_spares.png

The slice's pictures are those of ``signoff-10``, whose layout this is.

Release runs
------------

``make signoff SIGNOFF_RECORD=--release`` at 4f77dc7 in the same clone, with an empty
HOME, took about 43 minutes and rebuilt no database:

::

    SIGNOFF PASS dse_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dse_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check passed at both levels (15 and 16 figures), and every project
script passed: the four-state checks, the scan shift of every chain, the figures of
both levels, flat timing, the reserved Metal5 tracks, ``make ahb-margins`` and the
hold bench of ``DROP_COUNT``. The trunk shares were not run again, since their reports
were current from ``signoff-14``, where they passed. No run from a fresh clone was
made for this release.

After the run
-------------

On the same databases, ``make slice-model-check`` kept every one of 1,160 pin checks
within its tolerance (model minus flat slack -0.024 to +0.344 ns at slow setup, of
0.45 ns; the largest at ``u_slice1/rst_core_n``; -0.077 to +0.068 ns at fast hold, of
0.10 ns), and ``make handoff`` wrote the views of both levels.
