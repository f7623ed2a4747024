The designed clk_core distribution, the trunk re-route and release 1.1 (clock-t1 to signoff-6)
===============================================================================================

Release 1.0 signed off with the tree builder's ``clk_core`` tree at the top: register
insertion 2.378 to 3.366 ns at slow (0.987 ns of skew, 0.431 ns at fast), a least SRAM
clock lead of 0.027 ns at fast, flat hold +0.026 ns, and worst trunk paths of 90.8%
(top ``clk_pix``) and 91.0% (slice) since the finish stage's last route. These runs
build the designed distribution of the specification (Top clock distribution) and the
trunk re-route, with the RTL, pins, outline and macro places of release 1.0.

Trunk re-route on the slice (slice-s6)
--------------------------------------

Cause. The finish stage's last route, with the trunk wires unfixed, repairs what it
finds by ripping up and rerouting the nets around each violation, clock nets among
them, and takes the guides as a cost only. On the slice it took the worst trunk path
from 96.9% (``6_route.odb``, trunks fixed) to 91.0%; 23 trunk nets fell under 95%,
six of them short gate outputs at 0%. The router has no layer range for one net.

Fix (commits 015cc05 and d6b998b). In a session of its own after that route
(``flow/stages/finish_trunks.tcl``), each trunk net under 95% is routed again alone
with the lower layers blocked outside its pin windows and every other net's wire held
fixed, and keeps the new wire only where the router blames it for nothing, its
antenna check passes and its share grew. A first try left the other nets routed but
not fixed: the obstructions over their wires gave 223,128 violations in the first
pass, and the run was stopped. With one pass at the route stage's window (2.0 by
1.0 um) 18 of the 23 nets kept new wires and the worst path rose to 98.0%; passes of
1.0 by 0.5 um and then 2.0 by 1.0 um gave 98.1%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``dse_slice``
     - release 1.0 (``signoff-5``)
     - ``slice-s6`` (ee0397e)
   * - worst trunk path, total share
     - 91.0%, 97.0%
     - 98.1%, 98.7%
   * - clock latency at the pin, view arcs, slow
     - 1.235 ns (max)
     - 1.078 to 1.227 ns
   * - clock latency at the pin, view arcs, fast
     - 0.537 ns (max)
     - 0.466 to 0.535 ns
   * - setup at slow, hold at fast (sign-off)
     - +2.908 ns, +0.099 ns
     - +2.908 ns, +0.099 ns
   * - power on the workload, of it the clock network
     - 24.09 mW, 7.08 mW (29.4%)
     - 24.08 mW, 7.08 mW (29.4%)
   * - wire length
     - 550,285 um
     - 550,312 um (+27 um)
   * - DRC, LVS, antennas
     - clean
     - clean

``slice-s6`` is ``make signoff-run-dse_slice`` (a ``--record`` run) and the slice's
scripts on the layout that the release run rebuilds: SIGNOFF PASS, 28 passed, and the
four-state checks, scan shift, figures and trunk share pass.

The distribution at the tree stage (clock-t1, clock-t2)
-------------------------------------------------------

Both on the placed top of the same netlist, judged with the figures script on
placement estimates (``SPEF=estimate``).

- ``clock-t1``: root, spine, branches and taps, with the tree builder's leaves below
  every tap and every clock gate, nothing balanced. Mean insertion 1.989 ns at slow,
  but 0.910 ns of skew: a tap with 5 registers had its leaves 0.25 ns below it and one
  with 546 had 0.65 ns, and the 683 registers behind the ten clock gates came 0.2 to
  0.4 ns after the rest. The tree builder had also moved two tap buffers up to 600 um
  towards their registers, and one pass state macro's capture registers straddled
  both branches, so its SRAM tap went up to the pin net.
- ``clock-t2`` (commit 7bf817e): the trunk's buffers legalized and fixed before the
  tree, the merge branch serving the whole span of the pass state macros, 49 pads of
  0.10 ns at the taps and a buffer for each clock gate fed from the branch net that
  puts its registers nearest the latest tap. Estimated skew 0.206 ns at slow and 0.155
  ns at fast, mean 1.838 ns at slow, slices' registers 1.816 to 1.840 ns.

The first top through routing (top-r9)
--------------------------------------

``make final-dse_top`` at 7bf817e and d08504d, then the top's sign-off run and scripts.
Three findings, each mended before ``top-r10``:

