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
