Runs
====

Every layout run that decided something, at the slow corner unless noted. Slack is in ns
after extraction where the stage is routed, and against ideal clocks at placement. Overflow
counts global-route edges over their derated capacity (all of them kept free tracks). DRC is
the router's checker after detailed routing. Area is the design area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold (fast)
     - overflow
     - DRC
     - area
   * - place-5ctx
     - eoc_quadrant
     - detailed placement
     - +1.535
     - 0
     - n/a
     - n/a
     - n/a
     - 65%
   * - place-5ctx
     - recife_eoc
     - detailed placement
     - -0.084
     - -0.084
     - n/a
     - n/a
     - n/a
     - center 42%
   * - route-5ctx
     - eoc_quadrant
     - GDS
     - +1.004
     - 0
     - +0.025
     - 19 edges
     - 0
     - 68%
   * - route-5ctx
     - recife_eoc
     - GDS
     - +0.259
     - 0
     - +0.033
     - 57 edges
     - 0
     - 82%
   * - route-6ctx
     - eoc_quadrant
     - GDS
     - +0.570
     - 0
     - +0.028
     - n/a
     - 0
     - 76%
   * - route-aligned
     - recife_eoc
     - GDS
     - +0.136
     - 0
     - +0.048
     - 84 edges
     - 0
     - 83%
   * - rebalanced
     - eoc_quadrant
     - GDS
     - +0.762
     - 0
     - +0.024
     - n/a
     - 0
     - 70.7% (64.9% placed)
   * - rebalanced
     - recife_eoc
     - GDS
     - +0.229
     - 0
     - +0.053
     - 41 edges
     - 0
     - center 63.9% (61.8% placed)
   * - final
     - eoc_quadrant
     - GDS
     - +0.793
     - 0
     - +0.055
     - n/a
     - 0
     - 72%
   * - final
     - recife_eoc
     - GDS
     - +0.147
     - 0
     - +0.068
     - see report
     - 0
     - 88% with the quadrants
   * - deep-pins
     - eoc_quadrant
     - GDS, sign-off PASS
     - +0.504
     - 0
     - +0.058
     - 894 edges
     - 0
     - 70.3% (65.2% placed)
   * - deep-pins
     - recife_eoc
     - GDS, sign-off PASS
     - +0.414
     - 0
     - +0.042
     - 59 edges
     - 0
     - center 63.8% (61.7% placed)

   * - transitions
     - eoc_quadrant
     - GDS, sign-off PASS
     - +0.559
     - 0
     - +0.086
     - 189 edges
     - 0
     - 71.7% (65.4% placed)
   * - transitions
     - recife_eoc
     - GDS, sign-off PASS
     - +0.359
     - 0
     - +0.072
     - 47 edges
     - 0
     - center 64.1% (62.3% placed)

Records
-------

Each record below gives the failing paths or report lines, the diagnosis, the fix and the
figures before and after: ``place_5ctx.rst``, ``n_contexts.rst``, ``aligned_pins.rst``,
``signoff_quadrant_1.rst``, ``rebalance.rst``, ``signoff_top_1.rst``, ``flow_repairs.rst``,
``signoff_quadrant_2.rst``, ``signoff_top_2.rst`` and ``transitions_shift.rst``. The cell counts of the first synthesis are in
``cell_counts.rst`` and the project's own checks in ``own_checks.rst``.