- The routed netlist did not compile (``'clock_broadcast_0_0' has already been
  declared``): each trunk net had its buffer's name, which Verilog forbids, and flat
  timing read 27 drivers without parasitics. Fix (d6b998b): the nets take ``_net``.
- ``clk_pix``'s worst trunk path was 94.3%, through ``clock_split_1313918``, whose
  re-route in the route stage's 4.0 um window stayed at 87.4%. With a 1.0 um window it
  reached 95.1% but kept a violation beside a Metal4 strap. Fix (d6b998b): passes of
  1.0, 2.0 and 4.0 um, which on that database gave 96.3%.
- Setup at slow came out +0.496 ns and hold at fast +0.068 ns, under release 1.0's
  +0.500 and +0.071 ns. The setup path is a logic path inside the census region
  (``pixel_sol`` to itself), the hold path a row store's ``A_DIN`` (hold time 0.29 ns).
  Fix (d6b998b, ee0397e): the post-route repair keeps 0.60 ns of setup and 0.10 ns of
  hold margin at the top.

The top with the fixes (top-r10)
--------------------------------

``make final-dse_top`` at ee0397e, then ``make signoff-run-dse_top`` and the top's
scripts. The flow's final report read setup +0.763 ns at slow and hold +0.097 ns at
fast. The sign-off run (not a release run) gave SIGNOFF FAIL:

- ``routing``: eight shorts and four spacing violations, all between tap nets and the
  nets of the pads beside them (for example ``clock_merge_3_0_net`` to
  ``clock_merge_3_0_net_pad_513954`` on Metal3 at (599.995, 337.260) um). They were
  laid by the trunk passes, which route against fixed wires; the router checks those
  only in part, as it did in release 1.0 (see A short under a fixed clock trunk).
- ``electrical``: ``A_ADDR[8]`` of a pass state macro at 0.703 ns against its 0.595 ns
  limit at slow, driven by a ``sg13g2_buf_1`` that the post-route repair had put there.
- ``drc`` and ``lvs`` could not run: the GDS had not been streamed, because
  ``signoff-run-dse_top`` does not build it (``make signoff`` does, through
  ``backend-dse_top``).

Every other check passed, with setup +0.825 ns at slow, hold +0.114 ns at fast, 140.50
mW on the workload (the top's clock network 16.35 mW, against 15.85 mW in release
1.0), 392,876 um2 of cells and 2,100,005 um of wire. Flat timing passed: functional
setup +0.635 ns at slow and hold +0.082 ns at fast. The figures and trunk scripts
passed (``clk_pix`` worst trunk path 94.5%).

Fix (commit 767854e): after the trunk passes, a last route over the whole block with
every wire unfixed, in a session of its own (``flow/stages/finish_fill.tcl``), and slew
repaired again after the post-route hold repair.

The flow at 767854e (slice-s7, top-r11)
---------------------------------------

Both levels rebuilt with the last route after the trunk passes. The slice's sign-off
run (``make signoff-run-dse_slice``, a ``--record`` run) gave SIGNOFF PASS, 28 passed,
and its scripts passed. That last route found 52 spacing violations of rerouted trunk
nets, 32 of them on Metal1 beside the supply rails, which the trunk passes' router had
not reported, and rerouted the nets to mend them: the slice's worst trunk path fell
back from 98.1% to 91.0%. So the trunk passes gain nothing once their wires are checked
in full; keeping their gain needs either a router that checks fixed wires in full or
a way to give back, net by net, the last route's wire to each trunk net that a full
check blames, which is not built.

