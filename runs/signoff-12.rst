Release 2.0.1: the five defects of release 2.0 mended and both levels signed off (signoff-11, signoff-12)
=========================================================================================================

Release 2.0.1 changes the RTL of the top alone (``dse_pass_sequencer``,
``dse_pixel_fifo``, ``dse_ahb_regs``, ``dse_top``), so the slice was built again from
the same inputs and came out as release 2.0's (``final.def`` MD5 6e968cd3...), and the
top was laid out anew on release 2.0's outline, pins, floorplan and clock plan.

The mends
---------

Each defect has a test that fails on 580a63b and passes on the mend.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - defect
     - cause and mend
     - test, and what 580a63b gave
   * - a long ``disp_ready`` stall after a row's last census read drops the rest of
       the frame
     - ``E`` counted every core cycle, so the stall went into it and every later row
       was skipped at its start. ``E`` now counts only cycles with ``advance`` high.
     - bench run ``row_abort``, a 2.2-line stall from word 212 of row 3 of a 256 x 16
       frame: rows 6 to 13 skipped, ``DROP_COUNT`` 10; now rows 4 and 5 at most
   * - a line of one to four pairs shifts the later rows
     - such a line began no census row. Its row is now counted when the next line
       starts (``short_ends``).
     - ``row_abort``, line 5 of one and of four pairs: rows 8 to 11 wrong, the next
       frame's row 2 dropped
   * - two ``pix_sof`` within about 16 core cycles
     - a cut in the cycle in which the output begins a frame was lost (``out_cut``
       now takes ``input_cut`` there), and two captures back to back filled the pixel
       FIFO. A frame taken within 48 core cycles after a capture that ended without
       ``hresetn`` now keeps that capture's values.
     - ``pixel_reset``, ten frames of one to five pairs with zero to two idle clocks:
       a second output frame with no input behind it, or row 2 of the next frame
       wrong, in four of the ten
   * - ``rst_pix_n`` and ``hresetn`` reach core registers without a synchronizer
     - the FIFO's read side is cleared by the core reset alone and learns of the
       pixel reset through ``u_pixel_state_sync``, the write pointer has a third
       synchronizer stage, and ``hresetn`` passes ``u_host_state_sync`` after
       ``u_host_reset_sync``
     - ``make reset-split``: ``out_cut`` held over the first core edge after
       ``rst_pix_n`` (the frame went on with rows 5 to 11, 6 drops counted), the
       snapshot registers given the programmed values on the sample edge (the frame
       came out with ``ENABLE`` 1)
   * - ``rst_core_n`` alone can count a drop
     - the drop synchronizer and ``drop_seen`` are cleared by ``hresetn`` alone, the
       toggle passes four stages, and the core reset reaches the compare through two
     - ``make reset-split``, ``drop_seen`` held over the first ``hclk`` edge:
       ``ROW_DROPPED`` set, ``DROP_COUNT`` 2

Two first tries did not hold. A 16-entry pixel FIFO added 808 synthesized cells,
too many for the top's limit of 24,000 placed cells. Dropping the capture of a frame
whose next ``pix_sof`` already waited in the FIFO still lost a pair in two of the ten
``pixel_reset`` trials: after one pair the next capture waited for the dropped
request's answer and then asked again, and after four pairs the second ``pix_sof``
came too late to drop the first capture. Both were replaced by the reuse above, which
also leaves the top at 14,758 synthesized cells (release 2.0: 14,783).

The capture figures of the interface note come from an Icarus probe of the RTL, not
committed: over 3,000 single-pair frames the core took ``pix_sof`` 5.00 to 6.00 core
cycles after the sampling ``clk_pix`` edge, and the capture ended 10.0 to 12.0
cycles after the take. Sweeps of ``hresetn`` in 1.7 ns steps gave reset values for an
assertion 3.0 or more core cycles before the end of the capture and the programmed
values at 2.95, and a release 5.14 or more cycles before the take left the registers
as they stood at the capture, while one 4.61 cycles before counted as asserted.

