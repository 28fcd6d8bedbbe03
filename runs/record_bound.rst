Record bound and the landing checks
===================================

Release 1.1's top carried an assertion that fired on legal traffic, and
three checks that decide whether work lands read less than they should.
This record covers the mend of all four and the sign-off of both levels
that followed. The layouts did not change: synthesis of the mended RTL gives
release 1.0's netlist byte for byte, so release 1.1's routed slice and
patched top stand as they were, and both were signed off again on the
mended RTL and bench.

The assertion
-------------

``record_bound`` in ``vor_top`` requires a record granted without
contention to reach the setup port within 10 cycles of its grant. It
fired in two cases that the interface allows.

* A read waits in its slice while any write of its group is on its way to
  the SRAM, whatever slot the write fills. The assertion took a grant with
  nothing outstanding, every credit home and the setup register empty as
  free of contention, so a read granted while its SM still wrote other
  slots of its group, or beside a misaligned write naming the group, fired
  it.
* The property judged the grant 10 edges later, and ``disable iff`` covered
  only the edge of the judgement. A core reset inside the window removed
  the record, and the assertion fired after the reset had ended.

The mended property opens its window at the grant with the same isolation
conditions. It is met when the record is on the setup port within the 10
cycles, when a core reset is seen at any edge of the window, or when a write
naming the record's group is accepted at its slice's SM port from 8 edges
before the grant to the edge before the record is due. *Caorle-VOR
interface*, section *Setup beats*, defines contention in the same words.

The first form of the mend read the slice scheduler's own interlock state
(``u_sliceN.u_scheduler.busy``). It passed every bench run, but the
slice's mutant check replaces the slice with a flattened copy that has no
inner names, and its bench stopped building:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 47 s
        error run: the bench does not build: %Error: rtl/vor_top.sv:486:29: Can't find
        definition of 'u_scheduler' in dotted scope/variable: 'u_slice3.u_scheduler'

The condition was therefore written on the top's ports and arbiter alone.
The 8 edges before the grant cover every write that can still hold the
read: with nothing in flight at the grant, the last earlier read left its
set at least 6 edges before, a write reaches the write queue 3 edges after
it is accepted and leaves it within 3 more once no read holds the set, and
the read reaches the scheduler 2 edges after its grant. That argument is
reasoned from the pipeline and borne out by the bench; no formal proof was
run.

Synthesis of the top from the mended RTL gave a netlist with the same
SHA-256 (``0e67ee9c...``) as before, and the flow's stamps, which follow
the content of each stage's inputs, ran nothing after synthesis. The patch
stage, whose synthesis also reads the mended top, gave ``8_patch.def``
with release 1.1's SHA-256 (``978b22efef5f7e4c``).

The tests
~~~~~~~~~

The bench gained three interlock cases at the end of ``latency`` and nine
resets in ``core_reset`` (*Testbench of the repacker*). They were run on a
copy of the RTL with the top of ``cdc51da``:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Edges from descriptor to beat
     - Old assertion
     - New assertion
   * - Read of slot 0 under its group's last 16 writes
     - ``latency``
     - 27
     - fired
     - silent
   * - Misaligned write of the read's group, 9 or 10 edges after the
       descriptor
     - ``latency``
     - 18 and 19
     - fired at each
     - silent
   * - Misaligned write 5 to 8, 11 or 12 edges after the descriptor
     - ``latency``
     - 17
     - silent
     - silent
   * - Read behind its last write in a full write queue
     - ``latency``
     - 23, and 17 with the reads stopped early
     - silent
     - silent
   * - Core reset first sampled 4 to 6 edges after the descriptor, 8 to 10
       edges long
     - ``core_reset``
     - record lost
     - fired at eight of the nine in the simulator and six in Verilator
     - silent

The full write queue cannot trip the old assertion, because the reads that
fill the queue are still in flight when the read behind the last write is
granted. For the resets at ``D+5`` for 10 edges and ``D+6`` for 9, the
internal reset ends on the very edge of the judgement, and the two
simulators sample ``disable iff`` on different sides of it. With
``NUM_SETS = 1`` (a scratch copy of the package, not built in CI), the
``latency`` run passes on the new top and the old top fires on the same
cases.

Each interlock case fails the run unless its read comes later than a read
alone, so the cases keep reaching the interlock. On a copy whose scheduler
never holds a read, all three failed with "... so it never waited at the
interlock". ``make record-bound-selftest`` (in CI) runs ``latency`` on the
RTL, which must pass, and on a copy with one more return-pipeline stage,
whose records take 11 cycles from their grant. That run must fail on the
assertion's message, and it did, at the first isolated triangle.

An unheld write naming the read's group is not in the bench: it needs a
read of a free group, whose data the scoreboard cannot check.

The slack check
---------------

