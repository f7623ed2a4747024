Size change to 26 disparities a slice (size-26)
===============================================

At 24 disparities a slice a row took six strip passes, and the workload run measured
5,325 core cycles against the goal of 4,700. No flow work recovers that, so the slices
are now built with ``SLICE_DISPARITIES`` = 26 (commit 2e3fdb5), the smallest value
that searches 512 disparities in five passes (4 x 26 x 5 = 520).

The bench, coverage and mutants passed at 26 (``signoff run signoff/dse_top.toml
--only lock,design,bench,coverage,mutants``)::

    PASS  bench        17 of 17 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 460 s
    figures: bench_row_cycles=4615

Synthesis and placement at commit 892306b:

.. list-table::
   :header-rows: 1

   * - figure
     - slice at 24
     - slice at 26
     - top at 24
     - top at 26
   * - synthesized cells
     - 13,449
     - 14,630
     - 14,605
     - 14,700
   * - flops
     - 2,486
     - 2,698
     - 3,126
     - 3,127
   * - tie cells, placed
     - 2,337
     - 388
     - 4,997
     - 707
   * - placed cells
     - 15,534
     - 14,753
     - 20,295
     - 16,215
   * - die
     - 665.28 um square
     - 680.40 um square
     - 3,628.80 x 1,814.40 um
     - 3,659.04 x 1,829.52 um
   * - starting utilization
     - 62.6%
     - 61.7%
     - 55.9%
     - 55.7%

The placed counts at 26 carry the tie sharing of the same commit. ``repair_tie_fanout``
gives every tied pin a tie cell of its own (its ``-max_fanout`` option changed
nothing), so the floorplan stage merges the ties of one register's bits, or of one
macro's pins, back in groups of at most eight::

    [INFO FLW-0017] Tie cells shared in groups of at most 8: 2537 before, 388 after.
    [INFO FLW-0017] Tie cells shared in groups of at most 8: 4997 before, 707 after.

The five blocks now come to 75,227 placed cells, against 82,431 at 24 with a tie a pin.
Both dies are within the specification's area goals (483,749 and 6,917,415 um2).
