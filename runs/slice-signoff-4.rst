Slice with trunks routed first and the tree sized by level (slice-s4)
=====================================================================

The slice was built again from scan at commit 6700208 (``make backend-dse_slice``), with
two flow changes:

- The route stage routes the clock trunk nets first and alone, on Metal4 and Metal5
  with the lower layers blocked except in a window of 2 x 1 um at each trunk pin, and
  fixes their wires before the other nets are routed. In ``slice-s3`` the detailed
  router had put short trunk hops on Metal2 and Metal3, and its repair passes moved
  whole trunk nets there::

      [INFO FLW-0081] Routed and fixed 158 of 158 clock trunk nets ahead of the others.

- After the tree is built, each tree buffer takes the smallest size that keeps the
  registers within the tree's arrival window and its loads under 150 ps of slew at
  slow, from the leaves up. The tree builder had used ``sg13g2_buf_8`` at every leaf
  and ``sg13g2_buf_16`` above.

``signoff run signoff/dse_slice.toml`` passed every check but ``record``, which
compared with the figures of the 24-disparity slice in that commit's
``runs/signoff.csv``::

    SIGNOFF FAIL dse_slice (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - slice-s3
     - slice-s4
   * - clock trunk share (trunk script)
     - 93.0%, worst path 85.6%
     - 98.3%, worst path 96.9% (pass)
   * - clock power on the workload
     - 9.15 mW
     - 7.08 mW
   * - power on the workload
     - 26.27 mW
     - 24.09 mW
   * - clock slew, worst
     - 34 ps
     - 98 ps (limit 150 ps)
   * - register skew, slow (figures script)
     - 0.139 ns
     - 0.117 ns
   * - register insertion, slow (figures script)
     - 1.303 to 1.442 ns
     - 1.298 to 1.415 ns
   * - setup slack, slow
     - +2.974 ns
     - +2.908 ns
   * - hold slack, fast
     - +0.109 ns
     - +0.099 ns
   * - static drop
     - 0.093%
     - 0.089%

The top in ``top-s2`` and the build after it were made on the views of ``slice-s3``,
so this slice has not yet been placed in a top.