The top's sign-off run (``make signoff-run-dse_top``, a ``--record`` run, with the GDS
streamed first) gave SIGNOFF PASS, 30 passed, with setup +0.673 ns at slow, hold
+0.107 ns at fast, 140.47 mW on the workload (the top's clock network 16.33 mW),
393,050 um2 of cells, 2,101,990 um of wire, a static drop of 0.095% and no DRC
violation; DRC took 26 minutes. Flat timing, scan shift, the figures and the trunk
script passed. ``runs/signoff.csv`` is renewed from these two ``--record`` runs, so
that a release run of this flow compares against them.

Trunks held as special wires (experiments sp2 to sp8, slice-s8)
----------------------------------------------------------------

Experiments on the slice's databases of ``slice-s7`` (commit f62c202), each a script
in a scratch folder, then the slice rebuilt as ``slice-s8``.

Cause. Other nets are routed against the trunks while the trunks are fixed wires, which
the router checks only in part; the last route then finds the violations and reroutes
trunk nets on any layer. The router checks the nets that it routes against special
wires in full. Findings, in order:

- With every trunk net's wire turned into special wires (shape by shape, from the
  wire's path shapes) during the main route, the router crashed after routing, in
  ``updateDbAccessPoints`` (sp2, signal 11), and stopped on a special net's guides
  (DRT-0218). With the guides and the pins' preferred access points cleared first it
  routed to 0 violations (sp4).
- A route with every wire unfixed, in a fresh session, then found 349 violations,
  nearly all Metal1 spacing between trunk nets and the rails or the cells beside their
  pins (sp4). The same check on the trunk pass's own wires, before any other net was
  routed, found 95 (check4): the trunk pass's session had reported none. Routed again
  alone with the same windows in a fresh session, the trunks were clean and kept a
  worst trunk path of 96.0% (sp6); routed again without the windows, 74.7% (sp5).
- Holding those checked trunks as special wires through the main route (0
  violations), a fresh check then found 282 violations between trunks and other nets
  (sp6), each on a trunk net with the tree builder's non-default rule (doubled
  spacing), which a special wire does not carry. With the rule taken off the 26 nets
  that had it, the check found 37 violations between other nets only, mended them
  and changed no trunk: worst trunk path 97.1% (sp7).
- With every other net held as special wires, a trunk pass of the finish stage ran
  through without a crash (sp8).
- The legalizer reads a special wire over a cell as a blocked site (DPL-0010), so the
  antenna rounds, which legalize diodes, cannot run while trunks are held: on the
  first ``slice-s8`` build the route stage stopped there, and leaving the Metal1
  shapes out of the special wires made it worse (553 cells against 15).

Fix. The tree is built with the default rule (``clock_tree_synthesis -apply_ndr
none``). After the trunk pass, a session of its own routes the trunks again alone with
the same windows as a check. The main route and the post-route repair's route hold the
trunks as special wires (``hold_as_special`` and ``release_special_wires`` in
``flow/lib/route.tcl``); the route stage's antenna rounds run in a session of their own
with the trunks fixed, and the post-route repair leaves its antennas to the last
route. The finish stage's trunk passes hold every other net as special wires. In
``slice-s8`` the trunk check found no violation (no net carries the rule now), the main
route and the post-route repair's route (6 changed cells) ended with 0 violations, the
last route with every wire unfixed found 12 and mended them in three iterations, the trunk
passes rerouted 20 and then 14 nets (11 and 6 kept their new wires), and the route
after them found none.

``slice-s8`` is ``make backend-dse_slice``, ``make signoff-run-dse_slice`` (a
``--record`` run) and ``make signoff-scripts-dse_slice``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``dse_slice``
     - ``slice-s7`` (767854e)
     - ``slice-s8``
   * - worst trunk path, total share
     - 91.0%, 97.8%
     - 98.6%, 98.8%
   * - clock latency at the pin, view arcs, slow
     - 1.078 to 1.227 ns
     - 1.071 to 1.254 ns
   * - clock latency at the pin, view arcs, fast
     - 0.466 to 0.535 ns
     - 0.460 to 0.546 ns
   * - setup at slow, hold at fast (sign-off)
     - +2.908 ns, +0.099 ns
     - +2.888 ns, +0.113 ns
   * - power on the workload, of it the clock network
     - 24.08 mW, 7.08 mW
     - 24.09 mW, 7.09 mW
   * - cells, wire length
     - 298,790 um2, 550,304 um
     - 298,855 um2, 551,138 um
   * - DRC, LVS, antennas, static drop
     - clean
     - clean; drop 0.090% (VDD)

The sign-off run gave SIGNOFF PASS, 28 passed.

Tree buffer sizes at the top (experiments cts1 to cts3, top-r12)
----------------------------------------------------------------

Cause. In ``top-r11`` the tree builder's leaves below the taps were 379
``sg13g2_buf_16`` and 302 ``sg13g2_buf_8``; by OpenSTA at the typical corner (default
activity, extracted) they drew 13.8 of the top's 16.8 mW of clock network power, the
pads at the taps 0.55 mW and the trunk 1.35 mW. The top had no buffer sizing; the slice
has had it since commit 276f7b8.

