Top congestion: the merger's select outside its region
=======================================================

The last placement of the top (top-p14) met setup with ideal clocks, but its
global route could not close:

.. code-block:: text

   Total   21365879   3137993   14.69%   29 / 3 / 50090
   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can
   fill, up to 399% near (547.2, 84.4) um.

The overflow sat on the horizontal layers (M2 17,948, M4 15,825 and M6
16,073 tracks). Binned by 20 um, nearly all of it lay in two columns,
x = 540 to 560 um and x = 300 to 340 um, from the south edge up into the
slices. These are the east and west ends of the centre region (318.4 to
554.4 um), not the place where the return buses arrive.

Cause
-----

We counted the nets that cross the band at x = 553 um. The buses there
need about 530: the 512 return bits of slice 3 on their way to the centre,
and slice 3's 21 request and status bits. The placement had 5,475, and
2,148 of them ran from a record flop of the merger to a gate east of the
box:

.. code-block:: text

   u_merger.slice[0].record[0].low_beat[5]  QN  at (546.3, 47.2)
   _42681_  OA332x1  A1                         at (559.7, 47.0)

The centre region takes its cells by module name, and flat synthesis leaves
the merger's 16-to-1 select (6,721 gates fed by record flops, 14,224 gates
and 1,629 um2 in the centre's whole fan-in) without one. The placer keeps
every cell that is not a member out of a region's box: the box held
6,748 um2 of members and 22 um2 of other cells. The select therefore stood
in two heaps against the box's east and west edges (860 gates between
x = 550 and 560 um, 688 between 310 and 320 um), and all 16,384 record outputs had to leave
the box to reach it. The same rule packed 1,300 repair buffers into the
10 um gap between the pipeline regions of slices 1 and 2 once the select
was inside.

The other suspects did not account for it. Each slice's 512 rb_data pins
stood on M5 at 0.096 um, every second track, over 50 um of the east half of
its south edge, with its 22 request and status pins beside them. That is
dense, but vertical, and M3, M5 and M7 have room for it. The slice's LEF
closes M1 to M6 over its whole outline, so only M7, which runs north to
south, crosses a slice, and every east-west wire of the top stays in the
80 um band. Its horizontal layers give about 35 tracks per um of band once
rails and straps are taken, so the 57 um of the centre box carry about
2,000. With the select beside its flops, each slice's return bus spreads
over bit columns across the whole box, and at the middle of the die about
1,000 return bits cross (half of each bus), which fits.

Fixes
-----

* The centre region also takes every gate in the fan-in of its cells, back
  to registers, ports and macros, and its box is sized for them
  (top-p15). The placer then builds bit columns: the 32 record halves of a
  bit, their select and the su_data flop stand together.
* The slice spreads rb_data over the whole east half of its south edge in
  bit order, at 0.19 um (four M5 tracks), with the request, status and
  reset pins at the east end, and each pipeline region stays within its
  slice's width (top-p16, on the slice of :doc:`vor_slice_pins`).
* The regions steer global placement only. Global placement leaves the
  netlist alone, and the regions are dropped before the first repair, so
  that buffers of repair and of the clock tree can stand among the cells
  they drive (top-p17).

We kept the band at 80 um, because nothing overflows in it now. M7 was not
given more work: the crowding is east to west, and M7 runs north to south.

.. list-table:: Global route of the placed top (old RTL of the merger)
   :header-rows: 1

   * - Figure
     - top-p14
     - top-p15
     - top-p16
     - top-p17
   * - Overflow, last / first round (tracks)
     - 50,090 / 158,709
     - 0 / 9,245
     - 0 / 3,749
     - 0 / 18,922
   * - Die over 100% of detailed routing
     - 6.0%
     - 1.3%
     - 0.9%
     - 1.1%
   * - Tightest place
     - 399% at (547.2, 84.4)
     - 119% at (483.4, 73.0)
     - 121% at (435.5, 65.0)
     - 118% at (428.6, 77.5)
   * - Wire length (um)
     - 2,069,510
     - 1,325,235
     - 1,292,492
     - 1,282,170
   * - Nets across the band at x = 553 um
     - 5,475
     - 1,584
     - not counted
     - 1,677
   * - Setup WNS, ideal clocks (ps)
     - +21.9
     - +24.3
     - +25.5
     - +42.9
   * - Top's share of so_in (ps)
     - 51.6
     - 51.6
     - 22.0
     - 22.1

The router's own forecast for top-p16 was 3,059 violations in a first
detailed route, most of them in the 10 um gap between the pipelines of
slices 1 and 2, where the buffers had been packed. For top-p17 it named no
count and expected the design to route, with 181 tracks over 115% of what
detailed routing fills with ease. The first detailed routes of the top then ended with no
violation (:doc:`vor_top_route`).
