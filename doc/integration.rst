Integration notes
=================

These notes are for the chip team that places ``dse_top`` in the depth processor.
``dse_top`` is a hard block holding four ``dse_slice`` partitions in a row and 16 SRAM
macros. What is seen at its ports and registers is specified in the interface note
("Saskatoon-DSE interface"), and its structure in the specification
("Saskatoon-DSE specification").

Release 2.0.3 lays the top out again with an antenna diode beside every SRAM input
(section Release 2.0.3). Release 2.0.2 mends one more defect of the configuration
capture and lays the top out again (section Release 2.0.2). Release 2.0.1 mends five defects of release 2.0 and lays
the top out again (section Release 2.0.1). Release 2.0 rebuilds both levels and gives its figures in the section
Release 2.0 below. Release 1.2 is release 1.1's top with one engineering change, ECO 1, and the
same slices (see Release 1.2 below). The figures of the later sections come from run
``signoff-5`` (release 1.0): ``make signoff`` at commit 47572c4 from an empty ``build/``, which built both
levels with 26 disparities a slice, ran the release sign-off run of each (``signoff
run --release``) and the project's scripts, and from the scripts run afterwards on the
same databases (``make slice-model-check``, ``make reserved-gds-dse_slice``, ``make
reserved-gds-dse_top``, ``make handoff``), except where a table or paragraph names a
later run. Each table names the report that a figure comes from. ``signoff`` is the
sign-off run of a level, and the other sources are the project's scripts.

Release 2.0.3
-------------

Release 2.0.3 changes the top's layout alone and keeps the RTL, the slice, the
outline, the pins, the floorplan, the clock plan and the constraints of release 2.0.2
(run ``signoff-15``, the run records, Release 2.0.3). Every signal input of the 16
SRAMs has an ``sg13g2_antennanp`` beside it, 3,120 in all, and the SRAMs' clock taps
are moved with release 2.0.2's margins, 0.10 ns at slow and 0.05 ns at fast. The
top's LEF keeps its outline and 174 pins; its GDS, Liberty views, netlist, SPEF and
hand-off SDC (``make handoff``) are new, and the slice's views are release 2.0's.
Nothing at the ports or registers changes.

The merged GDS of each level passes the GDS antenna check (``make antenna-gds-dse_top``,
``make antenna-gds-dse_slice``), which reads the macros' own wires that sign-off's
antenna check does not see. Each signal input port of the top has a diode of its own
beside the first cell that it reaches, inside the block. Whether a chip wire into a
port stays within the ratio depends on the metal on which that diode joins the port
net, which the block's own route decides: the same check, run on the chip's merged
GDS, shows it.

What a chip integrated with release 2.0.2 must take again:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0.3 (``signoff-15``)
     - release 2.0.2 (``signoff-14``)
   * - top setup at slow / hold at fast (sign-off)
     - +0.588 / +0.116 ns
     - +0.598 / +0.116 ns
   * - flat timing, func: setup at slow / hold at fast
     - +0.415 / +0.094 ns
     - +0.436 / +0.094 ns
   * - ``hclk`` setup; AHB-Lite input and output margins (``make ahb-margins``)
     - 4.672 ns; 4.672 ns and 5.219 ns
     - 4.655 ns; 4.655 ns and 5.190 ns
   * - power on the workload, typical, top
     - 135.79 mW
     - 135.71 mW
   * - mean clock arrival at slow / fast, ``clk_core`` at the top
     - 1.986 / 0.881 ns
     - 1.962 / 0.867 ns
   * - the same, ``clk_pix``
     - 0.583 / 0.247 ns
     - 0.580 / 0.245 ns
   * - the same, ``hclk``
     - 0.680 / 0.275 ns
     - 0.677 / 0.274 ns
   * - least SRAM clock lead, slow / fast
     - 0.157 / 0.049 ns
     - 0.163 / 0.055 ns

The port budgets count from these means, so a chip timed to release 2.0.2's arrivals
times its ports again with the hand-off SDC of this release. The least SRAM clock lead
at fast is 0.001 ns under release 1.1's 0.05 ns (``signoff/pending``); sign-off's
timing, which times the SRAMs' clock and data pins as they are, passes.

Release 2.0.2
-------------

Release 2.0.2 changes the top's RTL and layout and keeps the slice, the outline, the
pins, the floorplan, the clock plan and the constraints of release 2.0 (run
``signoff-14``, the run records, Release 2.0.2). The slice's views are release 2.0's.
The top's LEF keeps its outline and 174 pins, and its Liberty views, netlist, SPEF and
hand-off SDC (``make handoff``) are new.

For chip software and the chip's pixel source, the interface note now states that a
frame taken within 48 core cycles after the end of the previous capture takes the
reset values of every register if the core has seen ``hresetn`` since that capture, and
so is ignored; before, it read the registers again, and with a frame of a few pairs
ahead of it the two reads could cost it a pair of line 0 (Configuration of a frame).
A write that follows such an ``hresetn`` reaches the next frame taken 48 core cycles or
more after the end of a capture. Nothing else at the ports or registers changes.

What a chip integrated with release 2.0.1 must take again:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0.2 (``signoff-14``)
     - release 2.0.1 (``signoff-12``)
   * - top setup at slow / hold at fast (sign-off)
     - +0.598 / +0.116 ns
     - +0.648 / +0.110 ns
   * - flat timing, func: setup at slow / hold at fast
     - +0.436 / +0.094 ns
     - +0.487 / +0.074 ns
   * - ``hclk`` setup; AHB-Lite input and output margins (``make ahb-margins``)
     - 4.655 ns; 4.655 ns and 5.190 ns
     - 4.454 ns; 4.454 ns and 5.167 ns
   * - power on the workload, typical, top
     - 135.71 mW
     - 135.05 mW
   * - mean clock arrival at slow / fast, ``clk_core`` at the top
     - 1.962 / 0.867 ns
     - 2.083 / 0.952 ns
   * - the same, ``clk_pix``
     - 0.580 / 0.245 ns
     - 0.590 / 0.249 ns
   * - the same, ``hclk``
     - 0.677 / 0.274 ns
     - 0.653 / 0.265 ns
   * - least SRAM clock lead, slow / fast
     - 0.163 / 0.055 ns
     - 0.163 / 0.063 ns

