Presettable counts: the patch on the routed top
===============================================

Release 1.1 makes the event counts presettable (*Caorle-VOR interface*,
section *APB registers*). We did not run the top's flow again. Instead we
patched release 1.0's routed top (run top-e14, stage ``7_eco``), and the
slices kept their released GDS and abstracts. The RTL, bench, model and
interface changes are the patches in ``eco/``, which ``make eco-source``
applies to a copy under ``build/eco/source``. Release 1.1's top is run
top-patch1, the stage ``8_patch`` at commit ``b62f0f5``, which later
commits rebuild unchanged. Run top-patch2 added buffers at the new inputs
and was dropped (below).

How the patch is made
---------------------

``make eco-synth`` synthesizes the patched top with the released top's
settings. ``scripts/eco_patch.py`` then compares every register, clock gate
and macro input of that netlist with the released synthesis. Two syntheses
choose different gates in places that the change never touched (1,704 ends
outside the change differ in structure), so only the registers that the RTL
change alters are patched (``PATCH_SCOPE``): every bit and flag of the six
counts, the 16 new ``access_wdata`` registers and ``apb_rdata[1:0]``, which
carry the new ``ID``. For these 248 ends the script copies the fan-in cones
of the patched netlist into the layout. It stops at registers, ports and
macros, and it reuses a released net wherever the released synthesis has a
net of the same structure whose driver the layout still holds.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Ends patched (232 data pins, 16 clock pins of new registers)
     - 248
   * - Cells copied from the patched synthesis
     - 648
   * - New registers (``u_apb.access_wdata[16..31]``)
     - 16
   * - Cells added in all (with 75 slew buffers and 2 from setup repair,
       less 1 that setup repair took out)
     - 740
   * - Released cells moved, resized or removed
     - 0
   * - Nets routed again (741 new, 536 released)
     - 1,277
   * - Released cells left without a load
     - 181

The stage (``flow/scripts/8_patch.tcl``) opens ``7_eco.odb``, adds the cells
and new registers, and moves each changed register's data pin to its new
cone. Each new cell starts at the mean place of the registers that it feeds,
and the new registers start on their released neighbours. Legalization
then runs with every released cell locked. The new registers are scan flops
clocked from the leaf of the released ``access_index`` registers. They join
the pclk chain ahead of ``access_wdata[0]``, which lengthens it by 16.

Every released cell and every net that the patch does not touch is set
don't-touch for repair, so ``repair_design`` and ``repair_timing`` work on
the patch alone. They added 75 buffers for slew on the new nets and sized
101 new cells. No hold buffer was needed, because every patch end met 5 ps of
hold (``PATCH_HOLD_MARGIN``) at every corner in both modes. Only the nets of
the added cells and the nets that the moved pins left are destroyed and
routed again, and the router drew them in 6 s with no violation.

The old cones stay in place, because the frozen placement keeps every
released cell. After the patch, 181 of their cells drive nothing, although
their inputs are still connected. They add a little load and switching
power to the nets that they read, which the timing and power figures below
include.

Congestion
----------

Before detailed routing, ``make top-patch-congestion`` routed every net of
the placed patch globally afresh, as the global route stage does, and read
the routing load of the 546 gcells under the new cells. The same reading on
the released layout gives the comparison.

.. list-table::
   :header-rows: 1

   * - Global route
     - Released layout
     - Patched layout
   * - Mean load under the patch's cells
     - 28.1%
     - 36.9%
   * - Worst gcell under the patch's cells
     - 70.4% at (299.7, 66.2) um
     - 73.2% at (299.7, 66.2) um
   * - Gcells above 100% under the patch's cells
     - 0
     - 0
   * - Tightest area of the die
     - 120% at (441.2, 68.4) um
     - 118% at (417.2, 78.7) um

The cells went into the register block, 554 of the 740 between (280, 40)
and (320, 60) um, west of the centre band where the tightest area lies. The other 74
cells west of x = 270 um are the slew buffers that repair put along the
wires of ``apb_wdata[31:16]``, the first of each bit about 44 um from its
pin, on the way from the pins on the west edge to the new registers beside
``access_index[0]`` at about (287, 55) um. The picture shows the
top from x = 240 to 340 um and y = 0 to 90 um, cells only, with the patch's
cells marked (``make top-patch-picture``, run top-patch1).

.. image:: ../doc/images/vor_top_patch.png
   :width: 600
   :alt: the register block of the patched top, with the patch's cells marked in a cluster at its west end Both readings keep
1.2% of the die above 100%.

Timing
------

