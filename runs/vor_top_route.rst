Top clock tree and first routes
===============================

With the placement of :doc:`vor_top_congestion`, the top went through its
clock tree, global route and detailed route for the first time, first on
the merger RTL of the earlier runs and then on the RTL with small clock
gates (16 gates of 64 flops in the setup output register, four of 128 in
each record half, su_ready at the last gate, byte-wise counts).

Routing
-------

Every detailed route of the top ended with no violation and no wiring
fault, in 70 to 140 s on 8 threads, on M2 to M7, with M8 and M9 left to the
supply mesh. The global routes after the clock tree had no overflow either.
The GDS takes the slice's GDS in place of its abstract, and the kit's
cells in both Vt flavours. The kit ships no layout for the descriptor SRAMs
(fakeram7_256x34), so they stay empty cells of that name in the GDS, as the
slot SRAMs do in the slice's.

Hold
----

The first route (top-r1) kept hold at SS and FF, but routed repair padded
every end near the 5 ps margin and took 21,805 buffers for 1,803 ends,
mostly on the scan paths between record flops of different gates. It now
pads only the ends that miss the margin, which took 1,898 (top-r2). The
clock tree stage still adds about 23,800 hold buffers, for some 18,500
ends under the margin at FF. Nearly all of them are scan paths from one
record flop to the next, whose gates lie on different branches. A scan
order that keeps a chain under one gate would save most of them; it was
not tried.

On slice-r4 of :doc:`vor_slice_pins`, whose routed repair no longer pads
ends that meet the margin, the SM and so_in inputs of slice 2 missed hold
at FF by 17 ps at the top's global route. The slice keeps less delay behind
those pins now, and the top has to add it ahead of them, on paths whose
setup at SS has little to spare (so_in to ft_in had 0.2 ps after the tree).
The tree balances the slices' pins at SS only. Routed repair closed both
(top-r3).

Setup and the gates of su_ready
-------------------------------

The RTL with small gates placed at +61.1 ps, and the clock tree stage then
missed by 46.5 ps. Every failing end was the enable of a setup register
gate, which su_ready decides:

.. code-block:: text

   300.0   937.1 ^ input external delay
    18.7   958.5 ^ input51455/Y (BUFx6f_ASAP7_75t_SL)
    45.9  1004.4 ^ remap60795/Y (OA21x2_ASAP7_75t_SL)
    70.7  1075.1 ^ clkgate_enable60233/Y (BUFx6f_ASAP7_75t_SL)
   -41.8  1034.9   library setup time
   -46.5   slack (VIOLATED)

The gate's clock arrived 166 ps before the reference register's. The
builder had set each 64-flop gate four or five buffer levels above its
flops (leaves of 5 to 9 flops), and it reported the gates 135 to 165 ps
ahead of their last registers (CTS-0927). Its option for useful skew did
nothing here, because the 25 ps limit on skew, which keeps the port
registers within the sign-off's 33 ps, leaves it no room (CTS-0911).

The flow now moves every gate that su_ready enables to the leaves of its
branch. Each leaf buffer below such a gate becomes a copy of the gate, and
the gate becomes a buffer, so the tree keeps its shape and its delays. On
the final RTL this turned 27 gates into 124 copies. The enable then fans
out to all of them, so the clock tree stage still misses by 30 ps, but the
routed design closes.

.. list-table:: Top, from placement to detailed route
   :header-rows: 1

   * - Figure
     - top-r2 (old RTL)
     - top-r4 (small gates)
     - top-r6 (gates at the leaves)
   * - Setup WNS / TNS at placement (ps)
     - +42.9 / 0
     - +61.1 / 0
     - +48.5 / 0
   * - Setup WNS / TNS after the tree (ps)
     - +1.3 / 0
     - -46.5 / -678.4
     - -30.3 / -1,243.9
   * - Setup WNS / TNS at global route (ps)
     - -11.7 / -31.9
     - -70.9 / -6,689.4
     - -75.2 / -24,465.7
   * - Setup WNS / TNS routed (ps)
     - +5.2 / 0
     - -32.5 / -659.1
     - +3.3 / 0
   * - Hold WNS routed, SS / FF (ps)
     - +7.8 / +5.1
     - +6.6 / +5.0
     - +11.9 / +5.4
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells, cell area
     - 82,250, 13,746 um2
     - 84,323, 13,987 um2
     - 85,735, 14,087 um2
   * - Utilization
     - 75.2%
     - 75.3%
     - 75.3%
   * - Mean register clock arrival SS / FF (ps)
     - 527.1 / 323.4
     - not kept
     - 560.8 / 341.4

top-r2 ran on the slice of slice-r3, the others on slice-r4. top-r6 uses the
RTL as of the byte-wise counts with all-ones flags. Its routed repair
started from -81.7 ps and closed in two rounds:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -81.704, total -28596.341, hold slack -4.304
   [INFO RCX-0911] Round 2 kept: setup slack 3.881, total 0.000, hold slack 5.327

With the slices' internal delay counted, the registers' clock arrivals
range over 506.9 to 642.7 ps at SS and 310.2 to 388.4 ps at FF, derates
included. The slices' clock pins arrive at about 300 ps at SS. The last
miss before top-r6 (top-r5, with only the setup register's gates moved) was
-3.0 ps at u_merger.u_side_gate, another gate of su_ready.

Not run
-------

Sign-off has not been run on the routed top, so its slack, port skew,
clock slew, IR drop, DRC and LVS are the flow's figures or unchecked. The
routed slack of +3.3 ps is thin, and the clock tree stage itself still
misses setup. Flat timing was not rerun on these layouts.
