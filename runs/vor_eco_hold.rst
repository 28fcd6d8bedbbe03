Routed hold ECO at both levels
==============================

Sign-off found hold misses that the flow's routed reports did not show. In
the slice, six ft_in to ft_out paths missed at every corner, the worst
being ft_in[123] at -6.2 ps (FF), -5.6 ps (SS) and -4.0 ps (TT), while the
flow's own 6_final report gave the same path +5.8 ps at FF. At the top,
so_in[470] into u_slice3 missed by 0.1 ps at TT, a corner that the flow
never repairs.

Cause
-----

Every port budget counts from a reference register that at_mean_arrival
picks, the one nearest the mean clock arrival. Sign-off times one corner a
session, so at FF it takes the register nearest the FF mean alone. Our
routed stages load the slow and fast corners together, and the budget procedure then
takes the register that is nearest the mean at both corners at once. For
ft_in[123] at FF:

.. code-block:: text

   flow      u_write_queue.g_bank[2].g_entry[1].stored[18]/CLK   188.5 ps
   sign-off  g_bank[7].u_bank.capture_data[26]/CLK               179.0 ps

So the flow launched the hold path 9.5 ps late. Another 2.2 ps came from
the capture clock, which sign-off's delay calculation puts at 211.8 ps
against our 209.6 ps. Together these make the 12 ps between +5.8 and -6.2.

With each corner's reference taken from that corner alone, the flow reads
the routed slice at -4.2, -1.6 and -3.0 ps (SS, TT, FF) against sign-off's
-5.6, -4.0 and -6.2 ps. The 1.4 to 3.2 ps that remain are the clock delay
calculation, which also places our FF mean about 4 ps later than sign-off's,
so that the two still pick different registers there.

Fix
---

A new stage, 7_eco (flow/scripts/7_eco.tcl, targets slice-eco and
top-eco), opens 6_final with SS, TT and FF loaded, extracts the routed
wires and reads the SDC again for each corner, with at_mean_arrival
narrowed to that corner's registers. This gives the reference that
sign-off would pick with our delays. Hold is then repaired at a margin of
5 ps (ECO_HOLD_MARGIN), which covers the 3.2 ps that remain at FF and the
0.6 ps that the new routes took back in the slice.

A repair pass uses one corner's budgets, but times the other corners
against the same register. The slow corner's register arrives 4.6 ps
before the fast corner's at FF, so a slow-corner pass after the fast one
padded 511 more ends at FF that already met sign-off's budget. A pass now
runs only where its own corner misses the margin, and in both levels only
the fast corner's pass was needed.

After the repair, only the new and resized cells are legalized, the wires
of every net on them are destroyed, and the incremental global route and
the detailed route redraw them. Fillers go back in before the detailed
route. The stage writes 7_eco.odb, .def, .v and .gds with the same reports
as 6_final, and its summary gives hold at each corner against that corner's
own reference. The slice's abstract views now come from 7_eco, and the
abstract script extracts routed wires for any stage from 6 on (it had
estimated placement wires for 7_eco, which moved ft_in[0]'s hold arc by
53 ps).

Slice
-----

The ECO added 105 hold buffers and resized 3 cells. Routing 218 nets again
left 88 violations after the first pass and none after the fourth, with no
wiring faults or antenna violations. The ft_in[123] hold arc in the typical
view fell from 190 to 161 ps. A later run of the slice's stages through
make, from the clock tree on, gave the same 7_eco DEF.

.. list-table:: Slice, before and after the ECO
   :header-rows: 1

   * - Figure
     - 6_final, flow
     - 6_final, sign-off
     - 7_eco, flow
     - 7_eco, sign-off
   * - Setup WNS at SS (ps)
     - +53.7
     - +60.0
     - +54.4
     - +59.5
   * - Hold WNS at SS / TT / FF (ps)
     - -4.2 / -1.6 / -3.0
     - -5.6 / -4.0 / -6.2
     - +7.7 / +6.6 / +4.4
     - +4.9 / +8.3 / +2.9
   * - Cells (no taps or fillers)
     - 42,865
     -
     - 42,970
     -
   * - Cell area
     - 6,743 um2
     -
     - 6,749 um2
     -

The flow's figures use each corner's own reference; the old 6_final report
gave +43.2 ps of setup and +10.3 / +5.1 ps of hold at SS / FF. Hold in both
sign-off modes is the same, and the worst end at FF after the ECO is an SRAM
address (g_bank[12].u_bank.g_set[0].u_ram), not a port.

Top
---

The slice's new views move its ft_in hold arcs, so the top was placed,
routed and repaired again on them. The run was made first in a scratch
folder, while the previous top was still under sign-off, and once more in
place, which gave the same 7_eco DEF byte for byte. In the top, too, only
the fast
corner's pass ran: it inserted 68 hold buffers and resized 155 cells, and
433 nets were routed again, with one violation after the first pass and
none at the end.

.. list-table:: Top, before and after the ECO
   :header-rows: 1

   * - Figure
     - 6_final, flow
     - 7_eco, flow
     - 7_eco, sign-off (func)
     - 7_eco, sign-off (shift)
   * - Setup WNS at SS (ps)
     - +1.8
     - +1.8
     - +94.3
     - +94.3
   * - Hold WNS at SS / TT / FF (ps)
     - +0.6 / -0.2 / -3.7
     - +10.8 / +6.7 / +5.2
     - +11.9 / +6.8 / +3.9
     - -79.4 / -63.3 / -55.3
   * - Cells (no taps or fillers)
     - 78,972
     - 79,040
     -
     -
   * - Cell area
     - 13,514 um2
     - 13,517 um2
     -
     -

The sign-off figures come from slack, electrical and clocks on the
scratch copy of this layout, with the new slice views.

Open
----

* Shift-mode hold at the top fails at every corner on 15 to 17 ends, each a
  scan_in port into the first flop of its chain:

  .. code-block:: text

     hold/shift/SS  -79.4 ps  scan_in[0] to side[0].u_feedthrough.so_out[9]/SI

  The func SDC false-paths scan_in, so no stage of the flow times these
  paths, and with the shift SDC our timer found no path from scan_in[0] at
  all. The first flop of that chain is clocked 84 ps after the reference
  register. The flow has to time these ports before a repair can reach them.
  The previous top had the same misses (-74.9 ps at SS on the same path),
  so the ECO did not cause them.
* The top's [[macro]] entry for vor_slice still names the slice's
  6_final.gds, while the top's GDS now holds the slice's 7_eco layout. LVS
  at the top therefore fails on gds/cells (vor_slice is not drawn as in its
  library) and traces no connections. The entry has to name
  build/vor_slice/7_eco.gds.
