Release 2.0: both levels signed off from a clean checkout (signoff-10)
======================================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit 6c4a89e with an
empty ``build/`` and an empty HOME, 8 threads a stage and ``signoff run -j 8``, and took
6,330 s. Against ``signoff-9`` the commit adds the slice's repair setup margin (run
``rel2-d6``) and ``make ahb-margins``. It gave SIGNOFF PASS at both levels. Every
project script passed but the top's figures, which failed on the specification's
spare table alone:

::

    FAIL groups: dse_top has 83 coverage clusters, the specification 82

The slice's new views moved the top's global placement, and the bands gave one more
``clk_core`` cluster (74, with 6 on ``clk_pix`` and 3 on ``hclk``). Commit 7495a2b
restates the table from this run and adds the figures to ``runs/signoff.csv``. A
release run at that commit was stopped during the slice's sign-off, since ``make ci``
failed there: ``gen_cases --check`` took the AHB-Lite margin script's constraints in
``tests/cases/ahb_margins`` for a stray case (from 7d23a24 on). Commit 8f66960 mends
the check, after bfaf6e5 made flat timing allow no driver without parasitics. None of
these commits changes an input of any stage, so in the same clone, after ``git
pull``, ``make signoff SIGNOFF_RECORD=--release`` at 8f66960 rebuilt nothing and ran
both levels' sign-off as release runs and every project script again (below). ``make
slice-model-check`` and ``make handoff`` passed on the same databases.

Slice
-----

``SIGNOFF PASS dse_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels,
faults, record``. The repair after the tree resized the two ``sg13g2_buf_1`` fanout
buffers of ``signoff-8``'s worst path, as in ``rel2-d6``, and the figures equal that
run's at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off run)
     - ``signoff-10``
     - release 1.2 (``signoff-7``)
   * - setup at slow, func (ns)
     - +2.973
     - +2.888
   * - hold at fast (ns)
     - +0.113
     - +0.113
   * - power on the workload, typical (mW)
     - 23.731
     - 24.09
   * - placed cells, cell area
     - 16,488; 303,751 um2
     - 298,855 um2
   * - static IR drop
     - 0.090%
     - 0.090%

Cells by kind (figures script): logic 13,950, spares 300, ties 478 (93 of them the
spares'), clock tree 596, repair buffers 1,096, fill 19,009, antenna diodes 68. The
21 spare groups hold 5,321.6 um2, every logic cell lies within 127.4 um of one, and
the worst trunk path is 96.5%. The main route ended with no violation.

.. image:: signoff-10_dse_slice_route.png

.. image:: signoff-10_dse_slice_spares.png

Top
---

``SIGNOFF PASS dse_top: 30 passed; not applicable: frozen, rebuilt, faults, record``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off run, figures script)
     - ``signoff-10``
     - release 1.2 (``signoff-7``)
   * - setup at slow, func (ns)
     - +0.634
     - +0.698
   * - hold at fast (ns)
     - +0.107
     - +0.114
   * - power on the workload, typical (mW)
     - 137.23 (clock network 14.38)
     - 137.51 (13.41)
   * - placed cells, cell area
     - 23,259; 410,860 um2 (57.4%)
     - 385,164 um2
   * - static IR drop
     - 0.126%
     - 0.095%
   * - flat timing, func: setup at slow, hold at fast (ns)
     - +0.471, +0.094
     - +0.528, +0.077 (release 1.1)
   * - ``hclk`` setup, AHB-Lite input / output margin (ns)
     - 4.438 / 5.122
     - 4.219 / 4.999
   * - ``clk_core`` mean register insertion, slow (ns)
     - 2.161
     - 2.006
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.618 / 0.341
     - 0.371 / 0.147
   * - every ``clk_core`` register, slow (ns)
     - 1.715 to 2.523 (0.808)
     - 1.731 to 2.227 (0.496)
   * - worst trunk path, ``clk_core`` / ``clk_pix`` / ``hclk``
     - 96.6% / 97.9% / 97.6%
     - 99.2% / 97.7% / 98.1%
   * - least SRAM clock lead, slow / fast (ns)
     - 0.164 / 0.069
     - 0.161 / 0.051

