Runs
====

Each row is one run of the layout flow, with its figures at the last stage
it reached. Setup is at SS. Slack comes from placement parasitics before
global routing, from global routes at that stage and from extracted wires
once routed. Hold is given at SS and FF, and a placement with ideal clocks
has hold at SS only. Overflow is that of the last global route, and the DRC
count is the router's. Cell area leaves out taps, fillers and macros, and
utilization counts cells and macros over the core. Figures of the top rest
on the slices' abstract views, so they are estimates. At the routed ECO
stage, each corner's hold counts from the reference register that sign-off
takes at that corner. The records beside this file tell why a run was made
and what it decided. The final layouts are those of runs slice-e4 and
top-e14, *Sign-off runs* records their sign-off, and *Release 1.0* the
release run that rebuilt them from a clean checkout. Release 1.1's top is
run top-patch1, a patch on top-e14 (*Presettable counts: the patch on the
routed top*). Its WNS is the stage's reading with all three corners loaded,
where the port budgets' reference register at SS is another than with the
slow corner alone. CI's slack check times each shipped stage with the slow
corner alone, as sign-off does, and reads +0.7 ps there (*Record bound and
the landing checks*).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - slice-p1
     - vor_slice
     - placement
     - +65.3
     - 0
     - +8.1 / not run
     - 0
     - not routed
     - 5,706
     - 63.0%
     - none
   * - slice-c1
     - vor_slice
     - clock tree
     - +8.5
     - 0
     - -200.4 / -124.6
     - not run
     - not routed
     - 6,822
     - 65.5%
     - :doc:`vor_slice_sram_clocks`
   * - slice-c2
     - vor_slice
     - clock tree
     - +46.2
     - 0
     - +14.2 / +5.4
     - not run
     - not routed
     - 6,421
     - 64.6%
     - :doc:`vor_slice_hold`
   * - slice-r1
     - vor_slice
     - detailed route
     - +47.0
     - 0
     - +27.7 / +7.6
     - 0
     - 0
     - 6,855
     - 65.6%
     - :doc:`vor_slice_route`
   * - slice-r2
     - vor_slice
     - detailed route
     - +41.1
     - 0
     - +23.3 / +7.8
     - 0
     - 0
     - 6,856
     - 65.6%
     - :doc:`vor_slice_route`
   * - slice-r3
     - vor_slice
     - detailed route
     - +43.3
     - 0
     - +21.5 / +8.6
     - 0
     - 0
     - 6,914
     - 65.7%
     - :doc:`vor_slice_pins`
   * - slice-r4
     - vor_slice
     - detailed route
     - +43.2
     - 0
     - +10.3 / +5.1
     - 0
     - 0
     - 6,743
     - 65.3%
     - :doc:`vor_slice_pins`
   * - top-p1
     - vor_top
     - placement
     - -403.5
     - -18,204.7
     - +18.5
     - 48,103
     - not routed
     - not kept
     - not kept
     - :doc:`vor_top_place`
   * - top-p2
     - vor_top
     - placement
     - -426.0
     - -14,104.4
     - +26.0
     - 118,378
     - not routed
     - not kept
     - not kept
     - :doc:`vor_top_place`
   * - top-p3
     - vor_top
     - placement
     - +28.5
     - 0
     - +28.6
     - 162,727
     - not routed
     - not kept
     - not kept
     - :doc:`vor_top_place`
   * - top-p4
     - vor_top
     - placement
     - +15.1
     - 0
     - +29.0
     - 320,252
     - not routed
     - 11,560
     - not kept
     - :doc:`vor_top_place`
   * - top-p5
     - vor_top
     - placement
     - +16.7
     - 0
     - +28.8
     - 113,477
     - not routed
     - 11,219
     - not kept
     - :doc:`vor_top_place`
   * - top-p6
     - vor_top
     - placement
     - +25.0
     - 0
     - +30.0
     - 195,162
     - not routed
     - 11,081
     - not kept
     - :doc:`vor_top_place`
   * - top-p7
     - vor_top
     - placement
     - +39.7
     - 0
     - +29.9
     - 49,267
     - not routed
     - 11,064
     - not kept
     - :doc:`vor_top_place`
   * - top-p8
     - vor_top
     - placement
     - +39.5
     - 0
     - +30.2
     - 107,615
     - not routed
     - 11,028
     - not kept
     - :doc:`vor_top_place`
   * - top-p9
     - vor_top
     - placement
     - +32.0
     - 0
     - +28.9
     - 46,806
     - not routed
     - 11,102
     - not kept
     - :doc:`vor_top_place`
   * - top-p10
     - vor_top
     - placement
     - +30.6
     - 0
     - +29.4
     - 49,028
     - not routed
     - 11,264
     - not kept
     - :doc:`vor_top_place`
   * - top-p11
     - vor_top
     - placement
     - +40.0
     - 0
     - +29.7
     - 54,380
     - not routed
     - 11,376
     - not kept
     - :doc:`vor_top_place`
   * - top-p12
     - vor_top
     - placement
     - +7.6
     - 0
     - +28.8
     - 44,963
     - not routed
     - 11,345
     - not kept
     - :doc:`vor_top_place`
   * - top-p13
     - vor_top
     - placement
     - +21.8
     - 0
     - +29.5
     - 50,294
     - not routed
     - not kept
     - not kept
     - :doc:`vor_top_place`
   * - top-p14
     - vor_top
     - placement
     - +21.9
     - 0
     - +29.5
     - 50,090
     - not routed
     - 11,364
     - 74.3%
     - :doc:`vor_top_place`
   * - top-c1
     - vor_top
     - clock tree
     - -54.4
     - -304.0
     - +7.4 / +4.7
     - not run
     - not routed
     - 13,049
     - not kept
     - :doc:`vor_top_cts`
   * - top-c2
     - vor_top
     - clock tree
     - -71.2
     - -257.6
     - +7.0 / -16.8
     - not run
     - not routed
     - 13,001
     - not kept
     - :doc:`vor_top_cts`
   * - top-c3
     - vor_top
     - clock tree
     - -61.6
     - -597.4
     - +13.4 / +5.2
     - not run
     - not routed
     - 13,512
     - not kept
     - :doc:`vor_top_cts`
   * - top-c4
     - vor_top
     - clock tree
     - -94.0
     - -4,054.2
     - +5.8 / +3.9
     - not run
     - not routed
     - not kept
     - not kept
     - :doc:`vor_top_cts`
   * - top-c5
     - vor_top
     - clock tree
     - -72.6
     - -360.3
     - +6.5 / +4.7
     - not run
     - not routed
     - 12,838
     - not kept
     - :doc:`vor_top_cts`
   * - top-p15
     - vor_top
     - placement
     - +24.3
     - 0
     - +28.3
     - 0
     - not routed
     - not kept
     - not kept
     - :doc:`vor_top_congestion`
   * - top-p16
     - vor_top
     - placement
     - +25.5
     - 0
     - +25.4
     - 0
     - not routed
     - not kept
     - not kept
     - :doc:`vor_top_congestion`
   * - top-p17
     - vor_top
     - placement
     - +42.9
     - 0
     - +24.6
     - 0
     - not routed
     - 11,184
     - 74.2%
     - :doc:`vor_top_congestion`
   * - top-c6
     - vor_top
     - clock tree
     - +1.3
     - 0
     - +10.6 / +5.4
     - not run
     - not routed
     - 13,306
     - 75.0%
     - :doc:`vor_top_route`
   * - top-r1
     - vor_top
     - detailed route
     - +5.5
     - 0
     - +18.2 / +6.1
     - 0
     - 0
     - 14,925
     - 75.6%
     - :doc:`vor_top_route`
   * - top-r2
     - vor_top
     - detailed route
     - +5.2
     - 0
     - +7.8 / +5.1
     - 0
     - 0
     - 13,746
     - 75.2%
     - :doc:`vor_top_route`
   * - top-r3
     - vor_top
     - detailed route
     - +0.2
     - 0
     - +7.9 / +5.0
     - 0
     - 0
     - 13,723
     - 75.2%
     - :doc:`vor_top_route`
   * - top-r4
     - vor_top
     - detailed route
     - -32.5
     - -659.1
     - +6.6 / +5.0
     - 0
     - 0
     - 13,987
     - 75.3%
     - :doc:`vor_top_route`
   * - top-r5
     - vor_top
     - detailed route
     - -3.0
     - -3.0
     - +10.8 / +5.2
     - 0
     - 0
     - 13,691
     - 75.1%
     - :doc:`vor_top_route`
   * - top-r6
     - vor_top
     - detailed route
     - +3.3
     - 0
     - +11.9 / +5.4
     - 0
     - 0
     - 14,087
     - 75.3%
     - :doc:`vor_top_route`
   * - slice-e1
     - vor_slice
     - routed ECO
     - +54.4
     - 0
     - +7.7 / +4.4
     - not run
     - 0
     - 6,749
     - 65.3%
     - :doc:`vor_eco_hold`
   * - top-r7
     - vor_top
     - detailed route
     - 0.0
     - 0
     - +10.2 / +5.2
     - 0
     - 0
     - 13,514
     - 75.1%
     - :doc:`vor_eco_hold`
   * - top-e1
     - vor_top
     - routed ECO
     - +1.8
     - 0
     - +10.8 / +5.2
     - not run
     - 0
     - 13,517
     - 75.1%
     - :doc:`vor_eco_hold`
   * - top-e2
     - vor_top
     - routed ECO
     - -14.3
     - -20.3
     - +26.4 / +18.8
     - not run
     - not counted
     - 14,846
     - not counted
     - :doc:`vor_top_shift_hold`
   * - top-e3
     - vor_top
     - routed ECO
     - +1.8
     - 0
     - +10.8 / +5.2
     - not run
     - 0
     - 13,521
     - 75.1%
     - :doc:`vor_top_shift_hold`
   * - top-e4
     - vor_top
     - routed ECO
     - +1.8
     - 0
     - +10.8 / +5.2
     - not run
     - 0
     - 13,507
     - 75.1%
     - :doc:`vor_top_hold_recovery`
   * - top-e5
     - vor_top
     - routed ECO
     - +1.5
     - 0
     - +5.4 / +5.1
     - 1 edge
     - 0
     - 13,961
     - 75.2%
     - :doc:`vor_top_power_grid`
   * - top-e6
     - vor_top
     - routed ECO
     - +9.2
     - 0
     - +8.0 / +5.1
     - 1 edge
     - 0
     - 13,287
     - 75.0%
     - :doc:`vor_top_power_grid`
   * - top-e7
     - vor_top
     - routed ECO
     - +1.3
     - 0
     - +8.7 / +5.1
     - 1 edge
     - 0
     - 13,218
     - 75.0%
     - :doc:`vor_top_port_skew` (not adopted)
   * - top-e8
     - vor_top
     - routed ECO
     - +11.5
     - 0
     - +8.0 / +5.1
     - 1 edge
     - 0
     - 13,287
     - 75.0%
     - :doc:`vor_top_port_skew`
   * - top-e9
     - vor_top
     - routed (stopped in the ECO)
     - +6.0
     - 0
     - +5.7 / not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - :doc:`vor_budget_second` (not adopted)
   * - top-e10
     - vor_top
     - routed ECO
     - +2.1
     - 0
     - +7.9 / +4.2
     - not kept
     - not kept
     - 13,324
     - 75.0%
     - :doc:`vor_budget_second`
   * - slice-e2
     - vor_slice
     - routed ECO
     - -0.6
     - -0.9
     - +18.7 / -0.7
     - not kept
     - not kept
     - 6,676
     - 65.2%
     - :doc:`vor_budget_second` (not adopted)
   * - top-e11
     - vor_top
     - routed ECO
     - +3.1
     - 0
     - not kept / +5.1
     - not kept
     - not kept
     - 13,466
     - not kept
     - :doc:`vor_budget_second` (not adopted)
   * - slice-e3
     - vor_slice
     - routed ECO
     - -3.7
     - -4.6
     - +18.7 / +0.7
     - not kept
     - not kept
     - 6,676
     - not kept
     - :doc:`vor_budget_second` (not adopted)
   * - slice-e4
     - vor_slice
     - routed ECO
     - +2.5
     - 0
     - +18.4 / +3.8
     - 0
     - 0
     - 7,335
     - 66.6%
     - :doc:`vor_budget_second`
   * - top-e12
     - vor_top
     - routed (stopped in the ECO)
     - +0.5
     - 0
     - +10.9 / not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - :doc:`vor_budget_second` (not adopted)
   * - top-e13
     - vor_top
     - routed ECO
     - -8.1
     - -228.5
     - +12.4 / +5.1
     - not kept
     - not kept
     - 13,676
     - not kept
     - :doc:`vor_top_port_skew` (not adopted)
   * - top-e14
     - vor_top
     - routed ECO
     - +1.3
     - 0
     - +12.4 / +5.1
     - 0
     - 0
     - 13,630
     - 75.1%
     - :doc:`vor_budget_second`, :doc:`vor_top_port_skew`
   * - top-patch1
     - vor_top
     - functional patch on top-e14 (``8_patch``)
     - -0.4
     - -0.4
     - +12.4 / +5.1
     - 0
     - 0
     - 13,706
     - 75.2%
     - :doc:`vor_top_patch`
   * - top-patch2
     - vor_top
     - functional patch on top-e14 (``8_patch``), with buffers at the new
       inputs; dropped, flat timing -3.6 ps
     - -0.4
     - -0.4
     - +12.4 / +5.1
     - 0
     - 0
     - 13,707
     - 75.2%
     - :doc:`vor_top_patch`
