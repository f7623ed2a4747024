ECO 1 on release 1.1's top: DROP_COUNT saturates and clears when read (eco-p1 to eco-e11)
=========================================================================================

The change of the specification's Engineering change ECO 1, made by
``flow/dse_top/eco.tcl`` on ``build/dse_top/final.odb``, the top that release 1.1
rebuilds. The RTL change is ``eco/rtl.patch``; the ECO keeps release 1.1's count cone,
which gives the count plus a drop, and puts the new gates between it and the 16 count
flops.

Estimate
--------

Written from the gate equations and a placement-only trial of the script (``eco-p1``,
``ECO_STOP=place``), before the first full run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cells
     - estimate
     - reasoning
   * - logic added
     - 30
     - 15 ``a21o``, bit 0's ``a21o``, ``xor2`` and ``mux2``, the 16-bit AND (four
       ``nand4``, one ``nor4``), the clear decode (one ``nand4``) with a buffer for each
       of three groups of count bits, and a hold gate (``and2``) for each group
   * - logic removed
     - 0
     - no cell of release 1.1 changes its function
   * - fill given way
     - 33
     - ``eco-p1``: one ``fill_8`` for most new cells, three for one
   * - fill added back
     - 33
     - about one fill cell for each gap that a new cell leaves
   * - nets created or reconnected
     - 66
     - 30 new outputs; 16 old D nets, 16 count outputs, ``read_phase`` and three
       ``phase_index`` outputs

The goals are twice these. Sign-off's frozen check counts logic cells alone, so
``signoff/dse_top_eco1.toml`` holds cells added to at most 60, cells removed to 0 and
nets rerouted to at most 132; the fill counts (at most 66 each) come from the ECO
script's report and are judged here.

Runs
----

