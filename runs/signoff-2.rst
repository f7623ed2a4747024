Port register taps and a slew limit at the top (top-r5, signoff-2)
===================================================================

The two misses of ``signoff-1``
-------------------------------

Both misses of the top in ``signoff-1`` were read on that run's database, with the
finish stage's own parasitics and with sign-off's.

- ``A_MEN`` of ``u_row_store.g_image[0].g_bank[0].g_half[1].u_sram.u_macro`` (0.598 ns
  against 0.595 ns at slow). The pin is driven by an ``o21ai_1`` beside the macro. Its
  input came from a ``nand3_1`` 358 um away, which drove 0.101 pF at a slew of
  1.384 ns; the library allows 2.5 ns. The ``o21ai_1`` passed that on as 0.449 ns at
  its output and 0.599 ns at the pin. The route stage's parasitics read the same
  0.599 ns, so the repair saw the pin over its limit and could not mend it there: no
  buffer on the 50 um net to the pin and no larger ``o21ai`` speeds up a slow input.
  Under a 1.0 ns limit, 42 pins of that database were over, the slowest at 1.76 ns.
- ``core_released`` (0.547 ns after ``clk_core``'s mean of 2.512 ns at slow). At the
  tree stage the placement estimate put it 0.16 ns after the mean (2.561 against
  2.397 ns, midway between early and late). Extracted, its branch through
  ``clkbuf_6_59__f_clk_core_regs`` (0.412 ns of cell delay) put it 0.55 ns after.

Fixes (commits 7c6d078 to 161bf0b):

- The top's constraints set a slew limit of 1.0 ns at every pin, so that every repair
  stage buffers such wires.
- The tree stage finds the registers on port paths by walking the database from each
  port through logic cells (``scan_en`` and ``scan_mode`` left out), groups them by
  leaf net, and gives each group that the estimate puts more than 0.05 ns after its
  clock's mean a buffer of its own, tapped up its branch until the group is within
  0.05 ns. The route stage reads the groups again on global routes and moves a tap
  one level up while its latest late arrival at slow is more than 0.30 ns after the
  mean. This takes the place of the chain-end rule, since the chain ends are port
  registers through ``scan_in`` and ``scan_out``.
- The timer's fan-in query (``get_fanin``) crashed the tree stage with a segmentation
  fault in ``findFaninPins`` once the SRAM taps were in; hence the walk over the
  database.
- Under the slew limit the timing-driven placement resized four fixed SRAM capture
  registers, and legalization failed on their padding (``DPL-0033``). Marking the
  fixed cells do-not-touch stopped the repair instead (``RSZ-3006``, no buffer before
  a do-not-touch load). The placement stage now hands fixed cells to the legalizer
  once global placement is done.

Top with the fixes (top-r5)
---------------------------

The top was built from its floorplan on the slice of ``slice-s5`` in a folder of its
own, with the flow files of commit af93bc2 (the slice's stage keys were brought up to
date by hand there, since the placement stage's change leaves the slice as it was).
The tree stage tapped six groups of ``clk_core``; none of ``clk_pix`` or ``hclk``::

    [INFO FLW-0071] 2 port registers of clk_core on clknet_leaf_256_clk_core_regs (first core_released$_DFF_PN0_): clock 2.578 ns, now 2.227 ns, against a mean of 2.326 ns, tap 4 levels up.
    [INFO FLW-0091] Found 301 port registers and gave 6 groups of them a clock buffer of their own.

At global routing every group was within 0.15 ns of the mean in late arrival, and no
untapped port register was more than 0.30 ns after it (``FLW-0095``). The route stage
left no routing violation; the finish stage buffered one pin over an antenna ratio and
ended with none.

``signoff run signoff/dse_top.toml --only slack,electrical,clocks`` with its own
output folder, on that build, with the two rows of ``signoff-1`` still in
``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``signoff-1``
     - ``top-r5``
   * - ``clk_core`` port skew, slow
     - 0.547 ns (``core_released``), fail
     - 0.164 ns (``fifo_free[5]``), pass
   * - worst slew at an SRAM pin, slow
     - 0.598 ns (``A_MEN``), fail
     - 0.567 ns (``A_ADDR[2]``, limit 0.595 ns), pass
   * - register skew of ``clk_core``, slow (``clock_skew_ns``)
     - 
     - 0.731 ns
   * - setup, slow
     - +0.460 ns
     - +0.027 ns (``scan_in[12]`` to the ``SCD`` pin of chain 12's first flop)
   * - hold, fast
     - +0.064 ns
     - +0.063 ns

Both checks then failed only on their pending rows ("nothing fails under the pending
row ...: remove the row"), and the rows were removed (commit 161bf0b).

The setup margin is thin. Chain 12 starts at an SRAM capture register in the census
region in the west, and its ``scan_in`` pin stands on the south edge east of the pass
state macros, 2.9 mm away; the path is 3.8 ns of input budget and 18 repair buffers.
The finish stage's own parasitics read it at -0.038 ns. Moving that pin west of the
pass state macros would shorten the wire to about a third; it has not been built.

make signoff (signoff-2)
------------------------

``make signoff`` ran on a clean clone of commit 161bf0b with an empty ``build/``, from
16:54 to 19:34 (159.5 minutes), on 15 cores shared for its last hour with a build of the top
in a folder of its own. The slice's final netlist and DEF are byte for byte those of
``slice-s5``, and the top's final DEF is byte for byte that of ``top-r5``. The locked
files were placed beside the clone once the slice's sign-off run had ended, so the
top's run compared them (``lock`` passed) and the slice's did not (``lock`` not
applicable).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``dse_slice``
     - ``dse_top``
   * - verdict
     - SIGNOFF PASS (27 passed; ``lock`` not applicable)
     - SIGNOFF PASS (30 passed)
   * - setup slack, slow
     - +2.908 ns
     - +0.027 ns (``scan_in[12]`` to chain 12's first flop; shift mode +6.576 ns)
   * - hold slack, fast
     - +0.099 ns
     - +0.063 ns (both modes)
   * - ``clk_core`` port skew, slow
     - 
     - 0.164 ns (at most 0.5)
   * - worst slew at a pin, slow
     - 
     - 0.567 ns at ``A_ADDR[2]`` of a pass state SRAM (limit 0.595 ns)
   * - placed cells, cell area
     - 16,045; 298,790 um2
     - 21,487; 393,440 um2
   * - power on the workload
     - 24.09 mW
     - 139.77 mW, estimate
   * - static drop, worst rail
     - 0.089%
     - 0.129% (1.55 mV, VSS)
   * - clock trunk share on Metal4 and Metal5
     - ``clk_core`` 98.3%, worst path 96.9%
     - ``clk_core`` 99.2% (worst path 97.4%), ``clk_pix`` 97.1% (97.6%), ``hclk``
       95.8% (95.1%)
   * - SRAM clock ahead of its capture registers
     - 
     - every SRAM, by 0.155 to 0.437 ns at slow and 0.066 to 0.194 ns at fast
   * - register insertion of ``clk_core``, slow (skew)
     - 1.298 to 1.415 ns (0.117 ns)
     - 2.358 to 3.122 ns (0.765 ns)
   * - scan shift, every chain
     - pass, 3 chains
     - pass, 16 chains
   * - four-state check, RTL and netlists
     - pass
     - pass
   * - flat timing across the hierarchy
     - 
     - **fail**: functional mode, slow corner, setup -0.026 ns on one endpoint (the
       ``scan_in[12]`` path); every other mode and corner meets, hold at least
       +0.051 ns (fast, both modes)

The top's sign-off run::

    PASS  clocks       22 of 22 items passed, 1655 s
    PASS  electrical   19 of 19 items passed, 1350 s
    PASS  slack        36 of 36 items passed, 1351 s
    PASS  drc          3 of 3 items passed, 4503 s
    figures: ... cell_area_um2=3.9344e+05 wire_length_um=2.1396e+06 power_mw=139.77 period_ns=8.474 setup_slack_ns=0.026666 hold_slack_ns=0.063223 ...
    SIGNOFF PASS dse_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels give SIGNOFF PASS, and the figures went to ``runs/signoff.csv``
(``--record``). ``make signoff`` itself ended with an error, because the project's
flat timing (``make flat-timing``) reads the ``scan_in[12]`` path 0.053 ns worse than
sign-off does::

    func slow: setup WNS -0.026 ns, TNS -0.026 ns, 1 of 31497 endpoints failing; hold WNS 0.192 ns, TNS 0.000 ns, 0 of 31497 endpoints failing, 0 drivers unannotated
    FAIL func slow: setup slack -0.026 ns
    FLAT TIMING FAIL

Flat timing reads the flow's own parasitics, and counts the port budgets from the
mean arrival over the top's and the slices' registers together, so its reference pin
differs from sign-off's. Both read the same path as the worst. The project's scripts
other than flat timing all passed: scan shift, the four-state check, the figures
scripts and the trunk share at both levels. The slice timing model check, which is
not part of ``make signoff``, was run afterwards in the same clone (``make
slice-model-check``) and passed: every slice pin within its tolerance, the largest
difference 0.310 of 0.45 ns (slow setup, ``u_slice2/scan_en`` in shift mode).

``signoff run signoff/dse_slice.toml --release`` on the slice's databases, with its
own output folder, gave SIGNOFF PASS (29 passed, ``lock`` and ``record`` included). The
top's release run was started and stopped after a few minutes, to leave the machine to
the runs above; it has no result. ``make handoff`` in the same clone wrote all 22 views
of both levels from these databases.

Scan input pin moved west (top-r6)
----------------------------------

The top was built again from its floorplan in a folder of its own, on the slice of
``slice-s5``, with ``scan_in[12]`` on the west edge at 1,280.58 um, beside the read
data registers of the reference line buffers where chain 12 starts. Its flow files
are those of commit 4162b87, whose top floorplan file differs from the built one only
by a comment that names this run. Chain 12 still starts at the same flop. Sign-off's timing checks on
that build (``signoff run signoff/dse_top.toml --only slack,electrical,clocks``, with
its own output folder) and flat timing:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``signoff-2``
     - ``top-r6``
   * - setup, slow, sign-off
     - +0.027 ns (``scan_in[12]``)
     - +0.128 ns (``advance`` to an arrival clock gate's ``GATE``)
   * - hold, fast, sign-off
     - +0.063 ns
     - +0.067 ns
   * - ``clk_core`` port skew, slow
     - 0.164 ns
     - 0.185 ns
   * - worst slew at a pin, slow
     - 0.567 ns (limit 0.595)
     - 0.571 ns (limit 0.595)
   * - flat timing, functional mode, slow, setup
     - -0.026 ns, FAIL
     - +0.019 ns, PASS (every mode and corner)

The whole sign-off run (DRC, LVS, antennas, IR, gate-level runs and the rest) has not
been run on ``top-r6``, and ``make signoff`` has not been run at the commit that moves
the pin. The route stage's parasitics read -0.077 ns at slow before the finish stage's
repair, on a path from ``advance`` through a chain of ``buf_1`` and ``buf_2`` repair
buffers into a row store capture multiplexer, launched 0.94 ns after its capture
clock: the top's setup margin is thin wherever the ``clk_core`` tree's 0.77 ns of
register skew works against a long control net.
