Release 1.0
===========

Release 1.0 is commit ``5993a88`` (*Caorle-VOR*, section *Releases*). It
was made on 2026-12-22 from a clean clone of that commit, placed beside the
main checkout so that sign-off's lock check could compare the locked limits,
with ``build`` linked to an empty folder. The steps ran one after the other,
each alone on the machine's 15 cores:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - rebuild and sign-off
     - ``make signoff``
     - 2 h 6 min 44 s
     - both levels SIGNOFF PASS, flat timing, scan and reset checks and
       targets pass
   * - slice release
     - ``signoff run signoff/vor_slice.toml --release -j 14``
     - 12 min 40 s
     - SIGNOFF PASS, 29 passed
   * - top release
     - ``signoff run signoff/vor_top.toml --release -j 14``
     - 84 min 53 s
     - SIGNOFF PASS, 30 passed
   * - hand-off views
     - ``make handoff``, then ``make handoff-selftest``
     - 35 s and 4 s
     - 20 views checked, none failed; the self-test failed the check on three damaged copies, as it must (*Hand-off views of release 1.0*)

``make signoff`` rebuilt both levels from the RTL to GDS, the routed ECO
stage included, in 14 min 34 s. Its whole sign-off runs then took 25 min
18 s on the slice and 85 min 14 s on the top, and flat timing, the scan
shift simulations, the reset check and the target script 2 min more. The routed DEFs came out the same as those of
runs slice-e4 and top-e14, which the earlier whole runs signed off (SHA-256
starting ``a48c0aa7f3ce5b7b`` and ``af292ce885349304``). The readability
changes since those runs therefore changed no layout. CI's test command
passed on a fresh clone of the same commit (``make ci``, 15 min 44 s, run at
low priority beside the top's sign-off). The model checks of the slot
lifecycle and the slice pipeline (``make model``) passed on the same commit
in the main checkout, and the lifecycle with early releases found its
counterexample as it must.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS vor_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vor_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing PASS: 88 rows of 88, 0 with negative slack
   SCAN PASS: 16 chains, 9168 flops, flushed in 637 cycles
   SCAN PASS: 96 chains, 58119 flops, flushed in 754 cycles
   XCHECK PASS: control outputs known for 50 cycles after reset
   TARGETS PASS (five times: slice floorplan, placement and route, top placement and route)

   signoff run --release:
   SIGNOFF PASS vor_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vor_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against the earlier whole runs, the lock check now passes at both levels
with the locked limits compared, and the count of passed checks rises by
one at each level for that reason.

Figures
-------

Each figure below is the release run's. Every item of the top's release
report reads as in the whole run of ``make signoff`` just before it, and the
figures equal those of the earlier whole runs of the same layouts. The
README's table was brought up to them (the top's SLVT share had stood at an
older 15.3%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Worst setup slack (all corners, both modes)
     - +3.7 ps at SS (``ft_in[24]`` to its ``ft_out`` flop)
     - +0.3 ps at SS (side 0's return pipe into setup group 11)
   * - Worst hold slack
     - +4.6 ps at FF (``ft_in[1]`` to its ``ft_out`` flop)
     - +3.3 ps at FF (``sm3_wr_data[424]`` into slice 3)
   * - Port-register skew against the mean, ``clk``
     - 10.8 / 8.6 / 9.2 ps at SS / TT / FF, 2,088 registers
     - 25.1 / 18.5 / 14.5 ps at SS / TT / FF, 1,670 registers
   * - Static drop, VDD / VSS
     - 0.27% / 0.28% (share 0.6%)
     - 1.91% / 2.02% (share 2.4%)
   * - Power of ``test=workload``, TT
     - 170.1 mW
     - 739.7 mW
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.7% / 99.5%
   * - Flat timing of the top with four slices
     - setup +1.3 ps at SS, hold +5.1 ps at FF, 88 rows of 88
     -
   * - Scan chains
     - 16 of 573 flops, flushed in 637 cycles
     - 96 of 60 to 690 flops (58,119 in all), flushed in 754 cycles
   * - Utilization, floorplan / routed
     - 62.0% / 66.6%
     - 74.1% placed / 75.1% routed (cells and macros over the core)
   * - SLVT share of cells, routed
     - 2.0%
     - 16.0%
   * - Placed cells, routed
     - 49,246
     - 81,243 (278,227 with the four slices)

What failed or went unchecked
-----------------------------

Nothing failed in the release run. The first attempt, started at 16:03
from a clone outside the project's folder, was stopped after 11 minutes,
because its lock check had no locked limits to compare and printed N/A.
The run above replaced it.

These were not checked, or hold without margin:

- The drc deck judged a sample of windows (97 of 483 in the slice, 564 of
  2,816 in the top), the default draw. Two more draws at each level passed
  earlier on the same layouts (*Sign-off runs*).
- LVS traced metal and vias to the cells' pins without extracting devices,
  and the kit has no antenna rules. The SRAMs have no layout and were taken
  as their LEF pins.
- The top is timed through the slices' Liberty views. The flat run confirms
  its slack. The descriptor SRAMs have typical views only, so the paths
  through them and their power are estimates.
- The top's setup passes by +0.3 ps and its hold by +3.3 ps.
- Two of the top's control mutants survive (100 and 105), each with a
  written argument in *Testbench of the repacker*.
- Two lines and one branch of the top are not covered, all in the
  performance counter's saturation at its maximum
  (``vor_top_counter.sv``, lines 45 and 46), which no bench run reaches.
