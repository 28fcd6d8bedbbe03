Release 1.1
===========

Release 1.1 is commit ``890a497`` (*Caorle-VOR*, section *Releases*). It
ships the unchanged slice of release 1.0 and the top with the presettable
counts, patched on release 1.0's routed top (*Presettable counts: the patch
on the routed top*). It was made on 2026-12-23 from a clean clone of that
commit, placed beside the main checkout so that sign-off's lock check could
compare the locked limits, with ``build`` linked to an empty folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - rebuild and sign-off
     - ``make signoff SIGNOFF_JOBS=8``
     - 1 h 57 min 37 s
     - slice and patched top SIGNOFF PASS; release 1.0's DEFs as released;
       flat timing, scan and reset checks and targets pass
   * - slice release
     - ``signoff run signoff/vor_slice.toml --release -j 6``
     - 25 min 3 s, beside ``make signoff``
     - SIGNOFF PASS, 29 passed
   * - patched top release, first attempt
     - ``signoff run signoff/vor_top_eco.toml --release -j 7``
     - stopped after 7 min 13 s
     - killed by the kernel when memory ran out (exit 137), see below
   * - patched top release
     - ``signoff run signoff/vor_top_eco.toml --release -j 14``, after the
       hand-off
     - 86 min 50 s
     - SIGNOFF PASS, 31 passed
   * - hand-off views
     - ``make handoff``, then ``make handoff-selftest``
     - 35 s and 3 s
     - 20 views checked, none failed; the self-test failed the check on
       three damaged copies, as it must

``make signoff`` rebuilt both levels of release 1.0 from the RTL to GDS and
the patch on the top in 11 min 47 s. ``make release-1.0-layouts`` then found
both routed DEFs of release 1.0 as released (SHA-256 starting
``a48c0aa7f3ce5b7b`` and ``af292ce885349304``), and the patched top's DEF
came out as that of run top-patch1 (``978b22efef5f7e4c``). The whole
sign-off runs took 19 min 12 s on the slice and 84 min 42 s on the patched
top, and flat timing, the scan shift simulations, the reset check and the
target script 1 min 43 s more.

The first release run of the patched top started beside the whole runs of
``make signoff``, and a fresh clone's CI ran on the machine at the same
time. Seven minutes in, the kernel stopped its sign-off process at 17.7 GB
for want of memory. We stopped the CI run, let ``make signoff`` finish
and ran the patched top's release run again after the hand-off, with a
second CI run at low priority beside it.

CI's test command (``make ci``) passed on a fresh clone of the records
commit ``725d7d4``, whose build files equal the release commit's, in 29 min
50 s alone on the machine. It builds and checks the patch after release 1.0's
top: the equivalence proofs and their self-test, the early sign-off, the
scan shift, the target script and the release 1.0 layout check. An earlier
CI run on ``079c9dd`` passed in 52 min 21 s at low priority beside the
patched top's release run.

Verdicts
--------

.. code-block:: text

   make signoff:
   vor_slice 7_eco.def: a48c0aa7f3ce5b7b, as released
   vor_top 7_eco.def: af292ce885349304, as released
   SIGNOFF PASS vor_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vor_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing PASS: 88 rows of 88, 0 with negative slack
   SCAN PASS: 16 chains, 9168 flops, flushed in 637 cycles
   SCAN PASS: 96 chains, 58135 flops, flushed in 754 cycles
   XCHECK PASS: control outputs known for 50 cycles after reset
   TARGETS PASS (six times: slice floorplan, placement and route, top
   placement and route of release 1.0, and the patched top)

   signoff run --release:
   SIGNOFF PASS vor_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vor_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The patched top passes two checks more than release 1.0's top: frozen,
against release 1.0's routed DEF, and levels, which finds the slice judged
by its own run. Its record check compared all 16 recorded figures, the four
copied from run eco_try2 among them, and every one lay within its bound.

Figures
-------

Each figure is the release run's (``make signoff``), against release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - Release 1.1 top
   * - Worst setup slack (all corners, both modes)
     - +0.323 ps at SS
     - +0.285 ps at SS (side 0's return pipe into setup group 11)
   * - Worst hold slack
     - +3.29 ps at FF
     - +3.25 ps at FF (``sm3_wr_data[424]`` into slice 3)
   * - Port-register skew against the mean, ``clk``
     - 25.1 / 18.5 / 14.5 ps at SS / TT / FF
     - 25.1 / 18.5 / 14.5 ps, 1,670 registers
   * - Static drop, VDD / VSS
     - 1.91% / 2.02%
     - 1.91% / 2.02% (share 2.4%)
   * - Power of ``test=workload``, TT
     - 739.7 mW
     - 739.7 mW
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 17 of 20 (survivors 98, 103 and 109)
   * - Coverage, lines / branches
     - 99.7% / 99.5%
     - 100% (592 of 592) / 100% (197 of 197)
   * - Flat timing with four slices
     - setup +1.3 ps at SS, hold +5.1 ps at FF
     - setup +0.7 ps at SS, hold +5.1 ps at FF, 88 rows of 88
   * - Scan chains
     - 96, 58,119 flops, flushed in 754 cycles
     - 96, 58,135 flops, flushed in 754 cycles
   * - Placed cells, routed
     - 81,243
     - 81,983 (740 added, none moved, resized or removed)
   * - Nets routed again, by sign-off's count
     -
     - 1,303 (the stage's 1,277 and 26 that the router redrew)
   * - SLVT share of cells, routed
     - 16.0%
     - 15.9%
   * - Synthesized cells
     - 38,039
     - 38,056

The slice's figures equal release 1.0's (*Release 1.0*, section
*Figures*). The ECO's goals read ``cells_moved`` 0 (at most 0),
``cells_added`` 740 (at most 1,328, twice the patch's 664 synthesized
cells and registers) and ``nets_rerouted`` 1,303 (recorded). The slack
figures that fell below release 1.0's are explained by their paths in the
patch's run record.

Release bars of the patched top
-------------------------------

The second ``--release`` run of the patched top gave SIGNOFF PASS with 31
checks passed and nothing open. Every figure and every item of its report
reads as in the whole run of ``make signoff`` before it, apart from the
folder names and the bench's simulation time (8.1 s against 7.5 s).

Hand-off
--------

``make handoff`` built the views of the patched top (``8_patch``) beside the
unchanged slice's (``7_eco``). The manifest's head reads:

.. code-block:: text

   Caorle-VOR hand-off: vor_top with four vor_slice, stages vor_top 8_patch, vor_slice 7_eco
   commit 890a497

The slice's files are those of release 1.0. The top's GDS, LEF, Liberty at
each corner, netlist and SPEF are new, and its SDCs are the released ones,
since the constraints did not change.

Not checked
-----------

The same gaps as release 1.0 remain (*Integration notes*, section *Not
checked, and open*). In addition, the patch left 181 cells of the old count
logic without a load, the router redrew 26 released nets beside the patch,
and the new inputs ``apb_wdata[31:16]`` have no buffer at their pins.