The port budgets count from these means, so a chip timed to release 2.0.1's arrivals
times its ports again with the hand-off SDC of this release. The spare groups keep
their plan, on the new placement at the top: one ECO block and 20 clusters in each
slice, three ECO blocks and 88 clusters at the top (83 in release 2.0.1; the count
follows the global placement, specification, Spare cells).

Release 2.0.1
-------------

Release 2.0.1 changes the top's RTL and layout and keeps the slice, the outline, the
pins, the floorplan, the clock plan and the constraints of release 2.0 (run
``signoff-12``, the run records, Release 2.0.1). The slice's views are release 2.0's.
The top's LEF keeps its outline and 174 pins, and its Liberty views, netlist, SPEF and
hand-off SDC (``make handoff``) are new.

For chip software and the chip's pixel source, the interface note now states:

- a long ``disp_ready`` stall costs at most the rows whose turn or census bank it
  meets, since the row time ``E`` counts only the cycles in which the pipeline
  advances (Row time and dropped rows);
- a line shorter than ``WIDTH`` leaves the other rows of its frame and the next frame
  whole (Pixel input);
- two ``pix_sof`` close together give at most the border rows of the first frame and
  then the second frame whole; a frame taken within 48 core cycles after the previous
  capture keeps that capture's values (Configuration of a frame);
- each reset alone acts in the other domains only through synchronizers, so
  ``rst_core_n`` alone changes neither ``ROW_DROPPED`` nor ``DROP_COUNT`` (Drop count,
  Resets);
- the ``hresetn`` window of a capture, counted from the core's take of ``pix_sof``,
  and when a frame's lines count as taken.

What a chip integrated with release 2.0 must take again:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0.1 (``signoff-12``)
     - release 2.0 (``signoff-10``)
   * - top setup at slow / hold at fast (sign-off)
     - +0.648 / +0.110 ns
     - +0.634 / +0.107 ns
   * - flat timing, func: setup at slow / hold at fast
     - +0.487 / +0.074 ns
     - +0.471 / +0.094 ns
   * - ``hclk`` setup; AHB-Lite output margin (``make ahb-margins``)
     - 4.454 ns; 5.167 ns
     - 4.438 ns; 5.122 ns
   * - power on the workload, typical, top
     - 135.05 mW
     - 137.23 mW
   * - mean clock arrival at slow / fast, ``clk_core`` at the top
     - 2.083 / 0.952 ns
     - 2.037 / 0.930 ns
   * - the same, ``clk_pix``
     - 0.590 / 0.249 ns
     - 0.637 / 0.258 ns
   * - the same, ``hclk``
     - 0.653 / 0.265 ns
     - 0.587 / 0.245 ns
   * - least SRAM clock lead, slow / fast
     - 0.163 / 0.063 ns
     - 0.164 / 0.069 ns

The port budgets count from these means, so a chip timed to release 2.0's arrivals
times its ports again with the hand-off SDC of this release. The spare groups keep
their plan (one ECO block and 20 clusters in each slice, three ECO blocks and 83
clusters at the top), on the new placement at the top.

Release 2.0
-----------

Release 2.0 rebuilds both levels with ECO 1 in the RTL and spare cells, and keeps the
outline, the pins, the floorplan, the clock plan and the constraints of release 1.1.
For chip software ``DROP_COUNT`` behaves as in release 1.2. Both levels' views are
rebuilt (run ``signoff-10``, the run records, Release 2.0): the slice's LEF keeps its
680.40 um square and 156 pins, the top's its 3,659.04 x 1,829.52 um and 174 pins, and
the Liberty views, netlists, SPEF and the hand-off SDC (``make handoff``) are new.

What a chip integrated with release 1.2 must take again, from the release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (``signoff-10``)
     - release 1.2 (``signoff-7``)
   * - slice setup at slow / hold at fast (sign-off)
     - +2.973 / +0.113 ns
     - +2.888 / +0.113 ns
   * - top setup at slow / hold at fast (sign-off)
     - +0.634 / +0.107 ns
     - +0.698 / +0.114 ns
   * - flat timing, func: setup at slow / hold at fast
     - +0.471 / +0.094 ns
     - hold +0.077 ns
   * - ``hclk`` setup; AHB-Lite output margin (``make ahb-margins``)
     - 4.438 ns; 5.122 ns
     - 4.219 ns; 4.999 ns
   * - power on the workload, typical
     - slice 23.731 mW, top 137.23 mW
     - slice 24.09 mW, top 137.51 mW

Port budgets count from the mean clock arrival that the sign-off runs compute for
each domain. These means move, so a chip timed to release 1.2's arrivals times its
ports again with the hand-off SDC of this release:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - domain, slow / fast (ns)
     - release 2.0 (``signoff-10``)
     - release 1.2 (``signoff-7``)
   * - ``clk_core`` at the top
     - 2.037 / 0.930
     - 1.889 / 0.836
   * - ``clk_pix``
     - 0.637 / 0.258
     - 0.584 / 0.243
   * - ``hclk``
     - 0.587 / 0.245
     - 0.577 / 0.243

