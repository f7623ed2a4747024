Release 2.0 run: both levels with spares from a clean checkout (signoff-8)
==========================================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit f5a2d40 with an
empty ``build/`` and an empty HOME, 8 threads a stage and ``signoff run -j 8``, and took
6,803 s. A release run compares its figures with ``runs/signoff.csv``, and ``signoff``
refuses ``--release`` and ``--record`` in one run (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so this run records
the figures of both levels. An earlier start of the same command with both flags at
commit 8326b54 stopped on that error at the slice's sign-off run; its top, whose
figures failed in run ``rel2-d3``, was stopped in its route stage.

The slice passed. The top failed one sign-off check and one project script, so no
release run followed and release 2.0 is not declared.

Slice
-----

``SIGNOFF PASS dse_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels,
faults, record``. Every project script of the slice passed: the four-state checks on the
RTL and the synthesized netlists, the scan shift of its three chains, the figures
(``FIGURES PASS``) and the trunk share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off run)
     - ``signoff-8``
     - release 1.2 (``signoff-7``)
   * - setup at slow, func (ns)
     - +2.833
     - +2.888
   * - hold at fast (ns)
     - +0.113
     - +0.113
   * - power on the workload, typical (mW)
     - 23.731 (clock network 6.710)
     - 24.09
   * - placed cells, cell area
     - 16,488; 303,747 um2 (67.1% of the core)
     - 298,855 um2
   * - wire
     - 562,646 um, 115,460 vias
     -
   * - static IR drop
     - 0.090%
     - 0.090%

Setup is 0.055 ns under release 1.2's, so it misses the release's target of within
0.05 ns by 0.005 ns (``signoff/pending``). The slice of run ``rel2-d2``, with the same
spares and the tree's buffers sized before the spare enables were opened, gave +2.941
ns. Its worst path was not read in this session.

The slice's figures (``make figures-dse_slice`` in the run):

::

    kind                cells     area um2
    logic               13950     276164.4
    spares                300       4646.7
    ties                  478       3469.1
    clock_tree            596       9959.2
    repair_buffers       1096       9137.3
    other_added             0          0.0
    fill                19008     148724.6
    antenna_diodes         68        370.1
    ties: 93 of 478 serve the spares
    figure spare_groups 21 count
    figure spare_area 5321.6 um2
    figure spare_largest_distance 127.4 um
    figure clk_core_slow_register_insertion_mean 1.409 ns
    figure clk_core_slow_register_skew 0.134 ns
    figure clk_core_fast_register_skew 0.094 ns

Every logic cell lies within 127.4 um of a spare, every spare input is tied, every
spare output is open over a free Metal2 track, and no spare flip-flop is in a chain.
The main route ended with no violation.

.. image:: signoff-8_dse_slice_route.png

.. image:: signoff-8_dse_slice_spares.png

Top
---

``SIGNOFF FAIL dse_top (not signed off): 29 passed; failed: electrical; not
applicable: frozen, rebuilt, faults, record``. The fanout items of ``electrical``
failed at every corner and mode:

::

    fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_0_clock_broadcast_3_1_net/X 14 (at most 8), clkbuf_0_clock_broadcast_3_7_net/X 11 (at most 8)

``hang_spare_gates`` had hung spare feed buffers on tree nets that already drove eight
loads. Commit e980584 gives them only nets with room under the limit. The figures
failed on the specification's table alone:

::

    FAIL groups: dse_top has 82 coverage clusters, the specification 83

The placement, which starts from the slices' views, gave 82 clusters, against 83 in the
development runs on the slice of the flow before it; commit e980584 restates the table.
The other project scripts of the top passed: the four-state check on both final
netlists, the scan shift of all 16 chains, flat timing, the reserved Metal5 tracks in
the GDS, the trunk shares and the hold bench of ``DROP_COUNT`` on the RTL and the final
netlist. Both main routes ended with no violation.

Figures of this top, which is not signed off (sign-off run and figures script):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``signoff-8`` top
     - release 1.2 (``signoff-7``)
   * - setup at slow, func (ns)
     - +0.515
     - +0.698
   * - hold at fast (ns)
     - +0.108
     - +0.114
   * - power on the workload, typical (mW)
     - 135.03 (clock network 12.24)
     - 137.51 (13.41)
   * - placed cells, cell area
     - 23,103; 404,065 um2 (57.3%)
     - 385,164 um2
   * - ``clk_core`` mean register insertion, slow (ns)
     - 2.018
     - 2.006
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.731 / 0.314
     - 0.371 / 0.147
   * - worst trunk path, ``clk_core`` / ``clk_pix`` / ``hclk``
     - 92.6% / 97.7% / 97.7%
     - 99.2% / 97.7% / 98.1%
   * - least SRAM clock lead (fast)
     - 0.055 ns
     - 0.051 ns

The slow skew comes from two registers of the host reset synchronizer
(``u_host_reset_sync.stage[0]`` and ``host_reset_n``) at 1.575 ns, 0.30 ns ahead of every
other ``clk_core`` register, read on the final database with the spare enables open.
``spare_c14``'s feed buffer had taken ``clknet_1_1_0_clock_broadcast_3_0_net``, two
levels above their leaf, so the port register alignment that followed tapped them three
levels up (FLW-0071: ``clock 1.836 ns, now 1.377 ns, against a mean of 1.767 ns, tap 3
levels up``). Commit 9b50c77 hangs the spare gates after the port registers' taps. The worst ``clk_core`` trunk path ends at
``clock_spare_delayed_77``, a spare gate's delay chain. Cells by kind: logic 13,465,
spares 1,186, ties 1,059, clock tree 1,011, repair buffers 5,832, fill 170,563,
antenna diodes 550. The logic's largest distance to a spare is 125.2 um; repair
buffers on long nets lie up to 385.6 um away.

The top of this run (``final.png`` of its GDS stage, and ``flow/stages/spare_image.tcl``
on its final database; ECO blocks green, clusters yellow):

.. image:: signoff-8_dse_top_route.png

.. image:: signoff-8_dse_top_spares.png

Record
------

The slice's figures in ``runs/signoff.csv`` come from a second sign-off run of the
slice with ``--record`` on the same databases (``make signoff-run-dse_slice
SIGNOFF_RECORD=--record`` in the run's clone), which again gave SIGNOFF PASS with the
same figures; the first run's file was overwritten in the clone before it was copied.
The top's rows stay release 1.2's until a top is signed off.
