A short under a fixed clock trunk, and release 1.0 (signoff-3 to signoff-5)
===========================================================================

make signoff at the west scan pin (signoff-3)
---------------------------------------------

``make signoff SIGNOFF_RECORD=--release`` ran on a clean clone of commit 08ad55b with
an empty ``build/`` and the locked files beside the clone, from 02:11 to 03:11
(59.5 minutes), on 15 cores shared with two ``--only`` runs of the bench and mutants.
Each level's sign-off run was a release run (``--release``: every check, ``lock`` and
``record`` included, nothing pending).

- ``dse_slice``: SIGNOFF PASS, 29 passed. The slice's final netlist is that of
  ``signoff-2``, and its figures are the same (setup +2.908 ns, hold +0.099 ns, power
  24.09 mW, static drop 0.089%).
- ``dse_top``: SIGNOFF FAIL. Every check passed but ``routing`` and ``lvs``, which
  both found one short::

      FAIL  routing      4 of 6 items passed, 705 s
              fail rules/Short/Metal2: 2 in build/signoff/dse_top/routing/violations.txt: _08458_ and clknet_5_1_0_clk_core_regs at 424.317 1131.900 um, ...
              fail shorts: 1 shorts: _08458_ to clknet_5_1_0_clk_core_regs on Metal2 at 424.320 1131.900 um
      FAIL  lvs          11 of 12 items passed, 920 s
              fail shorts: 1 shorts: _08458_ [_12056_/Y (438.96, 1147.23)] with clknet_5_1_0_clk_core_regs [clkbuf_6_3__f_clk_core_regs/A (432.24, 1132.11)]

  The rest of the top's run passed: setup +0.128 ns at slow (``advance`` to an
  arrival clock gate), hold +0.067 ns at fast, the worst slew 0.571 ns at an SRAM
  data pin (limit 0.595 ns), power 140.00 mW, static drop 0.136%, DRC, antennas,
  gate-level runs and ``record`` against ``runs/signoff.csv``.

The project's scripts all passed on both levels: the four-state check, scan shift
through all chains, flat timing, the figures scripts and the trunk share.

Cause
~~~~~

The route stage routes the clock trunk nets first and marks their wires FIXED, and
the main detailed route then routes the other nets around them. At (424.32,
1131.90) the trunk net ``clknet_5_1_0_clk_core_regs`` drops from Metal3 to Metal2
through a Via2, and its Metal2 runs north 4.2 um to the output pin of its driver,
``clkbuf_5_1_0_clk_core_regs``, over the ``o21ai_1`` in the row below. The main
detailed route put the Via1 of that cell's ``A1`` pin (net ``_08458_``) at the same
point, so the two Metal2 landings overlap. The trunk wires are in ``6_trunks.odb``
and the short first appears in ``6_route.odb``; the router reported no violation in
either stage, nor in the finish stage's repair route. A check with every net routed,
as sign-off makes it, finds the short.

Run on the top's final database in a session of its own, with the trunk wires made
ROUTED, the detailed router found 217 violations in its first pass, the short among
them, and cleared them in four passes in two minutes, rerouting 28 nets, most of them
clock nets. The trunk share of ``clk_core`` went from 99.0% to 98.5%, of ``clk_pix``
from 96.2% to 94.5% (worst path 92.4%) and of ``hclk`` from 97.5% to 96.9%.

Fix (commits 21a0591 and 8d84c46): the last routing of each level unfixes the trunk
wires and routes the whole block once more, in a session of its own
(``flow/stages/finish_final.tcl``), which then places the fill and writes the final
database. A first try ran that route in the finish stage's own session, where the
router had read the trunks as fixed: it found nothing, and nets were left unrouted
(``FLW-0042``).

The fix on the same route database (top-r7)
-------------------------------------------

The finish stage of commit 8d84c46 ran on the route database of ``signoff-3`` in a
folder of its own, on eight threads as in the flow. Its last route, with the trunks
unfixed, found 217 violations in its first pass and none after its fourth. Sign-off's
routing, slack, clocks and electrical checks on the result (``--only``, own output
folder) passed: no short, setup +0.129 ns at slow and hold +0.067 ns at fast, as in
``signoff-3``. The flow's own timing after the stage read hold at fast 0.039 ns lower
than before it (+0.012 ns against +0.051 ns, at the output ``disp_data[9]``), since
the rerouted clock nets move some arrivals.

make signoff with the trunks routed again (signoff-4)
-----------------------------------------------------

``make signoff SIGNOFF_RECORD=--release`` ran on a clean clone of commit 8d84c46 with an
empty ``build/``, from 03:30 to 04:26 (55.6 minutes).

- ``dse_slice``: SIGNOFF PASS, 29 passed. Its last route with the trunks unfixed
  rerouted some clock nets: setup +2.908 ns and hold +0.099 ns as before, but the
  trunk share fell from 98.3% to 97.0%, and the worst trunk path from 96.9% to
  91.0%.
- ``dse_top``: SIGNOFF FAIL, 29 passed, two failed. Routing and LVS found no short.

  ::

      FAIL  electrical   17 of 19 items passed, 223 s
              fail slew/func/slow_1p08V_125C: 1 pins over; worst u_row_store.g_image[0].g_bank[0].g_half[0].u_sram.u_macro/A_MEN 0.685 ns (at most 0.5952)
              fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_row_store.g_image[0].g_bank[0].g_half[0].u_sram.u_macro/A_MEN 0.685 ns (at most 0.5952)
      FAIL  record       15 of 16 items passed, 0 s
              fail setup_slack_ns: 0.49976, recorded as 0.026666 (within 0.169)