``check_slack.py`` kept only the part of a hold figure's name before the
first ``/``, so the pending row ``vor_top:slack:hold/shift/*`` excused
``hold/slow`` and ``hold/fast`` as well. Each figure's whole key is now
matched against each row. On a summary with setup +1.0, hold -20.0 at SS,
-30.0 at FF and shift hold +2.0 ps, with that single row, the old script
printed OPEN for both functional hold misses and exited 0. The new one
fails on both, and ``make slack-selftest`` holds that case.

CI read only the 7_eco summaries, and release 1.1 ships the top's
``8_patch``. The stage's own summary gives setup -0.4 ps there, on
``pd_valid`` into the descriptor queue's write buffer. The stages time
setup in a session with all three corners loaded, and in that session the
port budgets' reference register at SS is another than with the slow
corner alone, which is how sign-off and flat timing time setup:

.. list-table::
   :header-rows: 1

   * - Reading of ``8_patch``
     - Reference register
     - Setup
   * - stage summary, three corners loaded
     - ``u_merger.slice[0].record[1].group[0].high_part[124]``, late 578.8 ps
     - -0.4 ps
   * - slow corner alone (``make top-slack``)
     - ``side[0].u_return_pipe.beat_data[267]``
     - +0.7 ps
   * - flat timing, slow corner alone
     -
     - +0.7 ps
   * - sign-off (release 1.1)
     - ``u_merger.slice[2].record[2].group[1].high_part[73]``, late 579.6 ps
     - +0.285 ps

The candidates lie within 0.01 ps of the mean arrival by the midpoint of
early and late, while their late arrivals spread from 576.9 to 578.8 ps,
so the pick moves the figure by up to 2 ps. The router's and sign-off's
extractions also differ by a few percent on single nets (4.62 against
4.17 fF on ``clknet_leaf_349_clk``), which puts 6 ps more on that path's
capture clock in sign-off's reading. The router timing sign-off's SPEF
read +0.08 ps, and sign-off's script on the router's SPEF +0.3 ps.

CI now runs a step of its own on each shipped stage (the slice's
``7_eco``, the top's ``7_eco`` of release 1.0 and its ``8_patch``): the
stage's database in a session with the slow corner alone, extracted as the
stage does, whose setup replaces the summary's in ``STAGE.slack.txt``. The
check reads that file. The figures are +2.5, +1.3 and +0.7 ps, with hold as
in the stage summaries. The stage summary's -0.4 ps stays in the runs
table as the flow's reading.

Flat timing
-----------

Flat timing now times hold at SS as well, in both modes and every context
(*Slice port budgets*, section *Hold at SS*). The sessions are named
``context.corner.check.mode``, and the table has 132 rows.

Sign-off
--------

Both levels were signed off again from a clean clone of commit
``3935857``, placed beside the main checkout so that the lock check could
compare the locked limits, with ``build`` linked to an empty folder.
``make signoff SIGNOFF_JOBS=8`` took 4 h 27 min, with CI's test command
running beside it for an hour of that (the whole run of the patched top
took 3 h 13 min, against 84 min 42 s in release 1.1's run).

.. code-block:: text

   vor_slice 7_eco.def: a48c0aa7f3ce5b7b, as released
   vor_top 7_eco.def: af292ce885349304, as released
   SIGNOFF PASS vor_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vor_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing PASS: 132 rows of 132, 0 with negative slack
   SCAN PASS: 16 chains, 9168 flops, flushed in 637 cycles
   SCAN PASS: 96 chains, 58135 flops, flushed in 754 cycles
   XCHECK PASS: control outputs known for 50 cycles after reset
   TARGETS PASS (six times)

Every figure of both whole runs equals release 1.1's (*Release 1.1*,
section *Figures*): the slice's setup +3.7 ps and hold +4.6 ps, the patched
top's setup +0.285 ps and hold +3.25 ps, port-register skew 25.1 ps at SS,
static drop 1.91% and 2.02%, 739.7 mW, 740 cells added and none moved, and
1,303 nets rerouted. The record check found all 18 recorded figures of the
top within their bounds. Mutants are 30 of 30 and 20 of 20 on the slice,
and 30 of 30 and 17 of 20 on the patched top with the same three
survivors (98, 103 and 109), so the new cases caught no mutant that the
bench missed before. Coverage stays at 100% of lines and branches on both.

.. list-table:: Flat timing of the patched top with its four slices (ps)
   :header-rows: 1

   * - Session
     - Functional
     - Shift
   * - Setup at SS
     - +0.7
     - +34.4
   * - Hold at SS
     - +12.4
     - +12.4
   * - Hold at FF
     - +5.1
     - +5.1

CI's test command passed on a fresh clone of ``3935857`` in 67 min 33 s
and on one of ``d54df59`` in 65 min 10 s, each beside the sign-off run.
The commit of this record changes documents alone, so its build files
equal ``d54df59``'s.

Not done
--------

* The release bars (``signoff run --release``) were not run again, for
  want of time: a top run takes 1.5 to 3 hours.
* The 8 cycles before the grant in ``record_bound`` rest on the pipeline
  argument above, not on a formal proof.
* An unheld write of the read's group is not driven by the bench.
* The stages' own summaries still time setup with every corner loaded;
  only the slack check reads the session with the slow corner alone.
