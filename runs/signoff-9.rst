Release 2.0 run: the top with its spare gates hung after the port taps (signoff-9)
==================================================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit 73cb065 with an
empty ``build/`` and an empty HOME, 8 threads a stage and ``signoff run -j 8``, and took
5,809 s. The top of this commit is the flow of run ``rel2-d5``, and the run rebuilt it
exactly: the same figures, skews and trunk shares.

The slice passed again. The top failed one sign-off check, so no release run followed.

Slice
-----

``SIGNOFF PASS dse_slice: 28 passed``, with every project script passing. Its figures
equal ``signoff-8``'s to the last digit (setup +2.833 ns, hold +0.113 ns, 23.731 mW), as
the slice's inputs did not change.

Top
---

``SIGNOFF FAIL dse_top (not signed off): 29 passed; failed: parasitics; not
applicable: frozen, rebuilt, faults, record``:

::

    fail slow_1p08V_125C: 1 of 22120 loaded nets have no or partial parasitics (unrouted or open?): spare_c44_tied_1

The net is the tie of six inputs of cluster ``c44``'s gates. Its routed shapes join
every pin (LVS passed, and the router reported no open), but extraction gives two
unconnected parts: the tie with ``spare_c44_o21ai_1_0``, and the ``a21oi`` and both
``nor2`` inputs, joined to the rest only through a ``Via2`` that stands inside a Metal3
segment of the net and not at one of its ends. The flow's own extraction shows the
same split in the route stage's SPEF, so the main route made it. The next run's top
(``signoff-10``) has no such net at its route stage (``report_parasitic_annotation`` on
its routed SPEF: 0 partially annotated drivers).

A trial on this top's final database, not committed: each segment with another path's
point strictly inside it was cut there (5,057 nets on the top), and the net still
extracted in two parts, so the cut is not the cure and the cause is not known yet. The
flat timing script, which then allowed up to 10 unannotated drivers, counted this one
and passed. Since bfaf6e5 it allows none: run again on this
top's databases it fails in all four sessions (``1 drivers without parasitics, more
than 0``), and on ``signoff-10``'s it passes.

Every project script of the top passed: the four-state check on the final netlists,
the scan shift of all 16 chains, flat timing (setup +0.470 ns, hold +0.312 ns, func
slow), the trunk shares, the reserved Metal5 tracks, the figures (``FIGURES PASS``)
and the hold bench of ``DROP_COUNT``. The AHB-Lite margin script was not yet part of
this commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off run, figures script)
     - ``signoff-9`` top
     - ``signoff-8`` top
   * - setup at slow, func (ns)
     - +0.627
     - +0.515
   * - hold at fast (ns)
     - +0.114
     - +0.108
   * - power on the workload, typical (mW)
     - 135.12
     - 135.03
   * - cell area
     - 405,270 um2
     - 404,065 um2
   * - ``clk_core`` mean register insertion, slow (ns)
     - 2.082
     - 2.018
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.398 / 0.210
     - 0.731 / 0.314
   * - every ``clk_core`` register, slow (spread, ns)
     - 0.561
     -
   * - worst trunk path, ``clk_core`` / ``clk_pix`` / ``hclk``
     - 95.9% / 97.7% / 97.7%
     - 92.6% / 97.7% / 97.7%

The host reset registers kept their own tap, so the slow skew meets release 1.1's
0.40 ns. The fast skew, the spread and the mean insertion miss theirs.
