Slice pins: the return bus spread, and one buffer at each input
================================================================

Two things at the top called for a new slice. Its return bus was packed
into 50 um of the south edge (:doc:`vor_top_congestion`), and six of its
ft_in pins carried 12 to 27 fF in its Liberty views, against about 1 fF for
the others:

.. code-block:: text

   ft_in[111]  26.7 fF    ft_in[108]  19.9 fF    ft_in[72]  17.2 fF
   ft_in[112]  15.3 fF    ft_in[105]  12.0 fF    ft_in[104] 11.6 fF

Each of them drove one buffer that stood 55 to 123 um from the pin, so the
pin carried that wire. Timing-driven placement had buffered these inputs
next to their far loads, and buffer_ports leaves a port that already drives
one buffer as it is. Hold repair then hung its delay cells on other port
nets beside their loads (rq_slot[8] drove one 74 um away). At the top this
cost so_in up to 51.7 ps of its 30 ps share. A first try that only kept the
port buffers from repair made it worse (20 pins over 90 um away), because
the buffer it kept was already the far one.

Fixes
-----

* After buffer_ports, each input's single buffer is moved to its pin, set
  to BUFx2 and kept from repair together with its input net. Hold repair
  now pads after that buffer.
* rb_data is placed in bit order over the east half of the south edge,
  from 104.9 to 204.7 um, about four M5 tracks a pin (0.19 um), stepping
  past the scan pins. The request, status and reset pins follow at its east
  end, the end that faces the centre of the top.
* Routed hold repair pads only the ends that miss the 5 ps margin. On the
  top's routes, padding every end near the margin had taken 21,800 buffers
  for 1,800 ends (:doc:`vor_top_route`).

.. list-table:: Routed slice
   :header-rows: 1

   * - Figure
     - slice-r2
     - slice-r3 (pins)
     - slice-r4 (routed hold repair)
   * - Setup WNS at SS (ps)
     - +41.1
     - +43.3
     - +43.2
   * - Hold WNS at SS / FF (ps)
     - +23.3 / +7.8
     - +21.5 / +8.6
     - +10.3 / +5.1
   * - Cells (no taps or fillers)
     - 45,302
     - 45,836
     - 42,865
   * - Cell area, utilization
     - 6,856 um2, 65.6%
     - 6,914 um2, 65.7%
     - 6,743 um2, 65.3%
   * - Router violations
     - 0
     - 0
     - 0
   * - Largest input pin capacitance in the slow view
     - 26.7 fF (ft_in[111])
     - 2.1 fF (sm_wr_data[819])
     - 2.0 fF (sm_wr_data[819])
   * - Mean register clock arrival at SS / FF (ps)
     - 279 / 170
     - 318 / 193
     - 318 / 193

Every input now drives one BUFx2 within 10 um of its pin. The worst path is
still the feedthrough, ft_in[0] to its ft_out flop. The tree came out 40 ps
deeper than before, with three buffer levels behind some gates where the
last slice had one. Nothing in the slice's limits binds its latency, but
the top balances its registers against it. Sign-off has not been run on
this slice: the figures are the flow's.
