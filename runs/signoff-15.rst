Release 2.0.3: a diode at every SRAM input, and the GDS antenna check (ant-base, signoff-15, signoff-16)
========================================================================================================

Release 2.0.3 changes the top's back end alone. The RTL, the slice, the outline, the
pins, the floorplan and the clock plan are release 2.0.2's, so the slice came out as
release 2.0's and the top was laid out anew from its placement.

The fault
---------

The router's antenna check, and sign-off's, which runs the same check on the routed
wires, see of a macro only what its LEF states: for each SRAM input, the gate area
behind it and the macro's own metal on one or two layers. In the merged GDS the
macro's own wires count as drawn, and a top net whose route reaches an SRAM pin over
Metal3 before its driver joins it can pass both checks and still break the kit's
ratio there (run ant-base). The kit's own antenna deck passes such a gate once any
metal, a higher one too, joins a diode or driver to the net (the self-test's second
layout below); it was not run on the top.

The GDS antenna check
---------------------

``make antenna-gds-LEVEL`` (``scripts/antenna_gds/run.sh``) makes a strict form of the
kit's antenna deck at each run, with three edits by ``sed``: a diode or driver counts
at a layer only once the metal up to that layer joins it to the gate, and the
diode's higher limits (Ant.e, Ant.f) never apply. It runs the deck with KLayout on
the level's final GDS, every macro merged, at 8 threads, and ``report.py`` lists each
gate over a ratio with its cumulative ratio at the layer where it first fails. The
check fails if a gate is listed, and also if an edit does not take, the deck stops
or does not reach its last rule, or the report lacks a rule or holds a value it does
not parse.

``make antenna-gds-selftest``, part of ``make ci``, runs it on three layouts that
``scripts/antenna_gds/case.py`` draws: one gate of 0.2 um2 with 250 um of Metal3 and
no diode, the same with a diode that only Metal4 joins, and the same with a diode
joined on Metal1. The first two fail (ratio 252.2 and 252.6 on Metal3) and the third
passes; the kit's deck passes the second.

Run ant-base
------------

