Top placement: scan ports, the centre region and the SM port buffers
====================================================================

These runs placed the top on the abstract views of the placed slice, then
on those of the slice with its clock tree (from top-p9 on, the slice's
internal insertion delay of about 286 ps at SS is in its Liberty). Slack is
at SS with placement parasitics and ideal clocks.

Scan ports in functional mode
-----------------------------

The first run missed by 403 ps, and every failing path of the first three
ran between a slice's scan pins and the scan ports on the west edge::

    -403.5  u_slice3/scan_out  -> scan_out[80]      wire and buffers over 874 um
    -322.1  scan_in[80]        -> u_slice3/scan_in  over 869 um
    -225.3  scan_in[65]        -> u_slice2/scan_in  over 635 um

No cycle of clk covers 870 um, and these paths carry nothing in functional
mode. Repair also gave up early on them (the target was taken to be out of
reach), which left real paths such as the descriptor prefetch to the reuse
filter at -92 ps. The functional SDC now gives the scan ports the budget of
the ports that the specification leaves open and declares them false in
that mode only, and shift mode times them at 5 ns. The same early sign-off
run showed that the SM ports needed 300 ps in shift mode and that the
slices' constant ``sm_grp_slot[4:0]`` left 20 output ports unconstrained,
and both were fixed in the SDC.

The centre region
-----------------

With the scan paths out of the way, the question was how to place the
merger's 16 records of 1,024 flops. These were compared on the same
netlist and views:

.. list-table::
   :header-rows: 1

   * - Run
     - Centre
     - WNS (ps)
     - Overflow
   * - top-p2
     - one box, pipeline regions reaching 40 um toward the centre
     - -426.0
     - 118,378
   * - top-p3
     - a column of records per slice, density 0.5
     - 28.5
     - 162,727
   * - top-p4
     - the same at density 0.3
     - 15.1
     - 320,252
   * - top-p6
     - the same at density 0.7
     - 25.0
     - 195,162
   * - top-p5
     - columns over a strip for the setup register, 240 um of setup pins
     - 16.7
     - 113,477
   * - top-p7
     - one box, density 0.5
     - 39.7
     - 49,267
   * - top-p8
     - one box, density 0.7
     - 39.5
     - 107,615
   * - top-p9
     - one box, density 0.5, routability-driven placement
     - 32.0
     - 46,806

Columns by slice made the merger's output mux gather each bit across the
whole centre, and the global route used 18% of the tracks against 13.5% for
one box. A sparser box only lengthened the wires. The overflow of the one
box sits where the return pipelines of slices 1 and 2 meet the merger, in
the top rows of the band. The flow keeps one box at 0.5 with
routability-driven placement.

SM port buffers and channels
----------------------------

Repair had sized the SM port buffers down to BUFx2 because the slices had
slack to spare, and the top then took 32 ps from a slice's ``sm_wr_ready``
pin to its port and 44 ps from ``sm3_grp_ready`` to the slice, over the
30 ps that the slice's budget leaves it. The SM port buffers are now
BUFx4f in SLVT and kept from repair (top-p10), which gives 22.7 ps on the
inputs and 24.0 ps on the outputs. The picture then showed cells spilled
up the middle channel between slices 1 and 2, and soft blockages now keep
the three channels plain (top-p11).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p9
     - top-p11
   * - WNS clk / pclk (ps)
     - 32.0 / 469.7
     - 40.0 / 431.2
   * - Hold WNS clk / pclk (ps)
     - 28.9 / 42.9
     - 29.7 / 43.0
   * - SM share in / out (ps)
     - 43.7 / 34.8
     - 22.7 / 24.0
   * - Overflow (max H / V)
     - 46,806 (16 / 35)
     - 54,380 (34 / 4)
   * - Cell area (um2)
     - 11,102
     - 11,376

The worst paths of top-p11 are the RTL's 32-bit counters in
``u_registers`` (16 to 19 gates, 460 to 490 ps of logic, 40 ps of slack)
and the prefetch queue to the reuse filter over 190 um (51 ps). In top-p12
the outline was made from the M5 track grid that the kit's track script
lays, which widened the die by 0.108 um. The counters then came out at
7.6 ps (``kind[2].count[1]`` to ``count[3]``, 15 gates, 466 ps of logic),
so their slack moves by about 30 ps with the placement alone::

    7.6  u_registers.kind[2].count[1]  -> u_registers.kind[2].count[3]   logic 466  wire 74
   12.3  u_registers.tri_count[0]      -> u_registers.tri_count[31]      logic 485  wire 46
   29.2  u_desc_queue.u_prefetch.read_ptr[1] -> u_reuse_filter.first_src[2]  187 um

The global router still reports 44,963 overflowing tracks in top-p12 and
does not expect detailed routing to close. Nothing here was routed, and the
hold figures are from ideal clocks.

Reset stage and so_in
---------------------

After the first clock tree (*Top clock tree, first pass*), ``u_slice3/rst_n`` missed
by 25 ps: the last stage of the core reset for slice 3 stood 168 um from
its pin. Each slice's ``u_reset.slice_rst_n`` flop now joins that slice's
pipeline region (top-p13). The same tree showed ``so_in`` failing into the
slices' ``ft_in`` pins, whose budget also leaves the top 30 ps, so the
``so_in`` port buffers now get the same fast cell as the SM ports (top-p14).
The top still takes up to 51.7 ps there, because six of the slice's
``ft_in`` pins carry 12 to 27 fF in its Liberty view against about 1 fF for
the others::

    so_in[200] (in)                      332.7
    input13728/Y (BUFx4f_ASAP7_75t_SL)  34.5   367.1   18.0 fF
    u_slice1/ft_in[72] (vor_slice)       3.0   370.2

A buffer at those pins inside the slice would bring the top's share under
30 ps. Placement of top-p14 gives 21.9 ps of setup slack (clk), 463.6 ps
(pclk) and 29.5 ps of hold, with 50,090 tracks of global route overflow.
