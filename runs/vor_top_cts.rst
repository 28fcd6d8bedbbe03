Top clock tree, first pass
==========================

The top's tree starts at ``clk`` in the middle of the south edge. The four
slices stay on it as sinks whose views carry their internal insertion delay
(about 286 ps at SS), so the tree builder gives their clock pins matched
trunks and the top's registers that much more latency. In top-c5 the slice
pins arrive within 17 ps of each other at SS and the registers' mean is
591.3 ps::

    u_slice0 clk arrival 331.8 ps
    u_slice1 clk arrival 320.9 ps
    u_slice2 clk arrival 337.9 ps
    u_slice3 clk arrival 333.6 ps
    mean register clock arrival at slow: 591.3 ps

The descriptor SRAMs sit on ``clk`` itself and are held off the tree while
it is built. In top-c1 the nearest leaf by distance was one of the pclk
tree for one SRAM and one behind a clock gate for the other. Since top-c2
only leaves that buffers alone join to ``clk`` are taken, and the SRAMs
hang 31 and 37 um from theirs. In top-c2 hold at FF missed by 16.8 ps at
the SRAMs' write data, because slew repair after hold repair resized the
padding. Hold repair now follows slew repair, and hold is met at SS and
FF since top-c3 (6.5 and 4.7 ps in top-c5).

Setup is not closed. The tree reaches the merger's clock gates up to 290 ps
before its last register, since each gate drives a record or the setup
register of up to 1,024 flops. The enables then miss::

    -72.6  u_merger.u_data_gate.u_icg/ENA     from su_ready (input, 300 ps budget), 3 gates
    -25.2  u_reuse_filter.first_src[4]        from the descriptor prefetch queue
    -24.5  u_merger.high_stored[14]
    -17.5  u_merger.slice[0].record[0].u_low_gate.u_icg/ENA   from slice 0's return pipeline

The gate of the setup register takes ``su_ready`` straight from its port,
so with the gate clocked early the port's 300 ps leave it too little. The
tree builder's option to copy clock gates made no copies in top-c3. Global
route, detailed route and the GDS merge of this tree were not run.
