Top to GDS and its sign-off runs (top-r1, top-r2, top-s1)
=========================================================

The top went from placement to GDS with ``make backend-dse_top`` three times. Each run
was judged by ``signoff run signoff/dse_top.toml``, whole or with ``--only``, and what
it found went into the next. The slice came from its own back end (run ``slice-s2``).

top-r1
------

The first routed top, at commit eee3049. Timing in the flow's own final report::

    final slow: setup WNS 0.262 ns, TNS 0.000 ns; hold WNS 0.231 ns, TNS 0.000 ns
    final fast: setup WNS 2.922 ns, TNS 0.000 ns; hold WNS 0.040 ns, TNS 0.000 ns

Detailed routing ended with 0 violations and no antenna violation. A whole sign-off
run failed these checks (its DRC was stopped after 70 minutes, once the GDS was known
to be wrong):

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - check
     - what it found
     - what followed
   * - structure
     - 12 constant outputs and 29 unread inputs without an ``[[allow]]``
     - listed with reasons from the interface note
   * - crossings
     - 203 crossings without a ``[[crossing]]`` entry
     - entries as the specification lists the crossings
   * - lvs
     - the four pass state macros 219.65 um off in the GDS
     - the GDS step reads the macros' LEFs, which give a mirrored macro its outline
   * - electrical
     - root clock nets of 32 loads against the limit of 8; scan hops of 460 fF and
       2.98 ns slew against 300 fF and 2.51 ns
     - clock nets over the limit are split; the last repair before detailed routing
       keeps 20% margins and splits wires over 400 um
   * - slack
     - shift setup -12.4 ns from ``scan_en`` into the pixel and AHB-Lite registers
     - those flops get a scan enable of their own, bounded at one core period
   * - clocks
     - four chain ends in the merge region 0.64 ns after their clock's mean, against 0.5
     - see top-r2
   * - gatesim
     - 11 of 24 gate-level runs lost or gained a word from row 2
     - see below

The gate-level failure came from power-on state. The slot register of slice 0 sits
behind a clock gate that ``advance`` held closed during reset, and a simulation that
starts with reset already low gives its asynchronous reset no falling edge. Its random
power-on value survived reset, and its stray ``res_valid`` pulses drove the
sequencer's count of slots in flight below zero. The RTL model failed the same way in
4 of 60 random starts. ``advance`` now resets high (commit 14cbf2c), so every register
behind the gates sees clock edges under reset. With that change made by hand in the
flattened netlist, all 48 gate-level runs passed.

The scan shift simulation failed on chains 12 and 13 of this netlist. Its cell models
have no delays, and a flop behind more clock buffers than its neighbour took the
neighbour's new value. A run-time copy of the models with 0.1 ns on each flop output
removed the race, and all 16 chains passed.

top-r2
------

At commit 84f1455, with the fixes above except the RTL change. ``signoff run
--only`` on every check but DRC, the simulations and the mutants passed structure,
equivalence, crossings, constraints, slack in both modes, the grid and routing, and
failed three:

- electrical: one SRAM input at 0.620 ns of slew (limit 0.595 ns) and two SRAM
  outputs at 70 fF (limit 64 fF), all met at the global-route estimate;
- clocks: the chain ends of chains 12 and 13 in the merge region still 0.65 ns late;
- sdc: the shift mode's 30 ns bound on ``scan_en`` exceeds the longest
  ``set_max_delay`` of the specification (8.474 ns).

The scan enable tree reached the pixel and AHB-Lite flops 9 ns after the port. The
chain ends read 0.22 ns late on placement estimates and 0.70 ns late when extracted.

top-s1
------

See the table of runs for its figures.
