Slice routing and first sign-off
================================

The first routed slice came out clean. Global routing left no overflow after
two extra rounds. The tightest spots, at 117 to 118% of what the detailed
router can fill over about 4% of the die, lie in the pin channels of pairs 1
and 2, which the placement had already shown. Detailed routing on M2 to M6
ended without a violation after six passes, and took 12 s on 8 threads. On
the extracted wires FF hold fell to +1.6 ps, under the 5 ps that the block
keeps for flat timing, so the route stage now repairs hold once more on the
routed design before the fillers go in.

Sign-off (``--only slack,electrical,clocks,routing``) passed slack, clocks
and routing, and failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 195 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rq_valid
   PASS  slack        36 of 36 items passed, 196 s
   PASS  clocks       10 of 10 items passed, 1025 s
           pass port_skew/func/SS/clk: 0.011408 ns (at most 0.033335), u_write_path.input_slot[1]$_DFF_P_/CLK at 0.2893, mean 0.2779; 0 of 2090 port registers over
           pass slew/func/TT: 32.214 ps (at most 60), g_bank[12].u_bank.capture_data[16]$_DFF_P_/CLK; 0 of 9168 pins over
   PASS  routing      6 of 6 items passed, 261 s

``rq_valid`` had lost its port buffer at placement already. The setup repair
that follows ``buffer_ports`` rebuffered the net and left two gates and a
new buffer on the port itself. Placement, the clock tree stage and the global
route stage now call ``buffer_ports -inputs`` after each setup repair. It
leaves every port that drives a single buffer as it is. At placement it gave
13 inputs a buffer again, ``rq_valid`` among them, and the later stages found
none to mend. The placement came out different from then on, and the worst
path, still the feedthrough from ``ft_in`` to its ``ft_out`` flop, now has
41 ps where it had 47.

.. list-table:: Routed slice
   :header-rows: 1

   * - Figure
     - First route
     - Inputs buffered
   * - Setup WNS at SS
     - +47.0 ps
     - +41.1 ps
   * - Hold WNS at SS / FF
     - +27.7 / +7.6 ps
     - +23.3 / +7.8 ps
   * - Cells (no taps or fillers)
     - not counted
     - 45,302
   * - Cell area, utilization
     - 6,855 um2, 65.6%
     - 6,856 um2, 65.6%
   * - Router violations
     - 0
     - 0
   * - Ports without a buffer
     - 1 (``rq_valid``)
     - 0 by the flow's count

Sign-off read 47 ps of setup at SS and 7 ps of hold at FF on the first
route, against 47.0 and 7.6 ps in the flow. On the second route all four
groups passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 306 s
           pass port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  slack        36 of 36 items passed, 307 s
           pass setup/func/SS: 0.045301 ns (at least 0), ft_in[73] to ft_out[73]$_DFF_P_/D
           pass hold/func/FF: 0.007324 ns (at least 0), u_write_path.g_input_word[7].word[18]$_DFF_P_/QN to u_write_path.g_input_word[8].word[55]$_DFF_P_/SI
   PASS  routing      6 of 6 items passed, 368 s
   PASS  clocks       10 of 10 items passed, 1040 s
           pass port_skew/func/SS/clk: 0.011368 ns (at most 0.033335), ft_out[125]$_DFF_P_/CLK at 0.2891, mean 0.2777; 0 of 2090 port registers over

Its clock latency is 278 ps at SS, 209 ps at TT and 171 ps at FF, with
29 ps of skew over the tree, 11 ps of port register skew at most and a
clock pin slew of 32 ps at TT. Only these four groups were run. Placement,
grid, IR, DRC, LVS and the other checks have not been run on this layout.