Sign-off's slack check on the patched top (its folder ``eco_try1`` at commit
``b62f0f5``), against the release run of release 1.0:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Patched top
     - Worst path of the patched top
   * - setup, func, SS
     - +0.323 ps
     - +0.285 ps
     - ``side[0].u_return_pipe.beat_data[223]`` to
       ``u_merger.setup_group[11].data_part[31]``
   * - setup, func, TT
     - +102.1 ps
     - +103.2 ps
     - ``su_ready`` to a late clock gate
   * - setup, func, FF
     - +144.7 ps
     - +144.7 ps
     - ``su_ready`` to a late clock gate
   * - setup, shift, SS
     - +120.6 ps
     - +48.7 ps
     - ``u_apb.access_index[1]`` to ``kind[2].u_count.upper[3].u_gate``
   * - setup, shift, TT
     - +287.0 ps
     - +237.7 ps
     - the same path
   * - setup, shift, FF
     - +378.0 ps
     - +338.6 ps
     - the same path
   * - hold, both modes, SS
     - +11.5 ps
     - +11.5 ps
     - within the merger
   * - hold, both modes, TT
     - +7.4 ps
     - +7.4 ps
     - within the merger
   * - hold, both modes, FF
     - +3.29 ps
     - +3.25 ps
     - ``sm3_wr_data[424]`` into ``u_slice3``

Two figures fell below release 1.0's. The shift-mode setup path runs from
the pclk register ``access_index[1]`` to the enable of a count's clock gate,
under the 666.7 ps maximum delay between the clocks. The patch's copies of
the register decode read ``access_index`` too, which doubled the fan-out of
that register from 3 to 6 and added 72 ps before the gate. The path still
has 48.7 ps. The functional setup path of release 1.0 lost 0.04 ps although
the patch does not touch it. Sign-off's extraction counts the coupling to
neighbouring wires, and the new wires beside the clock trunk raised its
capacitance by a few aF (``clkbuf_4_0_0_clk`` from 14.354 to 14.367 fF),
which delays the launch clock by 0.1 ps. Hold at FF moved by 0.04 ps in the
same way, through the reference register of the port budgets.

The flow's own report of the stage reads setup at -0.4 ps on ``pd_valid``
into ``u_desc_queue.u_write_buffer.count[1]``, against +1.5 ps before the
patch. The path is unchanged. The flow's budget procedure took another
register as its reference, 1.9 ps later, because the router also redrew 26
released nets beside the patch, two of them gated clocks of the counts
(``_24146_``, ``_24159_``), which moved the mean clock arrival by less than
0.1 ps. Sign-off's own pick gives this path positive slack, and its setup
figure above is the one that counts.

Flat timing with the four released slices (``make flat-eco``) passed all 88
rows under the second budget set: setup +0.7 ps at SS (release 1.0: +1.3)
and hold +5.1 ps at FF in both modes (the same). Its reference register
moved by 0.9 ps for the same reason.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Patched synthesis against the patched RTL, then the patched layout
       against that synthesis register by register (``make equiv-patch``)
     - equivalent, 10 s and 4 s
   * - The same second proof on a copy with one NAND of the patch made an
       AND (``make equiv-patch-selftest``)
     - not equivalent, as it must be
   * - Scan shift through every chain (``make scan-eco``)
     - 96 chains, 58,135 flops, flushed in 754 cycles
   * - Four-state reset check on the patched RTL (``make xcheck-eco``)
     - control outputs known for 50 cycles after reset
   * - Target script on the patched layout (``make targets-eco``)
     - pass, 81,983 cells, SLVT 15.9%
   * - Sign-off's frozen check against ``7_eco.def``
     - ports, pins, pin order, outline, placement and clock tree kept; the
       clock tree's 16 new sinks are the listed exception

A first equivalence job went from the patched RTL straight to the routed
netlist, as sign-off's rtl check does. The search had not ended after 11
minutes, so we stopped it and chained two proofs instead, as for the
released top.

Buffers at the new inputs
-------------------------

Release 1.0 left ``apb_wdata[31:16]`` unread, so their pins had no buffer.
The new registers stand beside ``access_index[0]`` at about (287, 55) um,
and the first slew buffer of each bit stands 44 um from its pin, so the top's
slow Liberty view gives these inputs 6.5 to 9.1 fF where the other APB
inputs have 0.7 to 1.0 fF. Run top-patch2 (commit ``865c7b0``) put a ``BUFx2`` at each of
these pins, as the released inputs have. Its flat timing then failed at SS
in functional mode by 3.6 ps, on ``su_data[860]`` and five more outputs:

.. code-block:: text

   su_data[860] (output)                 857.37  860.97   -3.60 (VIOLATED)
   so_out[134] (output)                  827.37  830.51   -3.14 (VIOLATED)

The data paths had not changed. The router redrew two clock nets of
``clk`` beside the patch (``clknet_14_21_0_clk``, ``clknet_leaf_290_clk``),
and the flat run's reference register for the port budgets moved to
``u_merger.slice[1].record[2].group[1].low_part[68]``, whose clock path
shares only 6.9 ps of pessimism with these outputs. We went back to run
top-patch1, whose flat timing passes by 0.7 ps, and left the new inputs'
pin load as it is (*Integration notes*, section *Release 1.1*).

What was not done
-----------------

The dead cells of the old cones were not removed, and their inputs were not
cut. The router redrew 26 released nets that the patch did not touch, which
we could not prevent with its own options, and the port budgets' reference
register follows such small changes, as run top-patch2 showed. The new
inputs ``apb_wdata[31:16]`` have no buffer at their pins.