The ``clk_core`` mean at the top comes 0.15 ns later at slow and 0.09 ns later at fast:
``disp_ready``'s capture comes later by as much, which the chip gains in setup and
loses in hold, and the ``disp_*`` outputs and the core clock's ``scan_out`` pins change
later, which it gains in hold and loses in setup. The top's ``clk_core`` registers spread further (skew
0.618 ns at slow against 0.371 ns), inside the top; the block's ports see the means
above. The least SRAM clock lead is 0.164 ns at slow and 0.069 ns at fast.

The spares let a later change be made in the metal and via layers alone. Each group
(specification, Spare cells) holds gates, flip-flops behind a clock gate of its own,
and tie cells, named ``spare_<group>_<cell>``: one ECO block and 20 clusters in each
slice, three ECO blocks and 83 clusters at the top. A change reconnects a spare's
inputs from its tie to the logic, routes its open output, whose Metal2 track was kept
free, and, for a flip-flop, ties its group's clock gate enable to the enable of the
pipeline that it joins or high. No cell moves and no clock net is rerouted. The top's
views then change only where the change's nets run.

Release 1.2
-----------

Release 1.2 changes one register for chip software. For integration, only the timing
of the AHB-Lite read data moves, within its budget; the outline, pins, clocks and
constraints stay as in release 1.1.

``DROP_COUNT`` (0x01C) now holds at 65,535 instead of wrapping, and an accepted read
clears it at the end of the read's data phase, with a drop in that cycle leaving it at
1 (interface note, Drop count). Software that reads the count at intervals gets the
rows dropped since its last read, and needs no write to clear it. Software written for
release 1.1, which took the difference of two reads, must use each read as it is.

What stays, with the comparison that shows it (``make handoff-compare`` on the layouts
of ``signoff-7``, the release 1.2 run):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view or figure
     - release 1.2 against release 1.1
   * - LEF abstract
     - equal: size, all 174 pins and the obstructions
   * - constraints (``make handoff`` SDC, both modes)
     - equal
   * - Liberty views, three corners
     - the same cells, pins and arcs. Numbers move only on the AHB-Lite read data:
       the ``hrdata`` clock-to-output arcs are up to 0.107 ns longer at slow, 0.061 ns
       at typical and 0.034 ns at fast, and the cell area grows by 1.25 um2
   * - clock insertion (figures script, extracted)
     - ``clk_core`` and ``clk_pix`` equal at both corners. ``hclk`` to its registers
       0.602 / 0.618 / 0.647 ns at slow (min / mean / max, 0.601 / 0.615 / 0.640 in
       release 1.1) and 0.254 / 0.262 / 0.273 ns at fast (0.253 / 0.261 / 0.271)
   * - port budgets
     - unchanged; the AHB-Lite ports keep positive margins (hclk setup at slow 4.219 ns
       against 4.243 ns in release 1.1, output margin 4.999 ns against 5.069 ns, ECO
       timing script), which signoff/pending lists as a miss of the ECO's own target
       of no smaller margins

Block outline
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - level
     - die (um)
     - core (um)
     - source
   * - ``dse_top``
     - 3,659.04 x 1,829.52
     - 3.84, 3.78 to 3,655.20, 1,825.74
     - ``signoff-5``, figures and database
   * - ``dse_slice``
     - 680.40 x 680.40
     - 3.84, 3.78 to 676.32, 676.62
     - ``signoff-5``, figures and signoff

The slices stand in R0 at y = 423.36 um, with their origins at x = 423.84, 1,124.64,
1,825.44 and 2,526.24 um (``u_slice0`` to ``u_slice3``), which leaves a 20.40 um
channel between neighbours. The top routes signals on Metal2 to TopMetal1 and the
slices on Metal2 to Metal5. Nothing in the block uses TopMetal2.

Pins
----

Every signal pin is a 0.20 x 0.80 um rectangle at the die edge, on Metal3 on the west
and east edges and on Metal2 on the south edge. The north edge has no pins. Within a
group the pins follow the names in dictionary order, bit 0 first, from south to north
on the side edges and from west to east on the south edge. Positions are pin centres
taken from the routed database of ``signoff-5``.

.. list-table::
   :header-rows: 1
   :widths: 10 42 10 12 26

   * - edge
     - ports, in order
     - layer
     - step (um)
     - position (um)
   * - west
     - ``clk_pix``, ``pix_ref[7:0]``, ``pix_sof``, ``pix_sol``, ``pix_tgt[7:0]``,
       ``pix_valid``, ``rst_pix_n`` (21 pins)
     - Metal3
     - 1.68
     - y = 746.76 to 780.36
   * - west
     - ``scan_in[12]``
     - Metal3
     -
     - y = 1,280.58
   * - east
     - ``disp_data[15:0]``, ``disp_eol``, ``disp_ready``, ``disp_sof``,
       ``disp_valid`` (20 pins)
     - Metal3
     - 1.68
     - y = 746.76 to 778.68
   * - south
     - ``haddr[11:0]``, ``hburst[2:0]``, ``hclk``, ``hprot[3:0]``, ``hrdata[31:0]``,
       ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``, ``hsize[2:0]``,
       ``htrans[1:0]``, ``hwdata[31:0]``, ``hwrite`` (95 pins)
     - Metal2
     - 1.92
     - x = 24.00 to 204.48
   * - south
     - ``clk_core``, ``rst_core_n``
     - Metal2
     - 1.92
     - x = 1,814.88 and 1,816.80
   * - south
     - ``scan_en``, ``scan_in[15:13]``, ``scan_in[11:0]``, ``scan_mode``,
       ``scan_out[15:0]`` (33 pins)
     - Metal2
     - 1.92
     - x = 3,266.40 to 3,327.84

The AHB-Lite pins lie west of the pass state macros, the core clock and reset in the
gap between the second and third of them, and the scan pins east of them. The one
exception is ``scan_in[12]``, which stands on the west edge beside the first flop of
chain 12, in the census region. On the south edge its 2.9 mm wire took the top's
worst setup path. The supply
pins are described under Supply.

