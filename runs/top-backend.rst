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

At commit 3790e3a, with the RTL change, the split scan enables, slew repair on the
extracted parasitics and antenna repair in rounds after it. The placement changed with
the RTL, and the new chain ends lay within 0.1 ns of their chains' estimated mean, so
the rule for late chain ends moved none; port skew passed. The flow's final report::

    final slow: setup WNS 0.231 ns, TNS 0.000 ns; hold WNS 0.167 ns, TNS 0.000 ns
    final fast: setup WNS 2.873 ns, TNS 0.000 ns; hold WNS 0.053 ns, TNS 0.000 ns

Routing took 32 minutes and finishing 16 on 8 threads, while other runs shared the
machine. The post-route repair changed 18 cells, broke padding once (legalized again
with every cell free) and needed three rounds of antenna repair. The whole sign-off run
(``signoff run signoff/dse_top.toml --record``) gave:

    SIGNOFF FAIL dse_top (not signed off): 26 passed; failed: slack, electrical, sdc; open: goals; not applicable: frozen, rebuilt, faults, record

The run took 74 minutes on 12 jobs, 70 of them in DRC, where the latch-up deck alone
ran for an hour. DRC passed with the slices and the SRAMs as black boxes (the slices
pass in their own run) and no density check. LVS passed on all 12 items, and the
``levels`` check found the slice's own run passing on the same GDS and RTL. The
figures went into ``runs/signoff.csv``, including this run's shift-mode setup slack of
-0.945 ns, which the constraints committed since then no longer give.

What passed includes equivalence, crossings in both modes, the bench on RTL and on
both netlists from random starts (24 of 24 gate-level runs), coverage, mutants, port
skew, grid, routing, power and IR drop (0.18%). What failed:

- electrical: four read data pins of the row-store SRAMs at up to 93 fF against their
  64 fF limit. The repair does not buffer nets that a macro drives, and the capture
  registers of ``u_row_store.g_image[0].g_bank[0].g_half[0]`` sit far from its pins.
  A buffer beside each read data pin, or the capture registers held next to the
  macro, would mend it, at the cost of another route.
- slack and sdc in shift mode: this run's constraints let the tester switch
  ``scan_en`` 2 ns after the core clock's edge, which the shift budget (at least
  10 ns) does not allow, and even so the paths into the pixel and AHB-Lite registers
  missed the one-period bound by 0.945 ns. The constraints now keep the 10 ns and a
  30 ns bound (commit f8c61e5), which breaks only the longest ``set_max_delay`` of the
  specification (8.474 ns). A rerun of sdc, slack, constrained, exceptions, crossings
  and clocks on this database with those constraints passed every item but that
  limit.

The project's own scripts on this build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - result
   * - ``make scanshift-dse_top``
     - SCANSHIFT PASS, all 16 chains, each flop checked in place
   * - ``make flat-timing``
     - functional mode passes at both corners (setup +0.231 ns slow, hold +0.015 ns
       fast); chain hops hold at least +0.459 ns fast; shift mode met with the committed constraints (setup +6.494 ns slow), after
       missing by 1.039 ns with this run's
   * - ``make figures-dse_top``
     - FIGURES FAIL at the fast corner only: ``u_merge.g_state_pair[0].g_word[1]`` is
       clocked 0.038 ns after one of its 21 capture registers; at the slow corner every
       SRAM leads its capture registers by 0.027 to 0.382 ns
   * - ``make trunk-dse_top``
     - ``clk_core`` 97.9%, ``hclk`` 97.9%, ``clk_pix`` 82.4% (below 90%)
   * - ``make handoff``
     - the GDS, LEF, three Liberty corners, netlist, three SPEF corners and both modes'
       SDC of each level in ``build/handoff/``

.. image:: dse_top_route.png
   :width: 800