Experiments, each the tree stage on the placed top of ``top-r11``'s netlist, judged
with the figures script on placement estimates at slow and a power report at typical:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - tree stage
     - mean insertion, skew (ns)
     - clock network (mW)
     - buffers sized down
   * - as in ``top-r11``
     - 1.838, 0.206
     - 16.7
     - 
   * - cts1: sized as in the slice
     - 1.902, 0.185
     - 8.9
     - 658
   * - cts2: sized, no register more than 0.015 ns later than built
     - 1.822, 0.209
     - 12.2
     - 334
   * - cts3: as cts2, taps padded to the registers' mean, not the latest tap
     - 1.751, 0.658
     - 12.0
     - 352

cts3 lowered the mean, but the port registers, which must stay within 0.05 ns after
their clock's mean, were then tapped a level up their branches, down to 1.299 ns; it was
not taken further. cts2's rule went into the flow (commit 44ae602). On ``top-r12``'s
first tree the sizing left one ``sg13g2_buf_2`` above four leaves of the merge gate at
0.44 ns of slew and 31 registers 0.25 ns after the built tree's latest, although each
level's changes are checked as they are made; the top now checks every changed buffer
once more on the final sizes and gives each that breaks a bound its size back: 124 of
328 went back, and the registers stayed within 0.599 to 2.002 ns as built.

``top-r12`` is ``make backend-dse_top`` on ``slice-s8``'s views, ``make gds-dse_top``,
``make signoff-run-dse_top`` (a ``--record`` run), the figures, trunk and flat timing
scripts, and ``make clock-image-dse_top``. The trunks are held as in ``slice-s8``; the
main route ended with 3 violations after 64 iterations, about 25 minutes of its run
(the antenna session's report replaced its violation report, so which nets they were
is not on record), which the antenna session's route mended, and the post-route repair's route likewise left 3, which the last route
mended. That route found 2 violations and changed no trunk; the trunk passes rerouted
86, 71 and 55 nets (60, 27 and 2 kept), and the route after them found none. The
sign-off run gave SIGNOFF PASS, 30 passed: setup +0.698 ns at slow, hold +0.114 ns at
fast, 137.51 mW on the workload (clock network 13.41 mW), 385,164 um2 of cells,
2,081,630 um of wire, a static drop of 0.095% and no DRC violation (DRC 29 minutes).
The worst ``clk_core`` port register sat 0.134 ns from its clock's mean (at most 0.5).

.. image:: top-r12_dse_top_clock.png

.. image:: top-r12_dse_top_route.png

.. image:: slice-s8_dse_slice_route.png

Release run (signoff-6)
-----------------------

