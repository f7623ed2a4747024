Integration notes
=================

These notes are for the chip team that places ``dse_top`` in the depth processor. The
ports, registers and behaviour are specified in the interface note, and the structure
in the specification.

Block outline and pins
----------------------

``dse_top`` is 3,628.80 x 1,814.40 um (run ``top-p2``). Its pins sit on three edges:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - west
     - ``clk_pix``, ``rst_pix_n``, ``pix_*``
   * - east
     - ``disp_*``
   * - south
     - AHB-Lite (``h*``), ``clk_core``, ``rst_core_n``, ``hclk``, ``hresetn``, ``scan_*``

The north edge has no pins. Signal routing inside the block goes up to TopMetal1.
TopMetal2 is left entirely to the chip.

Routing reservation
-------------------

Every fourth horizontal Metal5 track, at y = 1.68k um from the block origin, is kept
empty across the whole block, slices included, for the chip's sensor-to-frame-buffer
bus. The block's Metal5 tracks run at a 0.42 um pitch from its origin, so the block
must be placed with its origin on a multiple of 1.68 um in y for the reserved tracks
to line up with the chip's.

Power
-----

The supply pins are vertical TopMetal1 straps in VDD and VSS pairs, one pair in the
middle of every channel between slices and the others on the same pitch (97.92 um).
The chip's TopMetal2 straps should cross them and drop vias where they cross, which
are the feed points the block's IR figures assume: horizontal TopMetal2 straps every
100.8 um, VDD a quarter and VSS three quarters of a pitch above the core's bottom
edge. A slice is fed where the top's TopMetal1 pairs cross its Metal5 supply pins.
``make power-sources`` writes both sets of points from the top's floorplan into the
sign-off configuration. The static drop budget is 3% of
the supply for the block, shared out as 1.5% inside each slice and 1.5% in the top,
so the chip's own grid must keep its drop at the block's TopMetal1 pins within its
own budget on top of these.

Clocks and resets
-----------------

``clk_core``, ``clk_pix`` and ``hclk`` are asynchronous to each other, and the block
synchronizes every crossing. No clock needs a phase relation to another.
``rst_core_n`` and ``rst_pix_n`` may be asserted and released at any time; the block
synchronizes their release. ``hresetn`` must be released in step with ``hclk``, as
AMBA requires, because the AHB-Lite slave uses it directly.

Port timing
-----------

The block's constraints assume these budgets, counted from the mean clock arrival at
the block's registers. The chip's timing must leave at least this much of each period
to the block.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - clock
     - external delay (ns)
   * - ``pix_*``
     - ``clk_pix``
     - input 11.0
   * - ``disp_*``
     - ``clk_core``
     - input and output 3.8
   * - AHB-Lite
     - ``hclk``
     - input and output 8.3
   * - resets
     - own clock
     - input 2.0

Inputs are timed with a ``sg13g2_buf_4`` driver and outputs with a 10 fF load.

Throughput
----------

With the slices built at 26 disparities, a full-width row takes 4,615 core cycles.
The pixel source must therefore give each line at least 1,452 pixel clocks, or rows
are dropped as the interface note describes (and counted in ``DROP_COUNT``). The
receiver on the disparity port must keep ``disp_ready`` high often enough for the
line period chosen. The interface note gives the least rate.

Programming
-----------

After ``hresetn``, software writes ``WIDTH``, ``HEIGHT``, ``DISP_MAX`` and
``UNIQUENESS`` and then sets ``CTRL.ENABLE``. Values take effect at the next frame
start. ``STATUS.ROW_DROPPED`` and ``DROP_COUNT`` report rows lost to a slow receiver
or a short line period.

Test
----

In functional mode ``scan_en`` and ``scan_mode`` must be tied or driven to 0. The
block carries 16 scan chains, each of one clock domain: twelve through the slices
(three a slice) and four for the top's own core, pixel and AHB-Lite registers. Shift
runs every clock at 25 MHz with ``scan_en`` high and ``scan_mode`` high. The chains
are not yet stitched in this checkout.

Hand-off views
--------------

The block is handed over as GDS, LEF, Liberty at the slow, typical and fast corners,
a netlist, SPEF and SDC, each level built by ``make`` from this repository. In this
checkout both levels are placed but not yet routed, so none of these views is final.

Slice timing model
------------------

The top's sign-off times each slice as one Liberty cell a corner, written from the
routed slice by ``make backend-dse_slice``. The cell holds a setup and a hold
constraint for each input, a clock-to-output table against load for each output and
the slice's clock latency. We compare it with flat timing, in which the slices are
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

The figures below come from the last routed databases at 24 disparities a slice,
timed with the current constraints for 26 disparities. They will be renewed on the
final run. A positive difference means that the Liberty gives more slack than flat
timing. Each corner and check covers 580 timed pins in each of the two modes.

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
     - +0.025 to +0.372
     - chain hop ``u_slice0/chain_out_census[3]`` to ``u_slice1/chain_in_census[3]``,
       5.809 against 5.437 ns in functional mode and the same in shift mode
     - 0.45
   * - slow
     - hold
     - -0.058 to +0.212
     - ``scan_en`` port to ``u_slice0/scan_en`` in shift mode, 3.502 against 3.290 ns
     - 0.26
   * - fast
     - setup
     - +0.009 to +0.133
     - ``scan_en`` port to ``u_slice1/scan_en`` in shift mode, 26.298 against 26.166 ns
     - 0.16
   * - fast
     - hold
     - -0.002 to +0.078
     - chain hop ``u_slice0/chain_out_valid`` to ``u_slice1/chain_in_valid``, 0.630
       against 0.552 ns
     - 0.10

The chain pins differ most at the slow corner (+0.068 to +0.372 ns for setup) and the
result pins least (+0.041 to +0.105 ns). The smallest hold slack at a slice pin is
0.015 ns flat at the fast corner (``u_slice1/ref_census[22]`` and
``u_slice1/ctl_valid_taps[0]``), where the Liberty gives 0.064 and 0.058 ns.

The differences come from three things that the Liberty cannot carry. We removed each
in turn from the flat run at a few pins, which brought the flat slack within 10 ps of
the Liberty's:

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
again before any tolerance is raised.

We saw the check fail on each kind of bad input: a missing slice Liberty; a slow
Liberty without the constraints of ``ctl_slot``, which left that pin timed in the flat
run only at all four slices; the slow Liberty given as the fast one, with 876 setup
and 1,012 hold results beyond the fast tolerances; and a top SPEF without the net of
``u_slice0/chain_out_census[3]``. The typical corner, the slices' clock pins on their
own (their latency enters every path) and the transition and capacitance at slice
pins are not compared.
