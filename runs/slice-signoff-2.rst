Slice on the shared back end (slice-s2)
=======================================

The slice was built again from placement with the stages that the top shares
(``make backend-dse_slice`` at commit 3790e3a): chain groups by clock
domain, the scan outputs' ties removed with their port buffers, and slew and
capacitance repaired on the extracted parasitics before the post-route timing repair.
That repair changed two fanout buffers. ``signoff run signoff/dse_slice.toml --record``
gave::

    SIGNOFF PASS dse_slice: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice-s1
     - slice-s2
   * - setup slack, slow
     - +2.927 ns
     - +2.928 ns
   * - hold slack, fast
     - +0.092 ns
     - +0.091 ns
   * - placed cells
     - 16,677
     - 16,679
   * - power on the workload
     - 23.98 mW
     - 23.99 mW
   * - static drop
     - 0.08% (fed over its whole Metal5 pins)
     - 0.0965%, 1.16 mV (fed at the 126 points a net where the top's TopMetal1
       pairs cross its Metal5 pins)

The first run of this build failed LVS because the slice's GDS was older than its
final database: the top's back end rebuilds the slice's GDS only when the top's own
GDS needs it. The GDS was made again and the run repeated.