The slice pins, which the top wires, sit as follows in slice coordinates:

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 10 24

   * - edge
     - ports
     - layer
     - step (um)
     - position (um)
   * - west
     - ``chain_in_census[23:0]``, ``chain_in_valid``
     - Metal3
     - 0.84
     - y = 330.12 to 350.28
   * - east
     - ``chain_out_census[23:0]``, ``chain_out_valid``, at the same heights bit for bit
     - Metal3
     - 0.84
     - y = 330.12 to 350.28
   * - north
     - ``ctl_advance``, ``ctl_pass_start``, ``ctl_slot``, ``ctl_valid_taps[4:0]``,
       ``ref_census[23:0]``, ``ref_valid``
     - Metal2
     - 1.92
     - x = 309.60 to 371.04
   * - south
     - ``res_*`` (62 pins)
     - Metal2
     - 1.92
     - x = 215.52 to 332.64
   * - south
     - ``clk_core``
     - Metal2
     -
     - x = 340.32
   * - south
     - ``rst_core_n``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - Metal2
     - 1.92
     - x = 348.00 to 361.44

Metal5 reservation
------------------

Every fourth horizontal Metal5 track is kept empty across the whole block, slices
included, for the chip's sensor-to-frame-buffer bus. The block's Metal5 tracks run at
a 0.42 um pitch with the first at y = 0.42 um, so the reserved tracks lie at y = 1.68k
um from the die origin, a pitch of 1.68 um. Each reserved y carries a routing
obstruction 0.20 um high (one wire width) across the full die width.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - level
     - reserved y (k)
     - obstructions
     - reserved y on a Metal5 track
   * - ``dse_top``
     - 0 to 1,089
     - 1,090
     - 1,088 (y = 1.68 to 1,827.84 um)
   * - ``dse_slice``
     - 0 to 405
     - 406
     - 404 (y = 1.68 to 678.72 um)

The first and last reserved y of each level lie on the die's bottom and top edges,
where the obstruction is cut to half its height. The slice origins sit at y = 423.36
um (252 reserved pitches), so the slices' reserved tracks continue the top's.

The block must be placed with its origin on a multiple of 1.68 um in y, so that its
reserved tracks fall on the chip's bus tracks. The die height is 1,089
reserved pitches, so a mirror about the x axis keeps the tracks aligned as well, but
it would move the south pins north.

The abstract LEF is written with every occupied layer obstructed over the whole
outline, Metal5 included. It does not show the reserved tracks as free, so the chip's
router must be given them explicitly (for example by cutting the Metal5 obstruction
along each reserved y). The Metal5 supply straps lie centred between reserved tracks
and cross none of them.

Supply
------

The top's supply pins are vertical TopMetal1 straps, 4.0 um wide. They come in VDD
and VSS pairs at an 87.60 um pitch, an eighth of the 700.80 um slice pitch, with VSS
9.84 um (three TopMetal1 tracks) east of VDD. One pair stands in the middle of every
channel between slices. The straps join the Metal5 straps of the top and of the slices
through TopVia1. All positions below are strap centres taken from the routed database
of ``signoff-5``.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - straps
     - x (um)
     - y (um)
   * - 41 VDD straps
     - 58.32 + 87.60n, n = 0 to 40
     - 3.56 to 1,825.96
   * - 41 VSS straps
     - 68.16 + 87.60n, n = 0 to 40
     - 3.56 to 1,825.96
   * - one VDD strap without a VSS partner at the east edge
     - 3,649.92
     - 3.56 to 1,825.96
   * - short VSS and VDD straps in the gaps between single-port SRAMs
     - VSS 434.60, 893.80, 1,353.00 and VDD 444.44, 903.64
     - about 1,299 to 1,534 and 1,608 to 1,826
   * - short straps in the gaps between pass state SRAMs
     - VSS 1,087.32 and VDD 2,543.64
     - 3.56 to about 258

The grid generator adds the short straps where a gap between macros holds no regular
strap of that net. They are supply pins like the others.

A slice's supply pins are its horizontal Metal5 straps, 0.98 um wide across the full
slice width, with VDD at y = 10.92 + 38.64n um and VSS at y = 12.60 + 38.64n um (n = 0
to 17) in slice coordinates.

Feed points
~~~~~~~~~~~

The chip's TopMetal2 straps must cross the TopMetal1 pairs and drop TopVia2 on every
strap of the same net. The sign-off IR runs assume horizontal TopMetal2 straps at a
100.8 um pitch, VDD centred at y = 28.98 + 100.8k um and VSS at y = 79.38 + 100.8k um
(k = 0 to 17), which is a quarter and three quarters of a pitch above the core's
bottom edge. This feeds the top at 767 VDD and 752 VSS points. A slice is fed where
the top's TopMetal1 straps cross its Metal5 supply pins, at 198 VDD and 216 VSS points.
``make power-sources`` writes both sets of points from the top's floorplan into the
sign-off configuration. Straps at other heights, or a coarser pitch, have not been
analysed.

IR drop
~~~~~~~

The specification (Power grid) allows 3% static drop on each rail, shared out as 1.5%
(18 mV at 1.20 V) in the slice and 1.5% at the top, because the drops of the two
levels add.
The chip's grid must hold the block's TopMetal1 pins within the chip's budget on
top of these.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - VDD drop
     - VSS drop
     - feed points (VDD, VSS)
     - source
   * - ``dse_slice``
     - 1.07 mV (0.089%)
     - 0.97 mV (0.081%)
     - 198, 216
     - ``signoff-5`` signoff
   * - ``dse_top``
     - 1.68 mV (0.140%), estimate
     - 2.10 mV (0.175%), estimate
     - 767, 752
     - ``signoff-5`` signoff

