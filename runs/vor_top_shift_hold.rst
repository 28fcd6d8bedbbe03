Shift-mode hold at the top
==========================

Sign-off's slack on the top's layout of run top-e1 failed shift-mode hold
at every corner on 15 to 17 ends, each a ``scan_in`` port into the first
flop of its chain:

.. code-block:: text

   hold/shift/SS  -79.4 ps  scan_in[0] to side[0].u_feedthrough.so_out[9]/SI
   hold/shift/TT  -63.3 ps
   hold/shift/FF  -55.3 ps

Flat timing of the same layouts gave -47.2 ps at FF on the same paths.

Cause
-----

The functional constraints declare every path from ``scan_in`` false, since
no flop takes ``scan_in`` with ``scan_en`` low, and the flow read only those
constraints. Reading the shift-mode constraints after them did not help: a
constraint read adds to what was read before, so the false paths stayed, and
the timer found no path from ``scan_in[0]`` at all. The first flop of that
chain stands at the west edge beside the port, behind 1 buffer, and its
clock arrives 84 ps after the reference register's.

Runs
----

**top-e2** (failed). The ECO read the shift-mode constraints with
``scan_en`` held at 1 and repaired hold at every corner at a margin of 20 ps.
With ``scan_en`` at 1 the timer passes no clock edge through a clock gate,
so the gated registers were unclocked and left out of the mean clock
arrival, and the reference register moved. Its 7_eco_before report gave
shift-mode hold equal to functional hold, and the false paths were still
there. With ``scan_en`` free and the false paths taken off, the repair at
20 ps padded 21,400 ends with 21,308 buffers, because every end within 20 ps
in either mode counted. The flow's setup fell from +1.8 to -14.3 ps (TNS
-20.3 ps), with 100,348 cells and 14,846 um2 of cell area. The layout was
routed with no wiring faults and then dropped before its GDS.

**top-e3**. The ECO now reads the shift-mode constraints (``ECO_SHIFT_SDC``)
with ``scan_en`` left free, as in the functional passes, and takes the scan
ports' false paths off. Every other shift-mode path is the same as in
functional mode and was repaired there, so only the ``scan_in`` paths get
padded: each end below 20 ps at any corner (``ECO_SHIFT_HOLD_MARGIN``)
takes one HB4xp67 ahead of its pin, and the rounds go on until none is
left. The margin is wider than the functional 5 ps because the flow read
``scan_in[0]`` at -68.9 ps against sign-off's -79.4 ps at SS on top-e1's
layout. Two rounds put 34 buffers on 23 ends, 12 with one buffer and 11
with two.

.. list-table:: Top, run top-e3
   :header-rows: 1

   * - Figure
     - 7_eco_before, flow
     - 7_eco, flow
     - 7_eco, sign-off
   * - Setup WNS at SS (ps)
     - +1.8
     - +1.8
     - +94.3
   * - Functional hold WNS at SS / TT / FF (ps)
     - +0.6 / -0.2 / -3.7
     - +10.8 / +6.7 / +5.2
     - +11.9 / +6.8 / +3.9
   * - Shift-mode hold WNS at SS / TT / FF (ps)
     - -68.2 / -52.9 / -47.2
     - +10.8 / +6.7 / +5.2
     - +11.9 / +6.8 / +3.9
   * - Cells (no taps or fillers)
     - 78,972
     - 79,074
     -
   * - Cell area
     - 13,514 um2
     - 13,521 um2
     -

The functional pass inserted 68 hold buffers as in top-e1, and 490 nets were
routed again with no wiring faults and no router violations. The sign-off
figures are from ``signoff run --only slack`` on this layout, which passed
36 of 37 items: the 37th was the pending row of these misses, which then had
nothing left to list.

Equivalence
-----------

The search from the RTL had ended with no answer on the top's 7_eco netlist
(exit 2 after its 600 s budget, pending row ``equiv_top``), where the placed
netlist proved in 13 s. Between the two stages the clock tree copies the
clock gates that ``su_ready`` enables and leaves a buffer in the place of
the late ones, and the search did not pair the registers behind them. Jobs
that allowed copied gates, or read gates as enables, ended the same way in
856 s. CI now proves the placed netlist against the RTL (16 s) and the
7_eco netlist against the placed one, register by register with
``scan_en`` free and the scan outputs compared (5 s), so the two proofs
chain. A copy of the 7_eco netlist with one AND2 turned into an OR2 fails
the second job.
