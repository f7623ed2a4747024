Runs
====

Each row is one run that decided something. Timing is the slow corner with 5% derates
and 0.25 ns of setup uncertainty. At placement the clocks are ideal, parasitics are
estimated, and hold is read at the same slow corner before any hold repair. A
sign-off run gives setup at the slow corner and hold at the fast one, on extracted
parasitics. Figures come from the reports of the run at the
commit named. An empty cell means the run does not give the figure.

.. list-table::
   :header-rows: 1
   :widths: 11 11 14 12 8 8 8 9 7 12

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - slice-p1
     - 89af58e
     - ``dse_slice`` at 32
     - placement
     - +3.055
     - 0
     - +0.192
     - not routed
     - not run
     - 360,679
   * - top-p1
     - e784624
     - ``dse_top`` at 32
     - placement
     - +0.170
     - 0
     - -0.628
     - not routed
     - not run
     - n/a
   * - bench-m1
     - fda9742
     - RTL at 32
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-m2
     - 936a7ae
     - RTL at 32
     - bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-m3
     - f6ecd61
     - RTL at 32
     - bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - size-24
     - 093253d + 24
     - ``dse_slice`` at 24
     - placement
     - +2.969
     - 0
     - +0.194
     - not routed
     - not run
     - n/a
   * - top-p2
     - 1c9cbb8
     - ``dse_top`` at 24
     - placement
     - +0.148
     - 0
     - -0.618
     - not routed
     - not run
     - n/a
   * - ci-1
     - 1336595
     - RTL and slice at 24
     - make ci
     - 
     - 
     - 
     - 
     - 
     - 
   * - slice-s1
     - 1f3db1f
     - ``dse_slice`` at 24
     - GDS, whole sign-off (PASS)
     - +2.927
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 292,042
   * - slice-s2
     - 3790e3a
     - ``dse_slice`` at 24
     - GDS, whole sign-off (PASS)
     - +2.928
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 292,057
   * - top-r1
     - eee3049
     - ``dse_top``
     - GDS, whole sign-off (FAIL, DRC stopped)
     - +0.262 (flow)
     - 0
     - +0.040 (fast, flow)
     - 0
     - not finished
     - n/a
   * - top-r2
     - 84f1455
     - ``dse_top``
     - GDS, sign-off without DRC (FAIL)
     - +0.269
     - 0
     - +0.072 (fast)
     - 0
     - not run
     - 417,860
   * - top-s1
     - 3790e3a
     - ``dse_top``
     - GDS, whole sign-off (FAIL: slack and sdc in shift mode, electrical)
     - +0.254 func, -0.945 shift
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - 416,118
   * - size-26
     - 892306b
     - ``dse_slice`` at 26
     - placement
     - +3.054
     - 0
     - +0.194
     - not routed
     - not run
     - 281,992
   * - size-26
     - 892306b
     - ``dse_top`` at 26
     - placement
     - +0.779
     - 0
     - -0.631
     - not routed
     - not run
     - n/a
   * - slice-s3
     - 892306b, signed off at 862bcf4
     - ``dse_slice`` at 26
     - GDS, whole sign-off (PASS)
     - +2.974
     - 0
     - +0.109 (fast)
     - 0
     - 0
     - 303,836
   * - top-s2
     - d319990
     - ``dse_top`` at 26
     - GDS, whole sign-off (FAIL: slack in shift mode, one SRAM pin's slew)
     - +0.458 func, -9.210 shift (+0.458 on the mended constraints)
     - 0
     - +0.068 (fast, mended constraints)
     - 0
     - 0
     - 390,296
   * - slice-s4
     - 6700208
     - ``dse_slice`` at 26
     - GDS, whole sign-off (all but ``record`` pass)
     - +2.908
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 298,790
   * - slice-s5
     - d42bde8
     - ``dse_slice`` at 26
     - GDS, whole sign-off (PASS)
     - +2.908
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 298,790
   * - top-r4
     - d42bde8, ed57d05
     - ``dse_top`` at 26, on the slice of slice-s4
     - route (FAIL: a trunk net left without wire, two antenna violations)
     - +0.359 (global route)
     - 0
     - -0.167 (fast, global route)
     - 0
     - not run
     - n/a
   * - signoff-1
     - c0bda5a
     - ``dse_slice`` at 26
     - ``make signoff``, whole sign-off (PASS)
     - +2.908
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 298,790
   * - signoff-1
     - c0bda5a
     - ``dse_top`` at 26
     - ``make signoff``, whole sign-off (FAIL: one SRAM pin 3 ps over its slew limit, clk_core port skew 0.547 ns against 0.5)
     - +0.460
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 389,900
   * - top-r5
     - af93bc2
     - ``dse_top`` at 26, on the slice of slice-s5
     - GDS; sign-off slack, electrical and clocks (pass apart from the two stale pending rows)
     - +0.027
     - 0
     - +0.063 (fast)
     - 0
     - not run
     - 393,440
   * - signoff-2
     - 161bf0b
     - ``dse_slice`` at 26
     - ``make signoff`` from an empty ``build/``, whole sign-off (PASS), release run (PASS)
     - +2.908
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 298,790
   * - signoff-2
     - 161bf0b
     - ``dse_top`` at 26
     - ``make signoff`` from an empty ``build/``, whole sign-off (PASS); flat timing FAIL, -0.026 ns on ``scan_in[12]``
     - +0.027
     - 0
     - +0.063 (fast)
     - 0
     - 0
     - 393,440
   * - top-r6
     - 4162b87
     - ``dse_top`` at 26, ``scan_in[12]`` on the west edge
     - GDS; sign-off slack, electrical and clocks (pass); flat timing (pass)
     - +0.128
     - 0
     - +0.067 (fast)
     - 0
     - not run
     - n/a
   * - signoff-3
     - 08ad55b
     - ``dse_slice`` at 26
     - ``make signoff`` from an empty ``build/``, release run (PASS)
     - +2.908
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 298,790
   * - signoff-3
     - 08ad55b
     - ``dse_top`` at 26, ``scan_in[12]`` on the west edge
     - ``make signoff`` from an empty ``build/``, release run (FAIL: one short, routing and LVS); scripts pass
     - +0.128
     - 0
     - +0.067 (fast)
     - 0
     - 1 short
     - 395,258
   * - top-r7
     - 8d84c46
     - ``dse_top`` at 26
     - finish stage on the route database of ``signoff-3``; sign-off routing, slack, clocks and electrical (pass)
     - +0.129
     - 0
     - +0.067 (fast)
     - 0
     - 0 shorts
     - n/a
   * - signoff-4
     - 8d84c46
     - ``dse_slice`` at 26
     - ``make signoff`` from an empty ``build/``, release run (PASS)
     - +2.908
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 298,790
   * - signoff-4
     - 8d84c46
     - ``dse_top`` at 26
     - ``make signoff`` from an empty ``build/``, release run (FAIL: one SRAM pin's slew, record); scripts pass
     - +0.500
     - 0
     - +0.071 (fast)
     - 0
     - 0
     - 394,792
   * - top-r8
     - 05c33a0
     - ``dse_top`` at 26
     - finish stage on the route database of ``signoff-4``; sign-off with ``--record`` of every check that gives a recorded figure (pass)
     - +0.500
     - 0
     - +0.071 (fast)
     - 0
     - not run
     - 394,806
   * - signoff-5
     - 47572c4
     - ``dse_slice`` at 26
     - ``make signoff`` from an empty ``build/``, release run (PASS); release 1.0
     - +2.908
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 298,790
   * - signoff-5
     - 47572c4
     - ``dse_top`` at 26
     - ``make signoff`` from an empty ``build/``, release run (PASS); scripts pass; release 1.0
     - +0.500
     - 0
     - +0.071 (fast)
     - 0
     - 0
     - 394,806
   * - clock-t1
     - 
     - ``dse_top`` at 26
     - tree stage, designed trunk, unbalanced (skew 0.910 ns, estimated)
     - 
     - 
     - 
     - not routed
     - not run
     - 
   * - clock-t2
     - 7bf817e
     - ``dse_top`` at 26
     - tree stage, taps padded (skew 0.206 ns, estimated)
     - 
     - 
     - 
     - not routed
     - not run
     - 
   * - slice-s6
     - ee0397e
     - ``dse_slice`` at 26
     - sign-off run (PASS), trunk passes, worst trunk path 98.1%
     - +2.908
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 298,790
   * - top-r9
     - d08504d
     - ``dse_top`` at 26
     - routed; netlist did not compile (net and instance names)
     - +0.496
     - 0
     - +0.068 (fast)
     - 0
     - not run
     - 
   * - top-r10
     - ee0397e
     - ``dse_top`` at 26
     - sign-off run (FAIL: shorts, one slew)
     - +0.825
     - 0
     - +0.114 (fast)
     - 0
     - not run
     - 392,876
   * - slice-s7
     - 767854e
     - ``dse_slice`` at 26
     - sign-off run (PASS), worst trunk path 91.0%
     - +2.908
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 298,790
   * - top-r11
     - 767854e
     - ``dse_top`` at 26
     - sign-off run (PASS), designed ``clk_core`` distribution
     - +0.673
     - 0
     - +0.107 (fast)
     - 0
     - 0
     - 393,050
   * - slice-s8
     - 44ae602
     - ``dse_slice`` at 26
     - sign-off run (PASS), trunks held as special wires, worst trunk path 98.6%
     - +2.888
     - 0
     - +0.113 (fast)
     - 0
     - 0
     - 298,855
   * - top-r12
     - 44ae602
     - ``dse_top`` at 26
     - sign-off run (PASS), trunks held, tree buffers sized; 137.51 mW
     - +0.698
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 385,164
   * - signoff-6
     - 773f00b
     - both levels at 26
     - make signoff, clean checkout, release runs (PASS at both levels): release 1.1
     - +0.698
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 385,164
   * - eco-e11
     - 36be93d
     - ``dse_top_eco1``, ECO 1 on release 1.1's top
     - ECO script: 36 cells, 72 nets rerouted
     - +0.538 (flow)
     - 0
     - +0.065 (fast, flow)
     - 0
     - 0
     - 
   * - eco-s1
     - a88604d
     - ``dse_top_eco1``
     - sign-off run, record (PASS)
     - +0.698
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 385,578
   * - signoff-7
     - 548e4f9
     - three levels: slice, release 1.1's top, changed top
     - make signoff, clean checkout, release runs (PASS at all three): release 1.2
     - +0.698
     - 0
     - +0.114 (fast)
     - 0
     - 0
     - 385,578
   * - rel2-d1
     - 0126524
     - ``dse_slice`` with spares
     - clock tree; spare gates on the upper tree nets
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel2-d2
     - 12518b4
     - ``dse_slice`` with spares
     - back end and sign-off run (every check but record)
     - +2.941
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 303,344
   * - rel2-d3
     - 8326b54
     - ``dse_top`` with spares
     - spare gates on the tree as sinks; figures FAIL (spread 0.657 ns)
     - +0.562 (flow)
     - 0
     - +0.085 (flow, fast)
     - 
     - 
     - 
   * - rel2-d4
     - f5a2d40
     - ``dse_top`` with spares
     - tree stage: spare gates hung after the taps; ``clk_core`` 1.752 to 2.039 ns (estimated)
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-8
     - f5a2d40
     - both levels with spares
     - make signoff, clean checkout, --record: slice PASS; top FAIL (fanout) and figures FAIL (cluster count)
     - +2.833; +0.515
     - 0
     - +0.113; +0.108 (fast)
     - 0
     - 0
     - 303,747; 404,065
   * - rel2-d5
     - 7f30b91
     - ``dse_top`` with spares
     - tree to finish by hand: spare gates after the port taps; main route 0 violations
     - +0.689 (flow)
     - 0
     - +0.100 (flow, fast)
     - 
     - 
     - 
   * - rel2-d6
     - 6c4a89e
     - ``dse_slice`` with spares
     - scan stage to views, 4 threads, repair setup margin 2.75 ns; sign-off timing only
     - +2.973
     - 0
     - +0.113 (fast)
     - 
     - 
     - 
   * - signoff-9
     - 73cb065
     - both levels with spares
     - make signoff, clean checkout, --record: slice PASS; top FAIL (parasitics: one tie net extracted in two parts)
     - +2.833; +0.627
     - 0
     - +0.113; +0.114 (fast)
     - 0
     - 0
     - 303,747; 405,270
   * - signoff-10
     - 6c4a89e
     - both levels with spares
     - make signoff, clean checkout, --record: slice PASS, top PASS; figures FAIL (cluster count), restated in 7495a2b; release runs at 8f66960
     - +2.973; +0.634
     - 0
     - +0.113; +0.107 (fast)
     - 0
     - 0
     - 303,751; 410,860
   * - rel2-d7
     - ae70025 + working copy
     - ``dse_top`` with spares
     - tree to finish by hand: slice and spare feed buffers beside their nets' drivers; clock figures only
     - +0.585 (flow)
     - 0
     - +0.101 (flow, fast)
     - 
     - 
     - 
   * - signoff-11
     - 908d6c0
     - release 2.0.1, the top laid out anew
     - make signoff, --record: slice PASS, top FAIL (electrical, three SRAM pin slews); ahb-margins FAIL (4.974 ns)
     - +2.973; +0.648
     - 0
     - +0.113; +0.110 (fast)
     - 0
     - 0
     - 303,751; 407,344
   * - signoff-12
     - 6d5ad00
     - release 2.0.1 with the ECO stage's slew and AHB-Lite repairs
     - make signoff, --record: slice PASS, top PASS, every project script passing; release runs at 11552bd
     - +2.973; +0.648
     - 0
     - +0.113; +0.110 (fast)
     - 0
     - 0
     - 303,751; 407,413
   * - signoff-13
     - 4a68ea1
     - release 2.0.2, the top laid out anew
     - make signoff, --record: slice PASS; top figures FAIL (88 coverage clusters against the specification's 83), ahb-margins FAIL (inputs 3.410 ns); top run stopped
     - +2.973
     - 0
     - +0.113
     - 0
     - 0
     - 303,751
   * - signoff-14
     - 4855b73
     - release 2.0.2 with the AHB-Lite inputs held in the ECO stage
     - make signoff, --record: slice PASS, top PASS, every project script passing; release runs at 4f77dc7
     - +2.973; +0.598
     - 0
     - +0.113; +0.116 (fast)
     - 0
     - 0
     - 303,751; 410,918
   * - ant-base
     - 3b94405
     - release 2.0.2's flow, both levels rebuilt, and the GDS antenna check
     - make gds-dse_top; antenna-gds: slice 0 gates, top 8 gates in four SRAMs over the ratio (232.7 against 200 on Metal3 at most)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - signoff-15
     - 11d67a7
     - release 2.0.3: a diode beside every SRAM input
     - make signoff, --record: slice PASS, top PASS, every project script passing but antenna-gds-dse_top (report path), which passed at c6206a3 (0 gates); least SRAM lead at fast 0.049 ns; release runs at 4a039b1
     - +2.973; +0.588
     - 0
     - +0.113; +0.116 (fast)
     - 0
     - 0
     - 303,751; 428,777
   * - signoff-16
     - 48c30bf
     - release 2.0.3 with an SRAM clock tap margin of 0.095 ns at fast
     - make signoff, --record: slice PASS, top FAIL (a clock buffer with fanout 9 against 8); least SRAM lead at fast 0.112 ns; reverted
     - +2.973; +0.579
     - 0
     - +0.113; +0.117 (fast)
     - 
     - 0
     - 303,751; 428,741
   * - bench-m4
     - 2e3fdb5
     - RTL at 26
     - bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-m5
     - abbe5ad
     - RTL at 26
     - bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-m6
     - a9ac9e4
     - RTL at 26
     - bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-m7
     - a62edd7
     - RTL at 26, both draws
     - bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - seeds-1
     - a9ac9e4
     - RTL and synthesized netlists at 26
     - bench from 20 random starts
     - 
     - 
     - 
     - 
     - 
     - 
   * - seeds-2
     - 8167ab7
     - RTL and synthesized netlists at 26
     - bench from 20 random starts
     - 
     - 
     - 
     - 
     - 
     - 
   * - wrap-1
     - a9ac9e4
     - RTL at 26
     - bench run ``drop_wrap``
     - 
     - 
     - 
     - 
     - 
     - 

Records
-------

- ``slice-p1``: Slice placement, first run
- ``top-p1``, ``size-24`` and ``top-p2``: Top placement
- ``bench-m1`` to ``bench-m7``, ``seeds-1``, ``seeds-2``, ``wrap-1`` and ``ci-1``: Bench, coverage and mutants
- ``slice-s1``: Slice to GDS and its whole sign-off run
- ``slice-s2``: Slice on the shared back end
- ``top-r1``, ``top-r2`` and ``top-s1``: Top to GDS and its sign-off runs
- ``size-26``: Size change to 26 disparities a slice
- ``slice-s3``: Slice at 26 disparities
- ``top-s2``: Top at 26 disparities
- ``slice-s4``: Slice with trunks routed first and the tree sized by level
- ``slice-s5``, ``top-r4`` and ``signoff-1``: Both levels through make signoff
- ``top-r5``, ``signoff-2`` and ``top-r6``: Port register taps and a slew limit at the top
- ``signoff-3``, ``top-r7``, ``signoff-4``, ``top-r8`` and ``signoff-5``: A short under a fixed clock trunk, and release 1.0
- ``clock-t1``, ``clock-t2``, ``slice-s6``, ``top-r9``, ``top-r10``, ``slice-s7``, ``top-r11``, ``slice-s8``, ``top-r12`` and ``signoff-6``: The designed clk_core distribution, the trunk re-route and release 1.1
- ``eco-p1``, ``eco-e1`` to ``eco-e11``, ``eco-s1`` and ``signoff-7``: ECO 1 on release 1.1's top, and release 1.2
- ``rel2-d1`` to ``rel2-d7``: Release 2.0 development: spare cells and the flow items
- ``signoff-8``: Release 2.0 run: both levels with spares from a clean checkout
- ``signoff-9``: Release 2.0 run: the top with its spare gates hung after the port taps
- ``signoff-10``: Release 2.0: both levels signed off from a clean checkout
- ``signoff-11`` and ``signoff-12``: Release 2.0.1: the five defects of release 2.0 mended and both levels signed off
- ``signoff-13`` and ``signoff-14``: Release 2.0.2: two captures after hresetn no longer fill the pixel FIFO
- ``ant-base``, ``signoff-15`` and ``signoff-16``: Release 2.0.3: a diode at every SRAM input, and the GDS antenna check
