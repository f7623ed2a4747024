Slice at 26 disparities (slice-s3)
==================================

The slice was built at commit 892306b with 26 disparities and ties shared by register
(``make backend-dse_slice``), and signed off at commit 862bcf4 with the supply feed
points written from the top's new floorplan. ``signoff run signoff/dse_slice.toml
--record`` gave::

    SIGNOFF PASS dse_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The first whole run of this build failed ``ir`` and ``record``. The feed points in
``signoff/dse_slice.power.toml`` were still those of the 665.28 um slice, so they
missed the Metal5 pins of the 680.40 um one. ``make power-sources`` wrote them again
from the top's floorplan (198 VDD and 216 VSS points), and ``ir`` passed alone before
the recorded run. ``record`` compares with the figures of the run before, at 24.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-s2 (24)
     - slice-s3 (26)
   * - setup slack, slow
     - +2.928 ns
     - +2.974 ns
   * - hold slack, fast
     - +0.091 ns
     - +0.109 ns
   * - synthesized cells
     - 13,449
     - 14,630
   * - placed cells, fill left out
     - 16,679
     - 16,095
   * - die
     - 665.28 um square
     - 680.40 um square
   * - power on the workload
     - 23.99 mW
     - 26.27 mW, of which the clock 9.15 mW
   * - static drop
     - 0.0965%
     - 0.093%, 1.11 mV
   * - register insertion, slow (figures script)
     - 
     - 1.303 to 1.442 ns, 0.139 ns of skew
   * - clock trunk share (trunk script)
     - 93.0%, worst path 88.7%
     - 93.0%, worst path 85.6%

The clock trunk share still misses on the paths through the gate of group 0 (85.6%),
and stays in ``signoff/pending``. Scan shift passes on all three chains.