``make gds-dse_top`` at 3b94405 (release 2.0.2's flow) in a clone of its own with an
empty ``build/`` rebuilt both levels, and the check ran on the two GDS files at 4
threads:

::

    antenna-gds: dse_slice ..., strict deck, 4 threads, 243 s
    antenna-gds: 0 gates over a ratio of the kit's rules (0 markers, 31 rules read)

    antenna-gds: dse_top ..., strict deck, 4 threads, 888 s
    gate at (206.040, 1346.210): Ant.b_Metal3 232.7
    gate at (206.040, 1348.023): Ant.b_Metal3 232.7
    gate at (829.480, 1638.530): Ant.b_Metal3 205.4
    gate at (829.480, 1640.342): Ant.b_Metal3 205.4
    gate at (915.815, 219.108): Ant.b_Metal3 207.0
    gate at (915.815, 220.920): Ant.b_Metal3 207.0
    gate at (1477.525, 185.507): Ant.b_Metal3 216.0
    gate at (1477.525, 187.320): Ant.b_Metal3 216.0
    antenna-gds: 8 gates over a ratio of the kit's rules (40 markers, 31 rules read)

Each pair of gates lies inside one SRAM: ``u_census_ref.g_line_buffer[0]`` (232.7),
``u_merge.g_state_pair[0].g_word[1]`` (216.0), ``u_merge.g_state_pair[0].g_word[0]``
(207.0) and ``u_census_tgt.g_line_buffer[1]`` (205.4), each against 200 on Metal3.
The pins behind them were not traced. Every gate in the slices and every gate that
the top's own cells hold passed.

The change
----------

From 11d67a7 the route stage puts an ``sg13g2_antennanp`` beside every signal input
of each SRAM before global routing, clock and tied pins included (``add_sram_diodes``
in ``flow/dse_top/clock.tcl``): 3,120 diodes, which the legalizer put in the nearest
rows outside the 20 um halos. The diodes beside the slices' pins and the gates that
the slices drive, and each level's port diodes, are release 2.0.2's.

Run signoff-15
--------------

``make signoff SIGNOFF_RECORD=--record`` at 11d67a7 in the working clone, with an
empty HOME, took the slice's databases from ant-base and rebuilt the top from its
placement (about 50 minutes to its views, 8 threads a stage). It gave SIGNOFF PASS at
both levels, and every project script but the GDS antenna check passed. That check
stopped at the report's save, since KLayout takes a relative report path from the
layout's folder; c6206a3 passes absolute paths, and ``make antenna-gds-dse_top`` on
the same GDS then found no gate over a ratio, in 803 s at 8 threads. Commit 4a039b1
records the run's figures.

::

    SIGNOFF PASS dse_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    antenna-gds: dse_top in .../build/dse_top/final.gds, strict deck, 8 threads, 803 s
    antenna-gds: 0 gates over a ratio of the kit's rules (0 markers, 31 rules read)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off run, project scripts)
     - ``signoff-15``
     - release 2.0.2 (``signoff-14``)
   * - gates over an antenna ratio in the merged GDS, top / slice
     - 0 / 0
     - 8 / 0 (ant-base, the same flow rebuilt)
   * - top setup at slow, func / hold at fast (ns)
     - +0.588 (0.587514) / +0.116
     - +0.598 (0.59759) / +0.116
   * - slice setup / hold (ns)
     - +2.973 / +0.113
     - +2.973 / +0.113
   * - power on the workload, typical (mW)
     - top 135.79 (clock network 12.84), slice 23.731
     - top 135.71 (12.78), slice 23.731
   * - top placed cells, cell area
     - 26,580; 428,777 um2 (57.7%)
     - 23,426; 410,918 um2 (57.4%)
   * - static IR drop, top
     - 0.132%
     - 0.132%
   * - flat timing, func: setup at slow, hold at fast (ns)
     - +0.415, +0.094; chain-hop hold at least +0.432
     - +0.436, +0.094; +0.433
   * - ``hclk`` setup, AHB-Lite input / output margin (ns)
     - 4.672 / 5.219
     - 4.655 / 5.190
   * - ``clk_core`` mean register insertion, slow (ns)
     - 2.106
     - 2.081
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.595 / 0.269
     - 0.601 / 0.271
   * - every ``clk_core`` register, slow (ns)
     - 1.748 to 2.429 (0.681)
     - 1.746 to 2.404 (0.657)
   * - worst trunk path, ``clk_core`` / ``clk_pix`` / ``hclk``
     - 99.2% / 96.5% / 97.8%
     - 99.2% / 96.5% / 97.8%
   * - least SRAM clock lead, slow / fast (ns)
     - 0.157 / 0.049
     - 0.163 / 0.055
   * - main route violations, slice / top
     - 0 / 0
     - 0 / 0

Cells by kind at the top: logic 13,507, spares 1,264, ties 1,082 (391 of them the
spares'), clock tree 1,085, repair buffers 5,989, fill 169,329, antenna diodes 3,653
(release 2.0.2: 538). The global route had no overflow and 3% more wire (2,630 mm
against 2,548 mm in ant-base); the diodes' connections, about 20 um each from a pin to
the row below its halo, make most of it. The placement and the 91 spare groups are
release 2.0.2's, and the groups reach every logic cell within 125.4 um. Bench,
coverage (lines 100%, branches 99.7%), mutants (29 of 30 and 20 of 20 at the top) and
24 of 24 gate-level runs pass at each level. The worst setup path runs from the port
``scan_in[0]`` to ``u_slice0/scan_in[0]`` in the functional mode, as in release 2.0.2.

The least SRAM clock lead at fast, 0.049 ns at ``u_row_store.g_image[0].g_bank[1].g_half[0]``,
is under release 1.1's 0.05 ns. The diode on each SRAM clock pin, in the row below
the halo, adds its load to the SRAM's clock net after the route stage's tap check,
which moves a tap up only for a lead under 0.05 ns at fast on global routes; this
SRAM read 0.060 ns there. ``signoff/pending`` lists the lead, the setup, the skew, the
spread and the mean insertion with these figures.

.. image:: signoff-15_dse_top_route.png

.. image:: signoff-15_dse_top_spares.png

The slice's pictures are those of ``signoff-10``, whose layout this is.

Run signoff-16
--------------

From 48c30bf the route stage's fast margin for the SRAM clock taps was 0.095 ns,
release 1.1's 0.05 ns with the 0.042 ns step from global-route estimates to extracted
wires seen on an earlier top. ``make signoff SIGNOFF_RECORD=--record`` at 48c30bf
rebuilt the top from its placement. Three taps moved one level up, and the least
leads came out 0.250 ns at slow and 0.112 ns at fast, with top setup +0.579 ns, hold
+0.117 ns, flat timing +0.423 / +0.094 ns, ``clk_core`` skew 0.595 / 0.266 ns and the
GDS antenna check at 0 gates at both levels. Sign-off failed at the top on one
item:

::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_broadcast_3_5_net_pad_2_buffer13974/X 9 (at most 8)

The tap move connects the SRAM's clock buffer to the branch net above without a
look at that net's fanout, and one move made it nine. Commit 55b44c2 reverts the
margin, and the release is built as in signoff-15.

Release runs
------------

``make signoff SIGNOFF_RECORD=--release`` at 4a039b1 in the working clone, with an
empty HOME, took about 43 minutes and rebuilt no database:

::

    SIGNOFF PASS dse_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dse_top: 31 passed; not applicable: frozen, rebuilt, faults
    antenna-gds: dse_slice ..., strict deck, 8 threads, 139 s
    antenna-gds: 0 gates over a ratio of the kit's rules (0 markers, 31 rules read)
    antenna-gds: dse_top ..., strict deck, 8 threads, 617 s
    antenna-gds: 0 gates over a ratio of the kit's rules (0 markers, 31 rules read)

The ``record`` check passed at both levels (15 and 16 figures), and every project
script passed: the four-state checks, the scan shift of every chain, the figures of
both levels, flat timing, the reserved Metal5 tracks, the GDS antenna checks, ``make
ahb-margins`` and the hold bench of ``DROP_COUNT``. The trunk shares were not run
again, since their reports were current from ``signoff-15``, where they passed. No
run from a fresh clone was made for this release.

After the run
-------------

On the same databases, ``make slice-model-check`` kept every one of 1,160 pin checks
within its tolerance (model minus flat slack -0.024 to +0.355 ns at slow setup, of
0.45 ns, the largest at ``u_slice1/rst_core_n``; -0.071 to +0.068 ns at fast hold, of
0.10 ns), and ``make handoff`` wrote the views of both levels.
