Design review
=============

The plan was checked against the requirements by working concrete cases
through it. Each fault below was shown with a failing case. The plan carries
every fix, and a row stays open until the test or run named in it passes.
Every row is now closed by the release run of commit ``5993a88`` (*Release
1.0*) or by the model checks on that commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - One merger record per slice, held from grant to the setup register
       for about nine cycles. A round-robin strip grants slices 0 to 3 at
       cycles 0 to 3, and the next request for slice 0 waits until cycle 9,
       so strips run at about 0.44 triangles per cycle.
     - high
     - Several records per slice, written straight from each slice's return
       pipeline under clock-gated enables and counted per slice by the
       arbiter (four per slice, see S2).
     - bench ``test=workload`` (``FIGURE strip_triangles_per_cycle`` against
       0.99) and ``test=setup_stall`` (su_ready dropped for 1 to 20 cycles,
       no beat lost)
       (both pass in the release run: 1.000 triangles per cycle)
     - closed by the release run
   * - R2
     - The latency table left out the SRAM's own edge. Address flops, SRAM
       and capture flops take three edges, so a record reached the setup
       register at edge 10 with no margin.
     - high
     - Set and half select before the capture flop, a single
       select-and-unrotate stage, and beat 1 straight into the setup
       register, which gives edge 9.
     - the top's assertion of the 10-cycle bound, bench ``test=latency``,
       and placed timing of the unrotate stage at SS
       (all pass in the release run, where the slice's routed slack at
       SS is +3.7 ps on its worst path, an ``ft_in`` input)
     - closed by the release run
   * - R3
     - Macro power was counted twice (the SRAM Liberty already charges 4.0 mW
       a clocked macro at 1.5 GHz), and at that density a 50 um bump grid
       gave the top about 4% of drop against its share.
     - high
     - No added macro power beyond the Liberty's, each macro's clock gated by
       its access, bumps as feed points across their pads, and the drop
       split as 0.6% for the slice and 2.4% for the top (but see S3).
     - the sign-off ir check at both levels on the workload's activity, in
       the whole runs of the final layouts (both pass: 0.27% VDD and 0.28%
       VSS in the slice on run slice-e4, 1.91% and 2.02% in the top on run
       top-e14, whose M7 and M8/M9 grid the top's first whole run at 3.6%
       led to; on the earlier layouts slice-e1 and top-e6, 0.36% / 0.40%
       and 1.89% / 2.00%; the release run reads the same as slice-e4 and
       top-e14)
     - closed by the release run
   * - R4
     - A write of component 3 under a full mask followed by one under mask
       0x00000001 rewrites both halves of pair 0, so lane 1 silently takes
       the second write's data.
     - medium
     - The port rule that a component is exported once per group with both
       lanes of each enabled pair final, and the stated outcome that a later
       write overwrites the partner lane.
     - bench ``test=overwrite``
       (passes in the release run)
     - closed by the release run
   * - R5
     - Three stage registers ahead of a four-entry write queue with ready
       counting the queue alone: an SM writing every cycle while reads hold
       its set gets seven writes accepted for four places.
     - medium
     - Ready counts every accepted write that has not reached its SRAM, and
       the capacity lets the SM write every cycle while its set is free.
     - bench ``test=set_busy`` with the slice's occupancy assertion, and the
       slice pipeline model
       (passes; from the ports, four merger records per slice cap a
       slice's reads at about one in three cycles, so reads alone never hold
       a set for 16 cycles, and the 16-cycle rule is covered by the model
       alone; ``set_busy`` passes in the release run, and ``make model``
       passed on the release commit)
     - closed by the release run for the ready rule, and by the model for
       the 16-cycle rule
   * - R6
     - 62% utilization had no stated point of measurement, while SRAM hold
       buffers and repair add several points by route.
     - medium
     - Utilization is cell plus macro area over the core at floorplan, from
       the scan-inserted netlist, reported at floorplan, placement and route.
     - the floorplan and scan target script in CI
       (62.0% at the slice's floorplan and 66.6% routed, in the release
       run)
     - closed by the release run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Warp A's writes of slots 0 and 1 of group G are accepted and those of
       lanes 2 and 3 still wait in the SM. The distributor releases G with
       a triangle that names only slots 0 and 1, G is handed to warp B, and
       A's late write lands in B's vertices with no error.
     - high
     - The distributor may set ``rel`` only after every write that the SM
       will make to the group has been accepted, including slots that no
       triangle names (interface specification, "Descriptors and
       releases").
     - the lifecycle model (the broken rule as a switch gives the
       counterexample), and the bench's lifecycle case of release, new
       hand-out and rewrite
       (both pass, the bench in the release run and ``make model`` on the
       release commit, which also sees the counterexample)
     - closed by the release run and the model
   * - S2
     - Three merger records per slice and a strip dealt to the SMs in pairs
       (0, 0, 1, 1, 2, 2, 3, 3). Record 9 needs record 0's place, which is
       freed at edge X and granted at X+1, so it reaches setup at X+10 where
       full rate needs X+9. Ten records take eleven cycles.
     - medium
     - Four records per slice, sixteen in all.
     - bench ``test=pairs``, which fails below 0.99 triangles per cycle
       (1.000 triangles per cycle in the release run)
     - closed by the release run
   * - S3
     - Access-gated macro clocks leave 12 of 32 macros clocked in a strip, so
       the Liberty's energy gives about 48 mW a slice against 96 mW at the
       assumed 3 mW for each accessed macro. At the top the slices are
       macros with no power of their own.
     - medium
     - The slice's IR run charges every accessed macro at least 3 mW, and the
       top's IR run applies each slice's total current at its supply pins.
     - the sign-off ir check at both levels (both pass: the slice's run
       adds 3 mW to each of its 32 SRAMs, accessed or not, on top of their
       Liberty power, and the top's run charges each slice the 170.1 mW of
       the slice's own run; whole runs of the layouts of runs slice-e4 and
       top-e14, and again in the release run)
     - closed by the release run
