Top at 26 disparities (top-s2)
==============================

The top was built at commit d319990 (``make backend-dse_top``) on the slice of run
``slice-s3``, with the SRAM read data capture registers fixed beside their macros
before global placement, and signed off whole at the same commit::

    SIGNOFF FAIL dse_top (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults

Equivalence, crossings, bench, gate-level runs (24 of 24), coverage, mutants, grid,
power, IR, LVS, DRC (clean with the slices and SRAMs as black boxes, 79 minutes),
levels and the goals (row cycles and die area) passed.

SRAM read data
--------------

In ``top-s1`` four row-store read data pins drove up to 93 fF against their 64 fF
limit, and the placer had pulled the two-port read data registers up to 1.2 mm from
their macros. The place stage now finds each SRAM's capture registers by query (flops
whose D input a read data pin drives, through at most two logic cells and any
buffers) and fixes them, with the enable logic between, in the two rows beside the
macro's pin edge::

    [INFO FLW-0083] u_merge.g_state_pair\[0\].g_word\[0\].u_sram.u_macro: 31 registers and 33 cells fixed in 2 rows on the north side, group centres up to 30.9 um from their pins.

.. list-table::
   :header-rows: 1

   * - figure
     - top-s1 (24)
     - top-s2 (26)
   * - worst read data setup path, placement
     - -0.115 ns (register 1,221 um from its pin)
     - +0.761 ns (29 um)
   * - read data pin load, worst
     - 93.5 fF, 5 pins over 64 fF
     - no pin over its limit (``electrical`` capacitance passes)
   * - setup slack, functional, slow
     - +0.254 ns
     - +0.458 ns
   * - hold slack, fast
     - +0.072 ns
     - +0.068 ns

The first route of this build stopped on DPL-0033, because antenna diodes were
legalized into the padding of the fixed scan flops. The route stage now releases
fixed cells before the antenna repair and legalizes after it.

Shift mode
----------

This build was signed off with ``scan_en`` given the shift budget against each of the
three clocks by ``-add_delay``. ``slack`` failed in shift mode::

    fail setup/shift/slow_1p08V_125C: -9.2096 ns (at least 0), scan_en to u_sequencer.in_width[4]$_DFFE_PN0P_/SCE; 49 of 10296 endpoints miss
    fail hold/shift/slow_1p08V_125C: -1.0261 ns (at least 0), scan_en to u_post.divide_sof$_DFFE_PP_/SCE; 27 of 10283 endpoints miss

The pixel and AHB-Lite copies of the budget reached core flops, whose clock arrives
2 ns later than theirs (the hold misses), and the crossing bounds of 8.474 ns, which
end on synchronizer and snapshot flops (the setup misses). Commit 11234fd generates
``clk_pix`` and ``hclk`` from the ``clk_core`` port in shift mode, as the tester
drives all three from one clock, and ends the crossing bounds at the synchronizers' D
pins. On the same database ``--only sdc,slack,constrained,exceptions,crossings,clocks``
then passed::

    PASS  slack        36 of 36 items passed, 234 s
    figures: setup_slack_ns=0.45785 hold_slack_ns=0.068043

Flat timing with the slices' netlists and parasitics passes with these constraints
too (both modes, slow and fast, chain hops at least +0.340 ns of hold at fast).

Electrical
----------

One SRAM data pin was over its slew limit at slow::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_census_ref.g_line_buffer[0].u_sram.u_macro/A_DIN[25] 0.6356 ns (at most 0.5952)

The post-route repair had inserted a ``sg13g2_buf_1`` halfway along the 320 um net,
which was enough on its estimate but not once extracted again. The post-route repair
now keeps the block's 20% slew and capacitance margins (commit 11234fd). This is not
yet tested on a build.

Project scripts
---------------

On this build:

- scan shift passes through all 16 chains;
- the four-state check passes on both synthesized netlists;
- the slice model check passes (run with the shift constraints of this build);
- the figures script fails on one SRAM at slow:
  ``u_merge.g_state_pair[0].g_word[0]`` is clocked 0.025 ns after one of its 31
  capture registers. The route-stage check of the SRAM clock order on global routes
  came after this build;
- clock trunk share on Metal4 and Metal5: ``clk_core`` 97.8%, ``clk_pix`` 82.4% and
  ``hclk`` 77.3%, against 90%.

Register insertion at slow is 2.35 to 3.28 ns on ``clk_core`` (0.93 ns of skew), and
0.6 ns on ``clk_pix`` and ``hclk``. Power on the workload is 148.5 mW, of which the
slices count 26.27 mW each from their own run, and the static drop is 0.141%
(1.69 mV). ``record`` compares with ``top-s1`` at 24.

The next build (top-r3)
-----------------------

The top was built again from placement at commit 11234fd, with the route-stage check
of the SRAM clock order. The check moved no tap; on global routes every one of the
16 SRAMs led its capture registers by at least 0.154 ns at slow and 0.066 ns at fast. The post-route repair
with the route stage's options (20% slew and capacitance margins and wires split at
400 um) inserted 367 buffers in 353 nets, and an antenna diode of the following round
stood inside a scan flop's padding::

    [INFO RSZ-0037] Found 341 long wires.
    [INFO RSZ-0038] Inserted 367 buffers in 353 nets.
    [ERROR DPL-0033] detailed placement checks failed.

At commit 2962dd7 (the same flow with the post-route repair keeping the margins but
splitting no wire, and the antenna diodes legalized for padding) the repair changed
18 cells, but one antenna violation stayed through the three rounds of diodes, and
the stage stopped::

    net13511, wire13515/A: Metal2 cumulative area ratio 467.23 against 200
    [ERROR FLW-0050] The routed block breaks antenna rules.

The net was already over the ratio in the route stage's database. This build has no
GDS and no sign-off run. The antenna repair at global routing keeps no margin on the
ratio, which is where the next build starts.
