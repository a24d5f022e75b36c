Runs
====

Every run of the flow that decided something, newest last. Timing is setup at
the slow corner in ``func`` with scan flip-flops, clock gates, 5% OCV and
250 ps of uncertainty, from the flow's own report at that stage (ideal clocks
before the tree). Area is standard-cell area after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - ``base``, ``ABC_AREA = 1``
     - 33bd3f8
     - detailed placement
     - +0.48
     - 0
     - not judged
     - not routed
     - not routed
     - 1.644
     - trial synthesis
   * - ``abc0``, default ABC script
     - 33bd3f8
     - detailed placement
     - -0.10
     - -0.10
     - not judged
     - not routed
     - not routed
     - 1.587
     - trial synthesis, first placement
   * - ``base`` (first pass), ``ABC_AREA = 1``, chains not stitched
     - before cb6ca3f
     - GDS, whole sign-off run ``full1``
     - -1.53
     - -1.53
     - -0.28 at slow, -0.17 at fast
     - 0
     - 0 (router)
     - 1.644
     - first sign-off
   * - ``base``, committed configuration, chains stitched
     - cb6ca3f
     - GDS, whole sign-off run ``full2``
     - +0.239
     - 0
     - -0.056 at slow, -0.081 at fast
     - 0
     - 0 (router)
     - 1.738
     - second sign-off
   * - ``base_eco``, ECO stage on ``base``
     - cb6ca3f
     - GDS, whole sign-off run ``full4``
     - +0.235
     - 0
     - +0.037 at slow, -0.031 at fast
     - 0
     - 0 (router)
     - 1.740
     - ECO stage
   * - ``base``, RTL with packed Chien arrays, intake drop and snapshot enable
     - 8edecbd
     - GDS, sign-off timing run ``extraction``
     - +0.224
     - 0
     - -0.101 at slow, -0.037 at fast
     - 0
     - 0 (router)
     - 1.735
     - RTL freeze
   * - ``base_eco``, ECO round 1 on ``base``
     - 8edecbd
     - GDS, whole sign-off run ``full5``
     - +0.227
     - 0
     - +0.078 at slow, +0.049 at fast
     - 0
     - 0 (router), DRC and LVS pass
     - 1.740
     - RTL freeze
   * - ``base_eco2``, ECO round 2 on ``base_eco``
     - 8edecbd
     - GDS, whole sign-off runs ``full6`` and ``full7`` (OPEN)
     - +0.227
     - 0
     - +0.078 at slow, +0.056 at fast
     - 0
     - 0 (router), DRC and LVS pass
     - 1.740
     - RTL freeze
   * - ``frame``, frame reference RTL
     - 356331e
     - GDS, sign-off timing run ``extraction``
     - +0.09
     - 0
     - -0.03
     - 0
     - 0 (router)
     - 1.766
     - closure
   * - ``frame_eco2``, two ECO rounds on ``frame``
     - 356331e
     - GDS, whole sign-off run ``full_frame`` (PASS)
     - +0.079
     - 0
     - +0.116 at slow, +0.045 at fast
     - 0
     - 0 (router), DRC and LVS pass
     - 1.766
     - closure
   * - ``frame_eco2`` again, two ECO rounds on ``frame`` with the port-register
       leaf buffers (ECO stage 0be5a93)
     - 356331e
     - GDS, views, sign-off release run ``release_1_0`` (PASS)
     - +0.078
     - 0
     - +0.115 at slow, +0.051 at fast
     - 0
     - 0 (router), DRC and LVS pass
     - 1.766
     - release
   * - ``gate``, clock gates (release 1.1 RTL)
     - fa111c9
     - GDS, sign-off extraction ``extraction``
     - +0.37
     - 0
     - -0.04
     - 0
     - 0 (router)
     - 1.524 (placed)
     - clock gates
   * - ``gate_eco2``, two ECO rounds on ``gate``
     - fa111c9
     - GDS, views, whole sign-off run ``full_gate`` (FAIL: slack, clocks,
       record)
     - -0.045
     - -0.125
     - +0.070 at slow, +0.010 at fast
     - 0
     - 0 (router), DRC and LVS pass
     - 1.742
     - clock gates
   * - ``gate`` again from the tree step: a buffer beside each gate with a
       far branch, the balancing's delay chains shortened (flow 453c2cf)
     - fa111c9
     - GDS, sign-off extraction ``extraction``
     - +0.26 (sign-off's extraction); +0.25 at global route
     - 0
     - -0.02
     - 0
     - 0 (router)
     - 1.524 (placed)
     - tree step
   * - ``gate_eco2``, two ECO rounds on it (ECO stage 453c2cf)
     - fa111c9
     - GDS, views, whole sign-off run ``full_tree`` (FAIL only on three
       pending rows with nothing under them; ``pending_tree`` passes slack)
     - +0.174
     - 0
     - +0.080 at slow, +0.060 at fast
     - 0
     - 0 (router), DRC and LVS pass
     - 1.733
     - tree step
   * - ``probe``, intake and matching repairs
     - f49ee94 before the select change
     - tree step
     - -0.71
     - -8.57
     - not judged
     - not run
     - not run
     - not measured
     - rtl repairs
   * - ``probe2``, intake, matching and handshake repairs
     - f49ee94
     - detailed placement
     - -0.30
     - -1.65
     - not judged
     - not run
     - not run
     - not measured
     - rtl repairs
   * - ``repair``, first start, held Port-ID in a second register
     - 3cb4744
     - resizing after placement (stopped: chain 1 held 801 flip-flops)
     - +0.02
     - 0
     - not judged
     - not run
     - not run
     - not measured
     - repair layout
   * - ``repair``
     - 1c1a78b
     - GDS, sign-off extraction ``extraction``
     - -0.19 at placement; +0.023 at global route
     - 0 at global route
     - +0.030 at global route
     - 0
     - 0 (router)
     - 1.554 (placed)
     - repair layout
   * - ``repair_final``, two ECO rounds and the final ECO stage (flow c156ed9)
     - 1c1a78b
     - GDS, views, whole sign-off run ``full_repair`` (FAIL on ``rtl`` alone,
       now listed)
     - +0.034
     - 0
     - +0.068 at slow, +0.060 at fast
     - 0
     - 0 (router), DRC and LVS pass
     - 1.554 (placed)
     - repair layout
   * - ``rtlfix``, ``rtlexp``, ``choicefp``, ``choicepl``: synthesis and
       floorplan for sign-off's ``rtl`` check alone
     - d5d3a22, its tracker changed, 1445279, 70acb9f
     - floorplan or placement
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not measured
     - descriptor choice
   * - ``choice``, first start
     - d5d3a22
     - tree step (stopped)
     - -0.86 after the tree's repair
     - -15.7
     - +0.03 (flow)
     - not run
     - not run
     - not measured
     - descriptor choice
   * - ``choice``, five more starts
     - 1445279 to 70acb9f
     - placement, and for 70acb9f global route (stopped)
     - -1.30 to -0.80 at placement; -0.41 at global route (70acb9f)
     - -1.2 at global route
     - +0.030 at global route
     - 0
     - not run
     - not measured
     - descriptor choice
   * - ``choice``
     - c1782c0
     - global route (stopped)
     - -1.55 at placement, -0.361 after the tree's repair, -0.440 at global
       route
     - -2.0 at global route
     - +0.030 at global route
     - 0
     - not run
     - not measured
     - descriptor choice
   * - ``choice``
     - 46c13d3
     - detailed route (stopped at the end of the session)
     - 0.000 after the tree's repair, -0.094 at global route
     - -0.2 at global route
     - +0.030 at global route
     - 0
     - not run
     - not measured
     - descriptor choice
   * - ``areaA``, ``areaB``, ``areaC``: synthesis and floorplan generator
       for the area recovery
     - queue and tracker alone, with the solver's elements (1e00f8d), and
       with two savings not taken
     - floorplan files
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - starting utilization 54.3%, 52.5%, 51.9%
     - area recovery
   * - ``area``, two ECO rounds, third stage ``area_eco3``, closing stage
       ``area_final`` (sign-off run ``full_area``)
     - 1e00f8d
     - signed off (SIGNOFF PASS, 30 checks)
     - -0.50 at placement, -0.063 after the tree's repair, -0.099 at global
       route, -0.039 on ``area_eco3``, +0.035 on ``area_final``
     - 0
     - +0.046 at fast
     - 0
     - 0 (router), DRC and LVS pass
     - 1.548 (placed)
     - area recovery
   * - ``verdict``, two ECO rounds, third stage ``verdict_eco3``, closing
       stage ``verdict_final`` (sign-off run ``full_verdict``)
     - 375b72c
     - signed off (SIGNOFF PASS, 30 checks)
     - -0.06 at placement, 0.00 after the tree's repair, -0.05 at global
       route, -0.015 on the first ``verdict_final``, +0.074 on
       ``verdict_final``
     - 0
     - +0.0001 at fast
     - 0
     - 0 (router), DRC and LVS pass
     - 1.560 (placed)
     - fragment verdicts
