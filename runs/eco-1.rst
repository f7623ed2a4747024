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

The goals of ``signoff/dse_top_eco1.toml`` are twice these: cells added at most 126,
cells removed at most 66, nets rerouted at most 132.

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
     - route clean in five passes (60, 59, 2, 2, 0); stopped by a missing procedure
       before the fill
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