Each run is ``BUILD=build/dse_top_eco1 START=build/dse_top openroad -threads 8
flow/dse_top/eco.tcl``, about seven minutes.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - change
     - result
   * - eco-e1
     - trunks held as special wires, as in the finish stage
     - route clean, the last passes at 60, 59, 2, 2 and 0 violations; stopped by a
       missing procedure before the fill
   * - eco-e2
     - the same, completed
     - 34 nets rerouted beyond the change, four ``hclk`` leaf nets among them;
       ``eco1_clear`` (``nand4_1``, the kit's only ``nand4``) drove three buffers up to
       300 um apart at 1.37 ns of slew against 1.0 ns (FLW-0136)
   * - eco-e3
     - a ``buf_4`` after the decode (31 cells); every other net held as special wires
     - 46 shorts and spacing faults on Metal2 left after 16 passes; stopped
   * - eco-e4
     - every clock net held as special wires
     - 1,018 violations in the first pass against signal nets that had been routed
       against the leaf nets as plain wires; stopped
   * - eco-e5
     - trunks special, the other 551 clock nets fixed
     - eight Metal2 shorts under fixed clock wires, stubborn; stopped
   * - eco-e6, e7
     - new cells kept from under clock wires on Metal1 and Metal2
     - clean in six passes, no clock net touched, 28 signal nets rerouted beyond the
       change; sign-off's netlist reader refused cells and nets of the same name
   * - eco-e8
     - nets renamed ``eco1_n_*``
     - ``eco1_full`` (``nor4_1``) drove three hold gates at 1.79 ns of slew. The
       earlier runs' check did not report it; their new nets shared names with cells,
       and why the check missed it was not looked into
   * - eco-e9
     - a ``buf_4`` after the ``nor4`` (32 cells)
     - clean; ``hclk`` setup 0.041 ns and AHB-Lite output margin 0.145 ns below
       release 1.1 (ECO timing script)
   * - eco-e10
     - a ``buf_1`` tap beside each of ``read_phase`` and ``phase_index[2:0]`` (36
       cells); signal nets with every pin more than 30 um from the change fixed
     - 14 nets rerouted beyond the change, all within 10 um of it; ``hclk`` setup
       -0.029 ns, output margin -0.088 ns
   * - eco-e11
     - new cells kept from under every wire on Metal1 and Metal2 and every via, and
       every other signal net fixed
     - clean in four passes (56, 21, 12, 0); no net rerouted beyond the 72 changed
       ones; ``hclk`` setup -0.024 ns, output margin -0.070 ns

Cause and fix
-------------

Three things decided the final script, each seen in a run above.

- Drive. The decode of the clear and the AND of the count drive groups of count bits
  up to 300 um apart, further than a ``nand4_1`` or ``nor4_1`` can drive within the
  1.0 ns slew limit, so each drives a ``buf_4`` beside it (eco-e2, eco-e8).
- Route. The router mends whatever it finds near its work, and a fresh session finds
  16 violations of its own rules in release 1.1's final database, which sign-off's DRC
  does not find (a router session on that database alone, stopped after its first
  pass). With the other nets free it rerouted up to 34 of them, four ``hclk`` leaf
  nets among them and some 2.3 mm away. The script now keeps its new cells from under
  every wire on Metal1 and Metal2 and every via, holds the trunks as special wires, and
  fixes every other net, so the router routes the 72 changed nets alone.
- Timing. ``read_phase`` and ``phase_index`` start the worst AHB-Lite read paths, so
  each feeds the decode through a ``buf_1`` beside its flop. The margins still fall a
  little (below), since the tapped nets carry one more input and the new wires add
  coupling to their neighbours.

``eco-e11`` in the log:

::

    [INFO FLW-0127] Added 36 cells and 36 nets, and reconnected 36 nets.
    [INFO FLW-0130] Placed 36 new cells; 43 fill cells gave way.
    [INFO FLW-0141] Held 251 trunk nets as special wires and fixed 551 other clock nets.
    [INFO FLW-0142] Fixed 20476 other signal nets while routing.
    [INFO FLW-0041] Detailed routing left 0 violations.
    [INFO FLW-0135] 0 nets beyond the changed ones have new wires: .
    [INFO FLW-0138] Worst setup slack through the new cells: 11.21 ns (MET).
    [INFO FLW-0138] Worst hold slack through the new cells: 0.33 ns (MET).

Each new cell stands within 32 um of its target, the mean of the places it connects;
``eco1_next_4`` is the furthest, at 31.9 um. The picture
``runs/eco-e11_dse_top_eco1_change.png`` shows the two groups of count flops, bits 11
to 15 near the south edge and bits 0 to 10 some 250 um north of them, with the decode
and the AND between.

Estimate against result
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - estimate
     - eco-e11
     - goal
   * - logic cells added, removed
     - 30, 0
     - 36, 0
     - 60, 0
   * - fill cells given way, added back
     - 33, 33
     - 43, 52
     - 66, 66
   * - nets created or reconnected
     - 66
     - 72 (36 and 36)
     - 
   * - nets rerouted beyond them
     - 
     - 0
     - 

The six logic cells over the estimate are the two ``buf_4`` drivers and the four taps.
The refill adds more fill cells than gave way, because a gap that a new cell leaves in
a ``fill_8`` takes up to three smaller ones.

Sign-off of the changed top (eco-s1)
------------------------------------

``make signoff-run-dse_top_eco1`` (a ``--record`` run) on the ``eco-e11`` layout at
commit a88604d: SIGNOFF PASS, 31 passed, with ``rebuilt``, ``faults`` and ``record``
not applicable. It wrote ``dse_top_eco1``'s row of ``runs/signoff.csv``. The frozen
check's figures: 36 cells added, none removed, resized or moved, 72 nets rerouted.
``equiv`` proves the changed top's netlist equal to the patched copy's synthesis, and
``rtl`` to the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``dse_top`` against ``dse_top_eco1``
     - release 1.1 (``signoff-6``)
     - ``eco-s1``
   * - setup at slow, hold at fast (sign-off, both modes)
     - +0.698 ns, +0.114 ns
     - +0.698 ns, +0.114 ns
   * - power on the workload, of it the clock network
     - 137.51 mW, 13.41 mW
     - 137.51 mW, 13.41 mW
   * - cell area, placed cells
     - 385,164 um2, 21,269
     - 385,578 um2, 21,305
   * - wire length, vias
     - 2,081,631 um, 159,000
     - 2,085,053 um, 159,363
   * - mean register arrival at slow: ``clk_core``, ``clk_pix``, ``hclk``
     - 1.889, 0.584, 0.573 ns
     - 1.889, 0.584, 0.577 ns
   * - bench, coverage (lines, branches), mutants (all, control)
     - pass; 100%, 98.8%; 96.7%, 100%
     - pass on the patched RTL and bench; 100%, 98.8%; 96.7%, 100%
   * - DRC, LVS, antennas, gate-level runs
     - clean, 24 of 24
     - clean, 24 of 24

The project's scripts on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - script
     - result
   * - ``make drop-hold``
     - PASS on the patched RTL and on the changed top's netlist: loaded to 65,531,
       then 11 real drops, seven of them past the hold, read 65,535 and then 0
   * - ``make bench-wrap``
     - PASS: 66 frames, 67,228 rows dropped unread, ``DROP_COUNT`` read 65,535
   * - ``make scanshift-dse_top_eco1``
     - PASS, all 16 chains with the slices' twelve
   * - ``make flat-timing-eco``
     - PASS; hold at fast +0.077 ns in both modes (release 1.1: +0.077 ns)
   * - ``make figures-dse_top_eco1``
     - PASS; 3,824 padded cells (3,818 and six new), none closer than one site to
       another cell; 1,090 reserved tracks, all obstructed
   * - ``make trunk-dse_top_eco1``
     - worst trunk paths ``clk_core`` 99.2%, ``clk_pix`` 97.7%, ``hclk`` 98.1%, as in
       release 1.1
   * - ``make reserved-gds-dse_top_eco1``
     - PASS, no Metal5 shape on a reserved track
   * - ``make xcheck-eco``, ``make xcheck-eco-netlist``
     - PASS on the patched RTL and on the changed top's netlist with the slices'
   * - ``make handoff-compare``
     - PASS: LEF and both SDC files equal; Liberty with the same arcs, ``hrdata``
       clock-to-output up to 0.107 ns longer at slow
   * - ``make eco-timing``
     - OPEN, below

The ECO timing script, on the flow's extraction, one corner a session:

::

    check  group             start    changed   change  bound
    setup  clk_core          0.645      0.645   +0.000  within 0.005 ns
    hold   clk_core          0.097      0.097   +0.000  within 0.005 ns
    setup  clk_pix          11.947     11.947   +0.000  within 0.005 ns
    hold   clk_pix           0.149      0.149   +0.000  within 0.005 ns
    setup  hclk              4.243      4.219   -0.024  no less  MISS, listed
    hold   hclk              0.117      0.117   +0.000  no less
    setup  ahb_inputs        4.243      4.219   -0.024  no less  MISS, listed
    hold   ahb_inputs        0.117      0.117   +0.000  no less
    setup  ahb_outputs       5.069      4.999   -0.070  no less  MISS, listed
    hold   ahb_outputs       0.198      0.199   +0.001  no less

``clk_core`` and ``clk_pix`` keep their slack exactly. ``hclk`` and the AHB-Lite
ports stay met with over 4 ns of setup margin, but the setup margins fall by 0.024 ns
on the inputs and 0.070 ns on the outputs, which misses the ECO's target of no
smaller margin than release 1.1's. ``signoff/pending`` lists it with the three
attempts (eco-e9 to eco-e11).

The ECO's own checks were each seen to fail on a bad input: the ECO timing script
with release 1.1's routed-stage database as the change (``clk_core`` setup 0.115 ns
apart) and with its pending row renamed; the view comparison with the LEF pin of
``hrdata[3]`` moved by 0.48 um; the hold bench on release 1.1's RTL and netlist and on
the patched RTL without the hold (reads 6); ``make bench-wrap``'s run on release 1.1's
RTL (reads 4,775).