``make signoff SIGNOFF_RECORD=--release`` on a clean clone of commit eada690 with an
empty ``build/``, an empty ``HOME``, at 8 threads, from 01:08 to 03:02 (114 minutes;
the top's route stage took 40 minutes and its finish stage 29). While the top's back end
ran, the checkout was moved forward to commit 773f00b, which changes only
``runs/signoff.csv`` (the top's row from ``top-r12``), ``signoff/pending``, the
documents and pictures; every file that the build reads is the same in both commits,
and the build's stages are keyed by their inputs' content. The top's sign-off run read
773f00b's ``runs/signoff.csv``.

- ``dse_slice``: SIGNOFF PASS as a release run, 29 passed, the record check within
  its 2% of ``slice-s8``'s figures; four-state checks, scan shift, figures and trunk
  share pass (worst trunk path 98.6%).
- ``dse_top``: SIGNOFF PASS as a release run, 31 passed, the record check within its
  2%: setup +0.698 ns at slow, hold +0.114 ns at fast, 137.51 mW, 385,164 um2 of
  cells, 2,081,630 um of wire. Flat timing (functional setup +0.528 ns at slow, hold
  +0.077 ns at fast), scan shift through all 16 chains, figures and trunk share
  (``clk_core`` 99.2%, ``clk_pix`` 97.7%, ``hclk`` 98.1%) pass.
- The layouts equal those of ``slice-s8`` and ``top-r12``: the top's ``final.def``
  has the same checksum, and every figure of the figures script is the same.
- On that checkout, ``make slice-model-check`` passed (slow setup: 1,160 pin checks,
  model minus flat slack -0.038 to +0.289 ns against a tolerance of 0.45 ns; largest
  at ``u_slice0/chain_out_valid``), and ``make handoff`` wrote the hand-off views, its
  SDC referring the ``clk_core`` budgets to ``tgt_write_census[12]``, the register
  nearest the mean arrival.

The release 1.1 targets on ``top-r11`` with ``slice-s7`` and on ``top-r12`` with
``slice-s8`` (figures and trunk scripts, flat timing, sign-off runs; extracted
parasitics):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.0 (``signoff-5``)
     - ``top-r11``, ``slice-s7``
     - ``top-r12``, ``slice-s8``
     - release 1.1 target
   * - top ``clk_core`` register skew, slow / fast
     - 0.987 / 0.431 ns
     - 0.287 / 0.120 ns
     - 0.371 / 0.147 ns
     - at most 0.40 / 0.20 ns, met
   * - top ``clk_core`` mean register insertion, slow
     - 2.604 ns
     - 2.038 ns
     - 2.006 ns
     - at most 2.0 ns, missed by 0.006 ns
   * - every ``clk_core`` register, top and slices, slow
     - 2.378 to 3.366 ns
     - 1.764 to 2.214 ns (0.450 ns)
     - 1.731 to 2.227 ns (0.496 ns)
     - at most 0.50 ns, met
   * - least SRAM clock lead, fast / slow
     - 0.027 / 0.092 ns
     - 0.078 / 0.181 ns
     - 0.051 / 0.161 ns
     - at least 0.05 / 0.05 ns, met
   * - flat timing hold at fast, functional
     - +0.026 ns
     - +0.085 ns
     - +0.077 ns
     - at least +0.05 ns, met
   * - flat timing setup at slow, functional
     - +0.414 ns
     - +0.496 ns
     - +0.528 ns
     - 
   * - worst trunk path on Metal4/Metal5
     - slice 91.0%; top ``clk_core`` 95.9%, ``clk_pix`` 90.8%, ``hclk`` 98.0%
     - slice 91.0%; top ``clk_core`` 98.5%, ``clk_pix`` 93.4%, ``hclk`` 97.8%
     - slice 98.6%; top ``clk_core`` 99.2%, ``clk_pix`` 97.7%, ``hclk`` 98.1%
     - at least 95%, met
   * - top setup at slow, sign-off
     - +0.500 ns
     - +0.673 ns
     - +0.698 ns
     - not less, met
   * - top hold at fast, sign-off
     - +0.071 ns
     - +0.107 ns
     - +0.114 ns
     - 
   * - top power on the workload, typical
     - 140.07 mW (clock network 15.85 mW)
     - 140.47 mW (clock network 16.33 mW)
     - 137.51 mW (clock network 13.41 mW)
     - not more, met
   * - top cells, wire length
     - 394,806 um2, 2,142,970 um
     - 393,050 um2, 2,101,990 um
     - 385,164 um2, 2,081,630 um
     - 
   * - slice setup, hold, sign-off
     - +2.908 ns, +0.099 ns
     - +2.908 ns, +0.099 ns
     - +2.888 ns, +0.113 ns
     - 
   * - slice power, of it the clock network
     - 24.09 mW, 7.08 mW
     - 24.08 mW, 7.08 mW
     - 24.09 mW, 7.09 mW
     - 
   * - slice cells, wire length
     - 298,790 um2, 550,285 um
     - 298,790 um2, 550,304 um
     - 298,855 um2, 551,138 um
     - 

Against release 1.0, ``top-r12`` is better in every signed-off figure of the top. The
slice's figures moved with its new trunk routing: setup 0.020 ns less, 65 um2 more
cells (0.02%), 853 um more wire (0.15%) and 0.004 mW more power, each within the 2%
that sign-off's record check allows and none near a limit.

Release 1.1 is declared on commit 773f00b, whose release run is ``signoff-6``; release
1.0 stays commit 47572c4.

Pictures of ``top-r11`` (commit 767854e): the clock distribution alone (``make
clock-image-dse_top``: clock nets, with the tree's buffers highlighted, over the
macros), showing the spine between slices 1 and 2 and the two branches along the
merge and broadcast channels, and the routed top.

.. image:: top-r11_dse_top_clock.png

.. image:: top-r11_dse_top_route.png

On the same layouts ``make slice-model-check`` passed (largest difference at
``u_slice0/ctl_pass_start``, 0.073 ns in functional mode; the slice's Liberty against
flat timing), and ``make handoff`` wrote the hand-off views, its SDC referring the
``clk_core`` budgets to ``u_broadcast.launch_ref_census[10]``, the register nearest the
mean arrival.
