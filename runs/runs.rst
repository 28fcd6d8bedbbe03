Runs
====

Each row is one run of the flow at the stage it reached. Slack is at SS,
from placement parasitics before routing, with ideal clocks before the
clock tree. Overflow is the global router's total over all layers on the
placed design. Area is standard-cell area without taps. Figures of the top
rest on the slices' abstract views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - top-p1
     - vor_top
     - 4_place
     - -403.5
     - -18,204.7
     - 18.5
     - 48,103
     - not routed
     - not kept
     - ``vor_top_place.rst``
   * - top-p2
     - vor_top
     - 4_place
     - -426.0
     - -14,104.4
     - 26.0
     - 118,378
     - not routed
     - not kept
     - ``vor_top_place.rst``
   * - top-p3
     - vor_top
     - 4_place
     - 28.5
     - 0
     - 28.6
     - 162,727
     - not routed
     - not kept
     - ``vor_top_place.rst``
   * - top-p4
     - vor_top
     - 4_place
     - 15.1
     - 0
     - 29.0
     - 320,252
     - not routed
     - 11,560
     - ``vor_top_place.rst``
   * - top-p5
     - vor_top
     - 4_place
     - 16.7
     - 0
     - 28.8
     - 113,477
     - not routed
     - 11,219
     - ``vor_top_place.rst``
   * - top-p6
     - vor_top
     - 4_place
     - 25.0
     - 0
     - 30.0
     - 195,162
     - not routed
     - 11,081
     - ``vor_top_place.rst``
   * - top-p7
     - vor_top
     - 4_place
     - 39.7
     - 0
     - 29.9
     - 49,267
     - not routed
     - 11,064
     - ``vor_top_place.rst``
   * - top-p8
     - vor_top
     - 4_place
     - 39.5
     - 0
     - 30.2
     - 107,615
     - not routed
     - 11,028
     - ``vor_top_place.rst``
   * - top-p9
     - vor_top
     - 4_place
     - 32.0
     - 0
     - 28.9
     - 46,806
     - not routed
     - 11,102
     - ``vor_top_place.rst``
   * - top-p10
     - vor_top
     - 4_place
     - 30.6
     - 0
     - 29.4
     - 49,028
     - not routed
     - 11,264
     - ``vor_top_place.rst``
   * - top-p11
     - vor_top
     - 4_place
     - 40.0
     - 0
     - 29.7
     - 54,380
     - not routed
     - 11,376
     - ``vor_top_place.rst``
   * - top-p12
     - vor_top
     - 4_place
     - 7.6
     - 0
     - 28.8
     - 44,963
     - not routed
     - 11,345
     - ``vor_top_place.rst``
   * - top-p13
     - vor_top
     - 4_place
     - 21.8
     - 0
     - 29.5
     - 50,294
     - not routed
     - not kept
     - ``vor_top_place.rst``
   * - top-p14
     - vor_top
     - 4_place
     - 21.9
     - 0
     - 29.5
     - 50,090
     - not routed
     - 11,364
     - ``vor_top_place.rst``
   * - top-c1
     - vor_top
     - 5_cts
     - -54.4
     - -304.0
     - 7.4 (SS), 4.7 (FF)
     - not run
     - not routed
     - 13,049
     - ``vor_top_cts.rst``
   * - top-c2
     - vor_top
     - 5_cts
     - -71.2
     - -257.6
     - 7.0 (SS), -16.8 (FF)
     - not run
     - not routed
     - 13,001
     - ``vor_top_cts.rst``
   * - top-c3
     - vor_top
     - 5_cts
     - -61.6
     - -597.4
     - 13.4 (SS), 5.2 (FF)
     - not run
     - not routed
     - 13,512
     - ``vor_top_cts.rst``
   * - top-c4
     - vor_top
     - 5_cts
     - -94.0
     - -4,054.2
     - 5.8 (SS), 3.9 (FF)
     - not run
     - not routed
     - not kept
     - ``vor_top_cts.rst``
   * - top-c5
     - vor_top
     - 5_cts
     - -72.6
     - -360.3
     - 6.5 (SS), 4.7 (FF)
     - not run
     - not routed
     - 12,838
     - ``vor_top_cts.rst``
