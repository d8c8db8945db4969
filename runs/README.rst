Runs
====

Each row is one run of a level's flow; the records beside this file give the
cause and fix of the runs that decided something. Slack is at the slow
corner on the stage's own parasitics (placement estimates, global routes),
hold at the fast corner. Area is the level's own cell area, without the
partitions' or the taps'.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (um2)
   * - ``2026-12-20-top-first-layout`` (placement)
     - ``simd_array``
     - placement
     - -55.6
     - -779
     - -7.4
     - not routed
     - not routed
     - 3,942
   * - ``2026-12-20-top-first-layout`` (clock tree)
     - ``simd_array``
     - clock tree
     - -73.1
     - -203
     - -58.5
     - not routed
     - not routed
     - 4,448
   * - ``2026-12-20-top-first-layout`` (global route)
     - ``simd_array``
     - global route, before repair
     - -152.7
     - -7,257
     - -47.7
     - 0 (3,758 gcell edges over the adjusted capacity, none over the full)
     - not routed
     - 4,448
   * - ``2026-12-20-top-first-layout`` (detailed route)
     - ``simd_array``
     - detailed route, not clean
     - -38.1
     - -83
     - 6.2
     - 0
     - 17,253
     - 4,813