Not checked or left open
------------------------

- The twelve sign-off bench runs do not reach the hold at 65,535, and a mutant that
  removes the hold survives them; only ``make drop-hold`` and ``make bench-wrap``
  catch it (``signoff/pending``, ``eco1_hold_bench``). No mutant that sign-off drew
  fell in the changed lines.
- The 16 violations that a fresh router session finds in release 1.1's final
  database were not identified; sign-off's DRC passes on both layouts.
- Why the slew check of eco-e2 to eco-e7 missed the ``nor4`` driver was not looked
  into.

Release 1.2 (signoff-7)
-----------------------

``make signoff SIGNOFF_RECORD=--release`` on a clean clone with an empty ``build/`` and
an empty ``HOME``, 8 back-end threads, 110 min (07:07 to 08:58). The clone started at
commit a88604d. Once the slice's sign-off run had passed, its checkout was moved
forward to 548e4f9, which adds ``dse_top_eco1``'s row of ``runs/signoff.csv`` from
``eco-s1``, the changed top's goals held to the logic estimate, the documents and the
pictures; no file that the build reads differs. The two top sign-off runs read
548e4f9's files.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - level
     - verdict (release run)
     - figures
   * - ``dse_slice``
     - SIGNOFF PASS, 29 passed
     - setup +2.888 ns, hold +0.113 ns, 24.09 mW, as release 1.1
   * - ``dse_top``
     - SIGNOFF PASS, 31 passed
     - release 1.1's layout: ``final.def`` MD5 3621da0b99f71627dc171ca735232805, as in
       ``signoff-6``; setup +0.698 ns, hold +0.114 ns, 137.51 mW
   * - ``dse_top_eco1``
     - SIGNOFF PASS, 32 passed
     - setup +0.698 ns, hold +0.114 ns, 137.51 mW; 36 cells added, none removed,
       resized or moved, 72 nets rerouted; ``final.def`` MD5
       78508a2442c7253cfa10bcf91ce88938, as in ``eco-s1``

Every project script passed in the run: the four-state checks on the RTL and
netlists of release 1.1 and on the patched RTL and the changed top's netlist, scan
shift at the slice and the changed top, flat timing (hold +0.077 ns at fast, setup
+0.528 ns at slow), the figures and trunk scripts of both, the reserved-track GDS
query and the hold bench on the changed top. The ECO timing script gave OPEN, with
the three listed misses of the table above and the same figures.

On the same clone afterwards, ``make slice-model-check`` passed (largest difference
0.289 of 0.45 ns, ``chain_out_valid`` at slow), and ``make handoff`` and ``make
handoff-compare`` wrote the 22 views and passed, at commit ac6cdca: release 1.2's
commit lacks the hand-off rules, which an edit of the hold bench's rule had cut from
``flow/eco.mk`` at 3fff142, and ac6cdca restores them without a change to any stage or
key.

Release 1.2 is declared on commit 548e4f9, whose release run is ``signoff-7``; release
1.1 stays 773f00b and release 1.0 47572c4.
