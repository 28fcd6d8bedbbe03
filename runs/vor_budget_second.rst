The second budget set
=====================

Runs top-e9 to top-e13 and slice-e2 to slice-e4 of the run table. They fix
what the top took from the slices' sm and ft paths, derive the slice's
second budget set from the flat timing of the routed layouts, and close the
slice and the top again under it. The rule and the sets stand in *Slice port
budgets*; this record gives the runs.

What the top took
-----------------

On the layouts of runs slice-e1 and top-e8, flat timing passed, but the
contexts that it gave asked far more of the slice than the first set:
446.1 ps for ``sm_wr_data`` inputs and 461.8 ps for ``ft_in``, where the
first set gives 300 and 360. Two causes lay in the top.

- Clock. The builder balances each slice's clock pin by the insertion delay
  in the slice's view, and left the slices' registers 1.2 to 17.3 ps ahead
  of the top's at SS (and 4 to 8 ps behind them at FF). The sm and ft
  budgets count from the top's registers, so that time came off those
  inputs.
- Hold padding. The top pads hold on the paths into the slices' sm and ft
  pins against the slices' fast views. ``sm3_wr_data[203]`` ran through an
  HB3, an HB1, the port buffer and another HB1 before the slice pin, about
  120 ps at SS against the top's 30 ps share of that path. The ECO's
  recovery of hold buffers only looked at paths within 10 ps of the top's
  own setup, and the view shows the slack inside the slice as well.

Fixes, in the top's clock tree stage and its ECO:

- Each slice's leaf buffer, which drives the slice's clock pin alone, is
  sized among the clock buffers so that the slice's registers' mean comes
  nearest the top's at SS, counting the slice's insertion from its own
  clock report (mean arrival less the arrival at its tree's root). Where
  even the weakest leaves the slice more than 5 ps ahead, a delay buffer
  goes before the pin and both are sized. The ECO sizes them again on the
  extracted wires.
- The ECO's recovery takes every hold buffer on a path into the slices' sm
  and ft pins down to the fastest cell that keeps 10 ps of hold at every
  corner (``ECO_RECOVER_THROUGH``).

.. list-table:: Runs on the way, flow figures unless named
   :header-rows: 1

   * - Run
     - Change
     - Slices against the top at SS (FF), ps
     - Result
   * - top-e9
     - a delay buffer before each early slice's pin at the tree stage, no
       ECO sizing
     - tree stage +6.5 to +9.1; routed +2.1 to +16.8
     - stopped in the ECO: the smallest step a buffer adds is about 20 ps,
       and the placement estimate put the slices up to 12 ps from where
       the extracted wires put them
   * - top-e10
     - leaf sizing at the tree stage and in the ECO, recovery through the
       slice pins
     - flat +2.1 to +7.0 (+7.6 to +14.9)
     - flat PASS, setup +2.0 ps, hold +5.1 ps; contexts 388.7 ps for
       ``sm_wr_data`` and 430.8 ps for ``ft_in``; basis of the second set
   * - slice-e2
     - the second set, derived from top-e10, in the slice's constraints
     - \-
     - slice setup -0.6 ps and hold -0.7 ps at FF, both on ``ft_out`` bits
   * - top-e11
     - slice-e2's views
     - flat +0.1 to +5.2 (+14.5 to +20.6)
     - flat PASS, setup +3.1 ps, hold +5.1 ps; a descriptor-queue port
       register at -33.2 ps at SS once routed
   * - slice-e3
     - a plain buffer on each end that the hold repair left
     - \-
     - hold +0.7 ps, but setup -3.7 ps on ``ft_out[114]``
   * - slice-e4
     - hold padded with BUFx2 in place of the delay cells
     - \-
     - setup +2.5 ps, hold +3.8 ps; sign-off ``--only slack,electrical``
       36 of 36 and 13 of 13, setup +3.7 ps, hold +4.6 ps
   * - top-e12
     - slice-e4's views
     - tree stage -4.2 to -14.7, the weakest leaf being too fast
     - stopped in the ECO
   * - top-e13
     - a delay buffer where the leaf alone leaves a slice over 5 ps ahead
     - tree stage -4.2 to +0.4; routed, after the ECO's sizing, -1.0 to
       +1.5
     - setup -8.1 ps on ``so_out``, and a setup group's registers +41.9 ps
       from the mean: the ECO's resized leaves had their shared input nets
       routed again (*The top's port-register skew*)
   * - top-e14
     - top-e13's tree, and no clock cell changed in the ECO
     - flat -4.0 to +10.5 (+6.6 to +16.4)
     - flat PASS, setup +1.3 ps, hold +5.1 ps; the layout now in the tree

The ft window
-------------

The ``ft_in`` to ``ft_out`` path of the slice is a single flop behind the
pin, and the second set narrows its window from both sides: up to 445 ps
of input delay for setup and down to -30 ps for hold. The slice's hold
repair pads with one kind of buffer, and with the delay cells (HB4 and HB2,
79.5 and 45.5 ps at SS for 35.5 and 19.3 ps at FF) a bit that needed 0.7 ps
more hold had only 21 ps of setup to give. A delay cell takes 2.2 to 2.4
times as long at SS as at FF, and a BUFx2 1.9 times, so the slice now pads
hold with BUFx2 alone. That costs 7,200 cells (42,017 to 49,246) and
659 um2 of cell area, and the slice's utilization rises from 65.2% to
66.6% once routed.

Figures of the layouts now in the tree
--------------------------------------

Runs slice-e4 and top-e14, each from the run named:

- slice flow, 7_eco: setup +2.5 ps, hold +18.4 / +9.8 / +3.8 ps at SS / TT
  / FF, 49,246 cells, 7,335 um2, 66.6% utilization, router clean.
- slice ``signoff run --only slack,electrical``: 36 of 36 and 13 of 13
  items passed, setup +3.7 ps, hold +4.6 ps.
- top flow, 7_eco: setup +1.3 ps, hold +12.4 / +7.3 / +5.1 ps in both
  modes, 81,243 cells, 13,630 um2, 75.1% utilization, no overflow, router
  clean.
- ``make flat``: PASS, 88 rows of 88 (the scan group in shift mode
  included), setup +1.3 ps at SS and hold +5.1 ps at FF in both modes; the
  worst setup path lies inside the top. *Slice port budgets* gives each
  group's slack under both sets.

Not done or not kept: the figures marked "not kept" in the run table were
overwritten by the next run before they were read. Flat timing was timed at
SS for setup and FF for hold only.
