The top's power grid against its drop share
===========================================

The first whole sign-off run of the top, on the layout of run top-e4, failed
the ir check on both rails (*Sign-off runs*):

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.5733 % (at most 2.4), 25 mV at u_slice0 (106.947, 193.394)
         fail drop/VSS: 3.8786 % (at most 2.4), 27.2 mV at u_slice3 (765.765, 193.01)

Sign-off fed each rail at the 704 points under its 88 bumps and charged each
slice with the 168.5 mW of the slice's own run, 730 mW in all. The top's own
cells dropped at most 11.4 mV (1.6%); the worst points were the slices'
supply pins.

Cause
-----

Two parts add up at a slice's supply pin.

- The M8 and M9 mesh: 1.6 um straps of each net on a 10 um pitch, 16% of
  each layer for a net, at 0.401 ohm a square. A bump's 16 um pad covers one
  or two straps of its net, so the current spreads from a few feed points
  through a sheet of about 2.5 ohm a square for each net and direction.
- The slices' M6 pins: both worst points lie at the middle of a slice (x at
  106.947 and 765.765 um, the middles of slices 0 and 3). The M7 straps of
  each net stood every 10.8 um, which puts the middles of slices 0 and 3
  4.3 to 4.4 um from the nearest VDD strap and 5.2 to 5.3 um from the
  nearest VSS strap (from the layout's DEF), where slices 1 and 2 have a
  strap of each net within 2.9 um. The current of that part of a pin runs
  along the pin's M6 to the strap.

The kit allows M8 and M9 at most 2 um wide, with 1 um between wide straps.

Runs
----

**top-e5**. Mesh straps of 1.92 um on a 6 um pitch (33% of each layer for
a net), M7 unchanged. The grid stage changed, so the top was placed, built
and routed again; its bump points grew to 928 for VDD and 944 for VSS.
``signoff run --only power,ir`` on this layout, on the working tree of
commit 48c64f6 with the change, read 2.5969% on VDD (18.2 mV, middle of
slice 3) and 2.6619% on VSS (18.6 mV, middle of slice 0): the mesh's part
roughly halved, and the worst points stayed at the middles of the same two
slices.

The ECO of this layout ended with hold at FF of -4.2 ps on ``so_out``
outputs (TNS -44.7 ps), where its report before the repair had read +5.1 ps
and no repair had run. The output budgets count from the register nearest
the corner's mean clock arrival, and after the routing and extraction of
the changed nets that register was another one, sharing less of the clock
tree with the ``so_out`` registers: the common path credit fell from
15.8 to 3.8 ps. The ECO now checks hold at every corner once routed and
extracted, and where a corner misses it runs another round of repair and
routing, up to three. Here a second round put 23 hold buffers in and ended
at +5.1 ps in functional mode and +1.9 ps in shift mode at FF. Flat timing
of this layout with the slices of run slice-e1 passed all 80 rows (setup
+1.5 ps at SS, hold +5.1 ps functional and +1.9 ps shift at FF).

**top-e6**. M7 pairs every 5.4 um from the same offset, which puts a strap
of each net within 2.6 um of every slice's middle (0.1 to 1.1 um in slices
0 and 3) and blocks 27% of M7 instead of 13%. Global routing ended with 1 overflowing edge, as in top-e5,
and the router with no violations. The ECO took one round.

.. list-table:: Top, runs top-e4 to top-e6
   :header-rows: 1

   * - Figure
     - top-e4
     - top-e5
     - top-e6
   * - M7 pitch / mesh straps
     - 10.8 um / 1.6 um on 10 um
     - 10.8 um / 1.92 um on 6 um
     - 5.4 um / 1.92 um on 6 um
   * - Sign-off drop VDD / VSS
     - 3.57% / 3.88%
     - 2.60% / 2.66%
     - 1.89% / 2.00%
   * - Flow setup WNS at SS (ps)
     - +1.8
     - +1.5
     - +9.2
   * - Sign-off setup WNS at SS / hold WNS at FF (ps)
     - +6.5 / +3.9
     - not run
     - +13.3 / +2.5
   * - Flow hold WNS at SS / TT / FF (ps)
     - +10.8 / +6.7 / +5.2
     - +5.4 / +6.0 / +5.1 (+1.9 shift)
     - +8.0 / +8.3 / +5.1
   * - Cells (no taps or fillers)
     - 79,074
     - 83,904
     - 77,442
   * - Cell area
     - 13,507 um2
     - 13,961 um2
     - 13,287 um2
   * - ECO rounds
     - 1
     - 2
     - 1

The sign-off figures of top-e6 come from its whole sign-off run (ir) and
from ``signoff run --only slack`` (36 of 36 items passed) on its layout at
commit 90ede2c; its worst hold is +2.5 ps at FF into a descriptor SRAM's
data input, and its worst setup +13.3 ps from ``su_ready``. Flat timing
with the slices of run slice-e1 passed all 80 rows (*Slice port budgets*).

Placement and everything after it changed with the grid, so the timing and
cell figures of the three runs differ by more than the grid's own effect.
