Hold padding taken back at the top
==================================

Flat timing of the routed layouts of runs slice-e1 and top-e3 missed setup
at SS on u_slice0's inputs, by 1.0 ps on the sm group and by 0.9 ps on the
ft group (TNS -29.6 ps), while the top alone met setup by 1.8 ps in the flow
(*Slice port budgets*, section *Flat result of the routed layouts*).

Cause
-----

The top's top-e3 layout carries 21,938 hold buffers. The placement,
clock-tree and routing stages repaired hold with the slow and the fast
corner loaded in one session, against one reference register for both
corners, and the ECO then repaired each corner alone against the reference
register that sign-off takes at that corner. The first repairs overshot:
of the setup ends within 10 ps of their SS limit, 772 ran through 1,013 hold
buffers, and every one of those buffers left 35 to 50 ps of hold at FF,
where the ECO's margin is 5 ps. On the sm path of u_slice0 the top's part
held an HB2xp67 and an HB4xp67, 125 ps at SS.

Run top-e4
----------

The ECO stage takes, on a level that sets ``ECO_RECOVER_SETUP_MARGIN``,
each hold buffer on a path below that setup slack at SS down to the fastest
cell of ``ECO_RECOVER_CELLS`` that keeps ``ECO_RECOVER_HOLD_MARGIN`` of hold
through the buffer. The list runs from BUFx2 through HB1xp67 to HB4xp67. The
fast corner chooses first, and the typical and slow corners only move a
cell back up, so no cell gets slower than it was. This happens before the
ECO's hold repair of each corner, which then pads what is still short. The
top sets both margins to 10 ps.

1,013 buffers were found and 988 made smaller. The hold buffers of the
layout by cell, from the two runs' 7_eco netlists:

.. list-table::
   :header-rows: 1

   * - Cell
     - top-e3
     - top-e4
   * - BUFx2 (L and SL)
     - 643
     - 1,619
   * - HB1xp67
     - 12,310
     - 12,157
   * - HB2xp67
     - 6,044
     - 5,868
   * - HB3xp67
     - 2,082
     - 1,918
   * - HB4xp67
     - 859
     - 376

.. list-table:: Top, runs top-e3 and top-e4
   :header-rows: 1

   * - Figure
     - top-e3
     - top-e4
   * - Flow setup WNS at SS (ps)
     - +1.8
     - +1.8
   * - Flow hold WNS at SS / TT / FF, both modes (ps)
     - +10.8 / +6.7 / +5.2
     - +10.8 / +6.7 / +5.2
   * - Sign-off setup WNS at SS, functional (ps)
     - +6.2
     - +6.5
   * - Sign-off hold WNS at SS / TT / FF, both modes (ps)
     - +11.9 / +6.8 / +3.9
     - +11.9 / +6.8 / +3.9
   * - Flat setup WNS / TNS at SS, functional (ps)
     - -1.0 / -29.6
     - -0.5 / -1.3
   * - Flat hold WNS at FF, both modes (ps)
     - +5.1
     - +5.1
   * - Cells (no taps or fillers)
     - 79,074
     - 79,074
   * - Cell area
     - 13,521 um2
     - 13,507 um2

The flow's worst setup end stayed at +1.8 ps: it is the output
``su_data[688]``, which no hold buffer feeds. In top-e3 the next ends were
u_slice0's ``sm_wr_data[587]``, ``sm_wr_data[945]``, ``ft_in[110]`` and
``ft_in[97]`` at +1.8 to +1.9 ps; in top-e4 they are u_slice0's
``sm_wr_valid`` at +2.2 ps and ``ft_in[18]`` at +2.8 ps. The slice's view
gives ``sm_wr_valid`` 2.7 ps more than the flat netlists do. Flat timing
now leaves the ft group at +0.2 ps and one sm path at -0.5 ps::

    -0.5  sm0_wr_valid -> u_slice0/u_write_path.g_input_word[4].u_gate.u_icg/ENA

Both of its top buffers are BUFx2 (37 ps at SS together), and the sm group
of u_slice0 keeps 11.8 ps of hold at FF in the flat run, so a smaller
delay cell is not left to take. The miss stays listed (``flat_setup``).

The sign-off figures are from ``signoff run --only slack`` on the top-e4
layout (36 of 36 items passed), the flat figures from
``make flat FLAT_SLICE_STAGE=7_eco FLAT_TOP_STAGE=7_eco``, both run on the
working tree of commit fa8aef4 with this change. The top's 7_eco netlist
was proved equal to its placed netlist (5 s), the placed one to the RTL
(18 s), and the scan shift simulation flushed all 96 chains of the top
with its four slices. The router left no markers and no unrouted net.