The project's scripts all passed. Flat timing met every mode and corner (functional
setup +0.414 ns at slow, hold +0.026 ns at fast on a path into a slice), scan shift
passed through all 16 chains of the top and the three of the slice, and the trunk
share held the rule: ``clk_core`` 98.6% (worst path 95.9%), ``clk_pix`` 90.3%
(90.8%), ``hclk`` 97.9% (98.0%).

Causes:

- The slice views of this build differ from those of ``signoff-3`` (the slice's last
  route moved clock nets), so the top was placed and routed anew. In it an
  ``o21ai_1`` drives the ``A_MEN`` pin of one row store macro over its wire at
  0.69 ns in the flow's own parasitics, both of the route stage and of the final
  database. The finish stage's ``repair_design`` counted 20 slew violations and left
  this one: the kit has no larger ``o21ai``, and the wire was not buffered.
- ``record`` compares the run's main figures with ``runs/signoff.csv``, which still
  held those of ``signoff-2`` (setup +0.027 ns). Setup came out at +0.500 ns, more
  than 2% of the period better. The file is renewed from a ``--record`` run of the
  same layout before the release run.

Fix (commit 05c33a0): after ``repair_design`` the finish stage reads the timer's slew
violators at the slow corner and puts a ``buf_4`` beside the driver of each net that
still has a load pin over its limit, which is then legalized and routed with the
other changes.

Top with the slew fix (top-r8)
------------------------------

The finish stage of commit 05c33a0 ran on the route databases of ``signoff-4``, in a
folder of its own on eight threads. At the slice it buffered nothing, and its final
DEF and netlist are byte for byte those of ``signoff-4``. At the top it buffered the
one net (``FLW-0099``), and no pin was over a slew or capacitance limit in the
flow's final parasitics.

The recorded figures were renewed before the release run (commit 47572c4):
``signoff run --record`` on the slice of ``signoff-4``, whose final DEF the fix leaves
unchanged, and on the top of ``top-r8`` with ``--only`` every check that gives a
recorded figure (DRC, LVS and the simulations left out, each in a folder of its own),
wrote the two levels' rows of ``runs/signoff.csv``.

Release run (signoff-5)
-----------------------

``make signoff SIGNOFF_RECORD=--release`` ran on a clean clone of commit 47572c4 with an
empty ``build/`` and the locked files beside the clone, from 05:38 to 06:30 (52.0
minutes, 15 cores). Both levels' sign-off runs were release runs: every check,
``lock`` and ``record`` included, nothing pending. The slice's final DEF and netlist
are byte for byte those of ``signoff-4``, and the top buffered the same net as in
``top-r8``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``dse_slice``
     - ``dse_top``
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (31 passed)
   * - setup slack, slow
     - +2.908 ns
     - +0.500 ns (output budget of ``scan_out[2]``; between registers +0.797 ns;
       shift mode +6.516 ns)
   * - hold slack, fast
     - +0.099 ns
     - +0.071 ns (a line buffer's write data into its macro, both modes)
   * - worst slew at a pin, slow
     - 
     - 0.526 ns at ``A_DIN[30]`` of a target line buffer (limit 0.595 ns)
   * - ``clk_core`` port skew, slow
     - 0.074 ns
     - 0.191 ns in functional mode (at most 0.5), 0.727 ns in shift mode (at most 1.2)
   * - placed cells, cell area
     - 16,045; 298,790 um2
     - 21,552; 394,806 um2
   * - power on the workload
     - 24.09 mW
     - 140.07 mW, estimate
   * - static drop, worst rail
     - 0.089% (1.07 mV, VDD)
     - 0.175% (2.10 mV, VSS)
   * - clock trunk share on Metal4 and Metal5
     - ``clk_core`` 97.0%, worst path 91.0%
     - ``clk_core`` 98.6% (worst path 95.9%), ``clk_pix`` 90.3% (90.8%), ``hclk``
       97.9% (98.0%)
   * - SRAM clock ahead of its capture registers
     - 
     - every SRAM, by 0.092 to 0.719 ns at slow and 0.027 to 0.259 ns at fast
   * - register insertion of ``clk_core``, slow (skew)
     - 1.295 to 1.422 ns (0.126 ns)
     - 2.378 to 3.366 ns (0.987 ns)
   * - scan shift, every chain
     - pass, 3 chains
     - pass, 16 chains
   * - four-state check, RTL and netlists
     - pass
     - pass
   * - flat timing across the hierarchy
     - 
     - pass: functional setup +0.414 ns at slow, hold +0.026 ns at fast (top into a
       slice); chain hops at least +0.399 ns of hold at fast
   * - mutants (all, control)
     - 30 of 30, 16 of 20
     - 29 of 30, 20 of 20 (one set aside by rule)

The top's release run::

    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  routing      6 of 6 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS dse_top: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` exited 0. In the same clone afterwards, ``make slice-model-check``
passed (every slice pin within its tolerance, the largest difference 0.296 of 0.45 ns
at slow setup), ``make reserved-gds-dse_slice`` and ``make reserved-gds-dse_top``
found no Metal5 shape on a reserved track (629 and 6,462 merged Metal5 shapes; with
``--offset 0.84`` the top's check finds 2,583 pieces and fails), and ``make handoff``
wrote all 22 views.

The margins left are thin in three places: hold at the top's fast corner (+0.071 ns
in sign-off, +0.026 ns in flat timing), the least SRAM clock lead at fast (0.027 ns),
and the trunk share of the worst ``clk_pix`` path at the top (90.8%) and of the
slice (91.0%), which were 95.8% and 96.9% in ``signoff-3``, before the last route
with the trunks unfixed.

.. image:: signoff-5_dse_top_route.png

.. image:: signoff-5_dse_slice_route.png