Cells by kind: logic 13,465, spares 1,199, ties 1,063 (371 of them the spares'),
clock tree 1,050, repair buffers 5,930, fill 170,151, antenna diodes 552. The 86 spare
groups hold 21,223.0 um2; every logic cell lies within 125.3 um of one, and repair
buffers on long nets up to 345.1 um. Every spare input is tied, every output is open
over a free Metal2 track, and no spare flip-flop is in a chain.

The core's clock misses release 1.1's targets further than in ``signoff-9``: broadcast
taps 1 to 3 (916 registers) came at 2.36 to 2.41 ns on average, and the merge taps at
1.94 to 1.98 ns. Their latest register, ``u_row_store.g_image[0].g_bank[0].g_half[1]
.u_sram.read_data[15]``, is clocked at 2.523 ns. The tree stage probe (run record
Release 2.0 development) gives the cause, and ``signoff/pending`` lists the misses.

The main route left one violation, which the antenna round's route mended:

::

    violation type: Short
        srcs: obstruction:  net:net4102
        bbox = (2649.5000, 231.7400) - (2649.7000, 231.9400) on Layer Metal5

``net4102`` ties the ``A_BIST_BM`` pins of ``u_merge.g_state_pair[1].g_word[1]``'s
SRAM, and the obstruction is a reserved Metal5 track. The parasitics of every loaded
net are complete (``report_parasitic_annotation`` on the route stage's and the final
SPEF: 0 partly annotated drivers).

.. image:: signoff-10_dse_top_route.png

.. image:: signoff-10_dse_top_spares.png

Release runs
------------

``make signoff SIGNOFF_RECORD=--release`` at 8f66960 in the same clone, with an empty
HOME, took 2,350 s and rebuilt no database:

::

    SIGNOFF PASS dse_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dse_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check passed at both levels (15 and 16 figures within 2% of
``runs/signoff.csv``). Every project script passed: at the slice the four-state checks,
the scan shift and the figures; at the top the four-state check on the final
netlists, the scan shift of all 16 chains, flat timing (with no driver allowed
without parasitics), the reserved Metal5 tracks, the figures (``FIGURES PASS``, 83
clusters against the restated table), ``make ahb-margins`` and the hold bench of
``DROP_COUNT``. The trunk shares were not run again, since their reports were current
from the record run, where they passed. ``make ci`` passed on a clean clone of
8f66960 with an empty HOME in 1,124 s.

Clean release run
-----------------

``make signoff SIGNOFF_RECORD=--release`` then ran once more on a fresh clone of
8f66960 with an empty ``build/`` and an empty HOME, 8 threads a stage, and took 5,053
s. It rebuilt both levels to the same layouts (``final.def`` MD5 12a73d3a... at the
top and 6e968cd3... at the slice, equal to this run's) and gave ``SIGNOFF PASS
dse_slice: 29 passed`` and ``SIGNOFF PASS dse_top: 31 passed`` as release runs, with
every project script passing and exit status 0: the same figures (slice +2.973 /
+0.113 ns and 23.731 mW, top +0.634 / +0.107 ns and 137.23 mW).

After the run
-------------

In the same clone at 7495a2b, whose scripts for these targets equal 8f66960's: ``make
slice-model-check`` (186 s) kept every one of 1,160 pin checks within its tolerance,
model minus flat slack -0.024 to +0.318 ns at slow setup (0.45 ns), -0.158 to +0.138
ns at slow hold (0.26 ns), -0.010 to +0.106 ns at fast setup (0.16 ns) and -0.065 to
+0.069 ns at fast hold (0.10 ns). ``make handoff`` (19 s) wrote GDS, LEF (156 and 174
pins, the outlines of release 1.2), Liberty and SPEF at three corners, netlist and
both modes' SDC of each level.
