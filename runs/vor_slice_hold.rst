Slice hold repair
=================

Once the tree was built, about 4,900 endpoints missed hold at SS or FF, most
by 40 to 45 ps. Three groups make up nearly all of them:

* the SRAM inputs, with 50 ps of hold in the macro's view;
* registers behind the input ports, whose minimum input delay of 0 counts
  from the mean clock arrival, while the capturing clock is 5% late by the
  derate on a 300 ps tree;
* the scan paths from one flop's ``QN`` to the next ``SI``, which the flow
  times because ``scan_en`` is left free.

Plain buffers needed 12,890 cells to close this. With the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) let in for hold repair alone, it took 6,312. The
``*xp*`` pattern in the dont-use list bars them everywhere else.

The delay cells brought their own fault. 798 of them drove a net that feeds
both SRAMs of a bank (about 18 fF over 43 um) and broke the 320 ps slew limit
at SS:

.. code-block:: text

   hold8431/Y    320.00  334.68  -14.68 (VIOLATED)

The clock tree stage now repairs slew after hold, which strengthens those
cells, and then makes up the lost hold with plain buffers (2,966 more).

.. list-table:: Clock tree stage, after repair
   :header-rows: 1

   * - Hold repair
     - Hold buffers
     - Hold WNS SS / FF
     - Slew violations
     - Setup WNS
   * - plain buffers
     - 12,890
     - +12.7 / +5.2 ps
     - 0
     - +49.2 ps
   * - delay cells
     - 6,312
     - +14.2 / +5.4 ps
     - 798
     - +46.2 ps
   * - delay cells, slew repair, plain top-up
     - 9,278
     - +14.2 / +5.4 ps
     - 0
     - +50.6 ps

The block keeps 5 ps of hold margin for flat timing with the top. At global
route, padding every endpoint near that margin cost 3,000 buffers for 36
endpoints, so that stage pads only those that miss it. On the extracted
routes FF hold fell to +1.6 ps, and one round of routed repair (2,748
buffers) brought it back to +7.6 ps.