Both are static drops with ideal supplies at the feed points. The top's figures are
estimates, because the slices and SRAMs enter that analysis as abstracts, so the drop
inside them is not part of it. Even when the two levels' worst drops are simply
added, they come to 2.75 mV on VDD and 3.07 mV on VSS, about 0.26% of the supply.

Clocks
------

The three clock pins are asynchronous to each other, and the block synchronizes every
crossing, so no clock needs a phase relation to another. Port budgets count from the
mean clock arrival at the registers of the port's domain, so the chip must account for
the insertion delays below. Release 1.0's figures are those of ``signoff-5`` (commit
47572c4), the figures reports of ``make figures-dse_top`` and ``make
figures-dse_slice`` on the extracted parasitics of each corner. Main now builds the
designed ``clk_core`` distribution of the specification (Top clock distribution); its
figures below are those of run ``top-r12`` with ``slice-s8`` at commit 44ae602, the
layout of release 1.1's run ``signoff-6``. A slice's insertion is the arrival at its
clock pin plus the clock latency of its Liberty view (1.235 ns slow and 0.537 ns fast
in release 1.0; 1.254 and 0.546 ns in ``slice-s8``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - clock pin and sinks
     - sinks
     - slow, min / mean / max (ns): release 1.0; ``top-r12``
     - fast, min / mean / max (ns): release 1.0; ``top-r12``
   * - ``clk_core`` to the top's registers
     - 2,856
     - 2.378 / 2.604 / 3.366; 1.856 / 2.006 / 2.227
     - 0.995 / 1.099 / 1.426; 0.830 / 0.892 / 0.977
   * - ``clk_core`` to the SRAM clock pins
     - 20
     - 2.198 / 2.442 / 2.700; 0.819 / 1.419 / 1.945
     - 0.907 / 1.016 / 1.088; 0.359 / 0.637 / 0.883
   * - ``clk_core`` to the slices' clock pins
     - 4
     - ; 0.634 / 0.646 / 0.659
     - ; 0.286 / 0.294 / 0.303
   * - ``clk_core`` to the slices' registers (pin and view latency)
     - 4 slices
     - 2.713 / 2.812 / 3.048; 1.888 / 1.900 / 1.913
     - 1.176 / 1.222 / 1.335; 0.832 / 0.840 / 0.849
   * - ``clk_pix`` to its registers
     - 162
     - 0.607 / 0.612 / 0.622; 0.619 / 0.627 / 0.635
     - 0.256 / 0.262 / 0.272; 0.257 / 0.263 / 0.269
   * - ``hclk`` to its registers
     - 109
     - 0.597 / 0.611 / 0.636; 0.601 / 0.615 / 0.640
     - 0.243 / 0.264 / 0.277; 0.253 / 0.261 / 0.271
   * - slice ``clk_core`` pin to the slice's registers
     - 2,698
     - 1.295 / 1.372 / 1.422; 1.342 / 1.415 / 1.467
     - 0.547 / 0.577 / 0.600; 0.565 / 0.593 / 0.617

Port budgets count from the mean clock arrival that the sign-off runs compute for
each domain:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - domain, slow / fast (ns)
     - release 1.0 (``signoff-5``)
     - release 1.1 (``signoff-6``)
     - release 1.2 (``signoff-7``)
   * - ``clk_core`` at the top
     - 2.457 / 1.033
     - 1.889 / 0.836
     - 1.889 / 0.836
   * - ``clk_pix``
     - 0.570 / 0.242
     - 0.584 / 0.243
     - 0.584 / 0.243
   * - ``hclk``
     - 0.569 / 0.244
     - 0.573 / 0.242
     - 0.577 / 0.243
   * - ``clk_core`` at the slice's clock pin
     - 1.288 / 0.540
     - 1.329 / 0.555
     - 1.329 / 0.555

What changed from release 1.0 with the designed distribution of release 1.1:

- The ``clk_core`` mean register arrival at the top falls by about 0.60 ns at slow
  (2.604 to 2.006 ns, figures script) and 0.21 ns at fast (1.099 to 0.892 ns). A chip
  timed to release 1.0's figures must time ``disp_ready`` again: its capture comes
  about 0.60 ns earlier at slow, which the chip loses from its setup. The ``disp_*``
  outputs and the core clock's ``scan_out`` pins change about 0.21 ns earlier at fast,
  which the chip loses from its hold.
- ``clk_pix`` and ``hclk`` keep their trees; their arrivals move by less than 0.02 ns.
- The slice's clock latency in its Liberty view rises from 1.235 to 1.254 ns at slow
  and from 0.537 to 0.546 ns at fast, since its trunks now carry the default routing
  rule and are routed first; a chip that times the slices from their views reads the
  new ones.
- The hand-off SDC (``make handoff``) writes the budgets from the mean arrivals of the
  layout it is made from, so the SDC of a release carries its own figures.

Every SRAM clock pin is clocked ahead of the registers that capture its read data. In
``signoff-5`` the leads were 0.092 to 0.719 ns at slow and 0.027 to 0.259 ns at fast;
in ``top-r12`` the least are 0.161 ns at slow and 0.051 ns at fast. The
largest leads belong to the pass state macros, whose capture registers span two
taps of the merge branch, so their buffers are fed high on it.

Port budgets
------------

The top's constraints give these budgets. An input figure is the latest arrival at
the pin after the clock edge and an output figure the time that the chip needs after
the pin, setup included. Both count from the mean clock arrival at the registers of
the port's domain. Every minimum is 0 ns. Inputs are driven by a ``sg13g2_buf_4`` and
outputs carry 10 fF, with 5% derates early and late and a clock uncertainty of 0.25 ns
for setup and 0.05 ns for hold.

.. list-table::
   :header-rows: 1
   :widths: 36 18 23 23

   * - ports
     - clock
     - functional (ns)
     - shift (ns)
   * - ``pix_*``
     - ``clk_pix``
     - input 11.0
     - input 10.0
   * - ``disp_ready``
     - ``clk_core``
     - input 3.8
     - input 10.0
   * - ``disp_valid``, ``disp_data``, ``disp_sof``, ``disp_eol``
     - ``clk_core``
     - output 3.8
     - output 10.0
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hwdata``, ``hready``
     - ``hclk``
     - input 8.3
     - input 10.0
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - output 8.3
     - output 10.0
   * - ``rst_pix_n``, ``rst_core_n``, ``hresetn``
     - own domain
     - input 2.0
     - held released
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``clk_core``
     - input and output 3.8
     - input and output 10.0
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``clk_pix``
     - input and output 3.8
     - input and output 10.0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - input and output 3.8
     - input and output 10.0
   * - ``scan_en``
     - ``clk_core``
     - held at 0
     - input 10.0
   * - ``scan_mode``
     - 
     - held at 0
     - held at 1

The functional mode runs ``clk_core`` at 8.474 ns, ``clk_pix`` at 26.936 ns and
``hclk`` at 16.666 ns. The shift mode runs all three at 40 ns from the tester's one
shift clock, so its constraints generate ``clk_pix`` and ``hclk`` from the ``clk_core``
port, and ``scan_en`` has one budget against ``clk_core``. A reset's path into another
domain ends on a synchronizer and is bounded by one core period.

In ``signoff-5`` the top's sign-off timing meets both modes at all three corners
(setup +0.500 ns at slow in functional mode and +6.516 ns in shift mode, hold
+0.071 ns at fast in both), and its ``clocks`` check passes, with the port registers
of ``clk_core`` within 0.191 ns of the mean at slow in functional mode. The worst
setup path is the output budget of ``scan_out[2]`` from ``u_slice0``, and the worst
path between registers has +0.797 ns (``disp_ready`` to the output FIFO's read
pointer). The worst hold path runs from a line buffer's write data register into its
macro's ``A_DIN[5]``. Flat timing (``make flat-timing``) meets every mode and corner:
functional setup +0.414 ns at slow and hold +0.026 ns at fast, on a path from the top
into a slice. ``scan_in[12]``, which stood on the south edge in ``signoff-2`` and took
the worst setup path there, now stands on the west edge beside the first flop of its
chain.

Slice pin timing
~~~~~~~~~~~~~~~~

The slice is closed against port budgets of its own, which are derived in the
specification (Slice port budgets) and count from the mean clock arrival at the
slice's registers. The top then times each slice through its Liberty view.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slice ports
     - functional (ns, max / min)
     - shift (ns, max / min)
   * - ``ref_*``, ``ctl_*`` in
     - 1.2 / 0
     - 1.2 / 0
   * - ``chain_in_*`` in
     - 1.2 / -0.09
     - 1.2 / -0.09
   * - ``chain_out_*`` out
     - 1.0 / 0
     - 1.0 / 0
   * - ``res_*`` out
     - 2.5 / 0
     - 2.5 / 0
   * - ``rst_core_n`` in
     - 1.5 / 0
     - 1.5 / 0
   * - ``scan_in*`` in, ``scan_en`` in
     - 1.2 / 0, ``scan_en`` held at 0
     - 10.0 / 0
   * - ``scan_out*`` out
     - 2.5 / 0
     - 10.0 / 0

How far the top's slack at a slice pin can be trusted is given at the end of these
notes (Slice timing model).

Resets
------

Each reset is active low, asserted asynchronously and may be asserted alone. While a
domain is in reset its port accepts nothing. What a reset of one domain alone does is
specified in the interface note (Resets) and the plan for it in the specification
(Levels, clocks, resets and modes). In short:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - reset
     - alone, it
     - the chip must
   * - ``rst_pix_n``
     - drops the frame being taken and clears the pixel FIFO from both sides, and the
       output finishes its current row
     - assert and release it at any time, since its release is synchronized inside
   * - ``rst_core_n``
     - drops all frame and row state and clears the output buffer, holds
       ``disp_valid`` low and discards arriving pixels, and leaves the ``hclk``
       registers (``DROP_COUNT`` included) as they were
     - assert and release it at any time, since its release is synchronized inside
   * - ``hresetn``
     - returns the registers to their reset values while a frame in progress finishes
       with the configuration it captured, and answers with ``hreadyout`` high and
       ``hrdata`` zero
     - release it in step with ``hclk``, as AMBA requires, because the slave uses it
       directly and times its recovery and removal against ``hclk``

After ``rst_pix_n`` or ``rst_core_n``, pixels are taken again from the first
``pix_sof`` on the third ``clk_pix`` edge or later after both are released. A transfer
in the first ``hclk`` cycle after ``hresetn`` is released is accepted. In shift mode the
tester holds all three resets released, and ``scan_mode`` holds the reset
synchronizers' outputs released.

Throughput
----------

With the slices built at 26 disparities, a full-width row takes 4,616 core cycles.
The pixel source must therefore give each line at least 1,453 pixel clocks, or rows
are dropped as the interface note describes (and counted in ``DROP_COUNT``). The
receiver on the disparity port must keep ``disp_ready`` high often enough for the
line period chosen. The interface note gives the least rate.

Programming
-----------

After ``hresetn``, software writes ``WIDTH``, ``HEIGHT``, ``DISP_MAX`` and
``UNIQUENESS`` and then sets ``CTRL.ENABLE``. Values take effect at the next frame
start. ``STATUS.ROW_DROPPED`` and ``DROP_COUNT`` report rows lost to a slow receiver
or a short line period.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` must be tied or driven to 0. In shift
mode the tester drives all three clock pins at 25 MHz from one clock, with ``scan_en``
and ``scan_mode`` high. The block carries 16 chains, each of one clock domain, so no
chain needs a lockup latch. The lengths come from the chain listings of both runs.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 14 16

   * - chain
     - registers
     - clock
     - flops
     - ports
   * - 3k + 0
     - ``u_slice<k>`` chain 0, k = 0 to 3
     - ``clk_core``
     - 899
     - ``scan_in``, ``scan_out`` [3k]
   * - 3k + 1
     - ``u_slice<k>`` chain 1
     - ``clk_core``
     - 899
     - [3k + 1]
   * - 3k + 2
     - ``u_slice<k>`` chain 2
     - ``clk_core``
     - 900
     - [3k + 2]
   * - 12, 13
     - the top's core registers
     - ``clk_core``
     - 1,428 each
     - [12], [13]
   * - 14
     - the pixel-side registers
     - ``clk_pix``
     - 162
     - [14]
   * - 15
     - the AHB-Lite registers
     - ``hclk``
     - 109
     - [15]

The block holds 13,919 scan flops (2,698 in each slice and 3,127 in the top), and the
longest chain sets a load of 1,428 shift cycles. The scan shift simulation of the
routed netlists passed with no mismatch and no unknown bit, through all 16 chains of
the top with the slice's netlist in its slices (``make scanshift-dse_top``) and
through the three chains of the slice alone (``make scanshift-dse_slice``), both in
``signoff-5``.

Power
-----

Power is the sign-off figure on the bench's sustained workload (547,951 ns, every
clock at its functional period) at the typical corner (1.20 V, 25 C). The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - total
     - parts
   * - ``dse_slice`` (``signoff-5``)
     - 24.09 mW
     - internal 18.91 mW, switching 5.17 mW, leakage 0.004 mW. By group, clock
       network 7.08 mW, sequential 14.82 mW, combinational 2.18 mW.
   * - ``dse_top`` (``signoff-5``)
     - 140.07 mW, estimate
     - macros 107.19 mW, which are the four slices at 24.09 mW each and the 16 SRAMs
       at 10.85 mW. The top's standard cells take 32.88 mW (clock network 15.85 mW,
       sequential 14.49 mW, combinational 2.54 mW).

The top's total is an estimate. Each slice is counted with the figure of its own run
rather than its activity in the top's run, and the SRAMs are counted from the kit's
Liberty models rather than from their layouts.

Rule compliance
---------------

The three manufacturability rules are measured on the routed databases. Padding and
the Metal5 obstructions come from the floorplan check in the figures reports, and
the trunk share from ``make trunk-dse_slice`` and ``make trunk-dse_top``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - rule
     - ``dse_slice`` (``signoff-5``)
     - ``dse_top`` (``signoff-5``)
   * - padding
     - 2,942 padded cells (2,698 scan flops and 244 of four or more inputs), none
       without a free site each side, least gap 1.00 site. Met.
     - 3,818 padded cells (3,127 scan flops and 691 of four or more inputs), none
       without a free site each side, least gap 1.00 site. Met.
   * - Metal5 reservation
     - 406 reserved y, all obstructed, 404 on Metal5 tracks, no shape on a reserved
       track. Met.
     - 1,090 reserved y, all obstructed, 1,088 on Metal5 tracks, no shape on a
       reserved track. Met.
   * - clock trunks on Metal4 and Metal5, at least 90%
     - ``clk_core`` 97.0% of 20,580.7 um, every one of 376 trunk paths at least
       91.0%. Met.
     - ``clk_core`` 98.6% of 94,551.4 um, every one of 482 paths at least 95.9%.
       ``clk_pix`` 90.3% of 1,305.9 um, every one of 32 paths at least 90.8%.
       ``hclk`` 97.9% of 958.7 um, every one of 16 paths at least 98.0%. Met.

A trunk path runs from the clock pin to a last buffer ahead of the gates and flops,
and the rule holds each path to 90%. The top's figures cover the top's nets, and each
slice's trunks are counted at the slice. The route stage routes the trunk nets first
and alone, on Metal4 and Metal5 with the lower layers blocked except in a small
window at each trunk pin, and fixes their wires before the other nets are routed.
The finish stage then routes the whole block once more with the trunk wires unfixed,
because the router does not check other nets against fixed wires in full (see the
run records, ``signoff-3``). That route moves some trunk hops to lower layers: from
``signoff-2`` to ``signoff-5`` the slice's worst trunk path fell from 96.9% to 91.0%
and the top's ``clk_pix`` share from 97.1% to 90.3%. Both still meet the rule, with
little margin.

"No shape on a reserved track" is checked on the final GDS by ``make
reserved-gds-dse_slice`` and ``make reserved-gds-dse_top``
(``scripts/reserved_gds/check.py``, KLayout), the slices and SRAMs merged into the
top. On ``signoff-5`` it found no Metal5 shape (drawing or pin) within the 0.20 um
band of any reserved y: none of the 629 merged Metal5 shapes of the slice and
none of the 6,462 of the top. With the bands moved by 0.84 um onto the supply straps
(``--offset 0.84``) it finds 2,583 pieces in the top and fails, so it does see
shapes. The SRAM layouts hold no Metal5. The
reserved tracks are obstructed in both levels' databases, which the figures reports
count above.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/dse_slice/`` and
``build/handoff/dse_top/``, building whatever is missing first:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``NAME.gds``
     - the layout, with the SRAMs' and the slices' layouts merged into the top
   * - ``NAME.lef``
     - the abstract, with every occupied layer obstructed whole and the supply straps
       as pins
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - one Liberty a corner, each timed on that corner's extracted parasitics in a
       session of its own
   * - ``NAME.v``
     - the routed netlist
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - the extracted parasitics of each corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - each mode's constraints as one file, with the port budgets set from the routed
       clock tree

The views are built from the repository with ``make`` under ``build/``, and nothing
built is committed. For release 1.2 the top's views come from the changed top
(``build/dse_top_eco1``). ``make handoff`` was run on the databases of ``signoff-7``
at commit ac6cdca, which restores the hand-off rules that release 1.2's commit lacks,
and wrote all 22 files. Release 1.2 builds with its hand-off views from commits
ac6cdca to c647bee, the last commit before its change moved into the RTL; c647bee is
its build point. Later commits build the top from ``rtl/`` alone and have no level
``dse_top_eco1``. Releases 1.0 to 1.2 were each signed off with the testbench of their
own commit; from release 2.0 the testbench is release 1.2's.

Slice timing model
------------------

The top's sign-off times each slice as one Liberty cell a corner, written from the
routed slice by ``make backend-dse_slice``. The cell holds a setup and a hold
constraint for each input, a clock-to-output table against load for each output and
the slice's clock latency. It is compared with flat timing, in which the slices are
read from their own netlists and parasitics, so that the top's slack at a slice pin
can be read with a known error.

``make slice-model-check`` runs ``scripts/model_check/run.sh``, which times the top in
OpenSTA twice for each corner (slow, fast) and mode (functional, shift). Both runs read
the top's netlist and SPEF, the kit and SRAM Liberty and the top's sign-off
constraints. The first reads the slice Liberty of the corner, and the second the
slices' netlist and SPEF. For every slice pin except the clock and the supplies, the
script takes the worst setup and the worst hold path through the pin in each run and
records its slack, its arrival at the pin and the required time there (arrival plus
slack for setup, arrival less slack for hold). In the flat run an input's arrival is
read at the first cell behind the pin and an output's at its driver. Port budgets
count from the top's own registers in both runs, as in sign-off. The check fails when
a file is missing, when a net at a slice pin has no parasitics, when the two runs
count port budgets from different registers, when a pin is timed in one run only, or
when the slacks at a pin differ by more than the tolerance of its corner and check.
It takes five to seven minutes on four threads, and
``build/model_check/differences.tsv`` lists every pin.

The figures below come from the databases of ``signoff-5``. A positive difference
means that the Liberty gives more slack than flat timing. Each corner and check
covers 580 timed pins in each of the two modes.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 45 15

   * - corner
     - check
     - Liberty less flat slack (ns)
     - largest difference
     - tolerance (ns)
   * - slow
     - setup
     - +0.034 to +0.296
     - chain hop ``u_slice0/chain_out_valid`` in shift mode, 37.038 against
       36.743 ns
     - 0.45
   * - slow
     - hold
     - -0.039 to +0.196
     - ``scan_en`` port to ``u_slice0/scan_en`` in shift mode, 4.141 against 3.945
       ns; the other end is ``u_slice0/res_right[2]``, 1.154 against 1.193 ns
     - 0.26
   * - fast
     - setup
     - +0.009 to +0.101
     - chain hop ``u_slice0/chain_out_valid`` in functional mode, 7.112 against
       7.011 ns
     - 0.16
   * - fast
     - hold
     - +0.004 to +0.070
     - chain hop ``u_slice1/chain_out_census[0]`` to ``u_slice2/chain_in_census[0]``,
       0.480 against 0.409 ns
     - 0.10

The smallest hold slack at a slice pin is 0.026 ns flat at the fast corner
(``u_slice0/ref_census[16]``, functional mode), where the Liberty gives 0.073 ns.

The differences come from three things that the Liberty cannot carry. On the
databases at 24 disparities a slice, each was removed in turn from the flat run at a
few pins, which brought the flat slack within 10 ps of the Liberty's. The figures in
this list are from those databases and have not been measured again at 26:

- The views are written with an ideal transition at every input, so the first cell
  behind a pin is timed faster than at the top. This gives 0.252 ns of the 0.372 ns
  at the slow chain hop above. For hold it works the other way (-0.017 ns at
  ``u_slice1/ctl_valid_taps[0]``, fast).
- The clock also reaches the slice's clock root with an ideal edge, so the latency
  inside the setup and hold constraints is short. This gives 0.017 ns at the slow
  chain hop and 0.033 ns of hold at ``u_slice1/ctl_valid_taps[0]``, fast.
- The top's 5% derate applies to the Liberty's clock-to-output arcs but not to its
  setup and hold constraints, so the capturing slice's own clock and data delays go
  without it. This gives 0.097 ns at the slow chain hop and 0.029 ns at the fast hold
  pin.

The chip team can rely on this: at every slice pin the flat slack is at least the
top's slack with the slice Liberty less the tolerance of the corner and check in the
table. A path through a slice pin whose slack with the Liberty is below that
tolerance must be confirmed with ``make flat-timing``. Each tolerance is the largest
difference measured at 24 disparities with a fifth added, rounded up to 10 ps. The
fifth allows for one more buffer level in the slice's clock tree at 26 disparities,
about 0.15 ns of its 1.2 ns latency at the slow corner. A rebuild that moves a
difference past its tolerance fails the check, and the views must then be looked at
again before any tolerance is raised. On the databases of ``signoff-5`` every pin is
within its tolerances, and the check passes.

The check was seen to fail on each kind of bad input: a missing slice Liberty; a slow
Liberty without the constraints of ``ctl_slot``, which left that pin timed in the flat
run only at all four slices; the slow Liberty given as the fast one, with 876 setup
and 1,012 hold results beyond the fast tolerances; and a top SPEF without the net of
``u_slice0/chain_out_census[3]``. The typical corner, the slices' clock pins on their
own (their latency enters every path) and the transition and capacitance at slice
pins are not compared.