With the mend, ``bench-check`` left mutant 95 (the target row store's half select
running through a stall) alive, since ``slow_ready_60``'s random stalls no longer met
the read of column 512. The run now ends with 16 stalls of 40 cycles, one a row, begun
a word later each row from word 449. The stall from word 457 catches the mutant
(row 2 of the last frame wrong at column 558). The survivors are then mutants 13 and
103 at the top and 91, 93 and 107 at the slice, those shown equivalent in the bench's
record (mutant 103 is that record's 102).

Run signoff-11
--------------

``make signoff SIGNOFF_RECORD=--record`` at 908d6c0 in the working clone, with an
empty HOME and 8 threads a stage, gave SIGNOFF PASS at the slice and failed the top's
``electrical`` check alone:

::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_merge.g_state_pair[1].g_word[0].u_sram.u_macro/A_DIN[1] 0.807 ns (at most 0.5952)

Both pins hung behind ``sg13g2_buf_1`` load buffers that the ECO stage's
``repair_design`` had added on estimated wires. ``make ahb-margins`` failed as well,
with 4.974 ns on the outputs against 5.019 ns, on ``hrdata[8]`` through a ``buf_1``, a
``nor3_1`` and a ``nor2_1``. Commit 6d5ad00 bars ``sg13g2_buf_1`` from the ECO stage's
two ``repair_design`` calls and repairs the AHB-Lite outputs once under a maximum delay
that leaves 5.2 ns against their budget. On a copy of this run's routed top the finish
stage then gave no slew violation at slow (0.127 and 0.102 ns behind ``buf_8``) and
5.167 ns on the outputs.

Run signoff-12
--------------

``make signoff SIGNOFF_RECORD=--record`` at 6d5ad00 in the same clone, with an empty
HOME, rebuilt the top from its finish stage and took about 3,300 s. It gave SIGNOFF
PASS at both levels with every project script passing, and commit 11552bd records its
figures.

::

    SIGNOFF PASS dse_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dse_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off run, figures script)
     - ``signoff-12``
     - release 2.0 (``signoff-10``)
   * - top setup at slow, func / hold at fast (ns)
     - +0.648 (0.64756) / +0.110
     - +0.634 / +0.107
   * - slice setup / hold (ns)
     - +2.973 / +0.113
     - +2.973 / +0.113
   * - power on the workload, typical (mW)
     - top 135.05 (clock network 12.20), slice 23.731
     - top 137.23 (14.38), slice 23.731
   * - top placed cells, cell area
     - 23,159; 407,413 um2 (57.4%)
     - 23,259; 410,860 um2 (57.4%)
   * - static IR drop, top
     - 0.094%
     - 0.126%
   * - flat timing, func: setup at slow, hold at fast (ns)
     - +0.487, +0.074; chain-hop hold at least +0.400
     - +0.471, +0.094; +0.410
   * - ``hclk`` setup, AHB-Lite input / output margin (ns)
     - 4.454 / 5.167
     - 4.438 / 5.122
   * - ``clk_core`` mean register insertion, slow (ns)
     - 2.208
     - 2.161
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.538 / 0.319
     - 0.618 / 0.341
   * - every ``clk_core`` register, slow (ns)
     - 1.742 to 2.497 (0.755)
     - 1.715 to 2.523 (0.808)
   * - worst trunk path, ``clk_core`` / ``clk_pix`` / ``hclk``
     - 99.1% / 97.3% / 93.8%
     - 96.6% / 97.9% / 97.6%
   * - least SRAM clock lead, slow / fast (ns)
     - 0.163 / 0.063
     - 0.164 / 0.069
   * - main route violations, slice / top
     - 0 / 0
     - 0 / 1

Cells by kind at the top: logic 13,456, spares 1,199, ties 1,062 (371 of them the
spares'), clock tree 1,029, repair buffers 5,855, fill 170,167, antenna diodes 558.
The 86 spare groups (3 ECO blocks, 83 clusters, as the specification's table) reach
every logic cell within 125.1 um. Bench, coverage (lines 100%, branches 99.4%),
mutants (29 of 30 and 19 of 20 at the top) and 24 of 24 gate-level runs pass at each
level.

The top's setup is 0.0004 ns short of release 1.2's +0.698 ns less 0.05 ns. The core
clock still misses release 1.1's targets for the cause that the release 2.0 probe
found. The worst ``hclk`` trunk path, 93.8%, ends at the delayed clock of spare
cluster 72, a spare feed net that the share script counts as a trunk, under release
1.1's 95% and above the specification's 90%. ``signoff/pending`` lists the three.

.. image:: signoff-12_dse_top_route.png

.. image:: signoff-12_dse_top_spares.png

The slice's pictures are those of ``signoff-10``, whose layout this is.

Release runs
------------

``make signoff SIGNOFF_RECORD=--release`` at 11552bd in the same clone, with an empty
HOME, took about 2,850 s and rebuilt no database:

::

    SIGNOFF PASS dse_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dse_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check passed at both levels (15 and 16 figures), and every project
script passed: the four-state checks, the scan shift of every chain, the figures of
both levels, flat timing, the reserved Metal5 tracks, ``make ahb-margins`` and the
hold bench of ``DROP_COUNT``. The trunk shares were not run again, since their reports
were current from ``signoff-12``, where they passed. No run from a fresh clone was
made for this release.

After the run
-------------

On the same databases, ``make slice-model-check`` kept every one of 1,160 pin checks
within its tolerance (model minus flat slack -0.022 to +0.303 ns at slow setup, of
0.45 ns), and ``make handoff`` wrote the views of both levels.
