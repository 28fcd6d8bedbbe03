The top's port-register skew
============================

Runs top-e7 and top-e8 of the run table, made after the third whole
sign-off run of the top (*Sign-off runs*, section *Third top run*) failed
the clocks check on one register.

The miss
--------

The specification holds every register on a port path within 5% of the
period (33.3 ps) of the mean clock arrival, at every corner. On the layout
of run top-e6 the sign-off run found 1,669 of the 1,670 port registers
within it and one over: ``u_merger.su_rec``, the register behind the
``su_rec`` output, 34.1 ps after the mean at SS (24.1 ps at TT, 17.8 ps at
FF). Its clock path, read in a timer session on the sign-off run's
parasitics, ends in the two stages that the top's clock tree stage builds
in place of a gate that ``su_ready`` enables: a BUFx8 trunk where the
merger's side gate stood (35.3 ps, driving 15.1 fF over a long wire) and an
ICGx4 copy of the gate at the leaf (36.1 ps), which is slower than the leaf
buffer that it replaced. The builder had balanced that branch with the
buffer. The registers of the sixteen setup groups, which drive ``su_data``,
lay between 9.8 ps before and 32.4 ps after the mean.

Run top-e7: a stronger trunk at the tree stage
----------------------------------------------

``make top-eco LATE_GATE_TRUNK=BUFx12f_ASAP7_75t_L`` gives every one of the
16 moved gates a BUFx12f trunk, from the clock tree stage on. Read from the
timing tables of ``signoff run --only slack,electrical`` on its 7_eco
layout, ``su_rec`` came to 24.8 ps after the reference register at SS and
the latest setup group to 21.3 ps. But every stage after the tree changed
with it: the flow's setup WNS fell from +9.2 to +1.3 ps, and sign-off's
slack from +13.3 to +3.3 ps for setup and from +2.5 to +0.1 ps for hold
(36 of 36 items still passed). Flat timing was not run on its 7_eco layout
(a run of ``make flat`` without the stage settings read the 6_final
netlists, before the hold ECO, and is not a result). Not adopted: it spends
most of the setup and hold margin to move registers that were within their
limit.

Run top-e8: the late trunk alone, in the ECO
--------------------------------------------

The ECO stage on the routed database now looks at the trunks that the tree
stage left (``ECO_TRUNK_CELL``, ``ECO_TRUNK_SKEW`` in the top's settings).
Where the latest register below a trunk stands more than 28 ps after the
slow corner's mean arrival, the trunk becomes a BUFx12f, before the hold
repair of the same round, and the router draws its nets again with the
other changed nets. On the top-e6 database one trunk of 16 qualified:

.. code-block:: text

   trunk clone_1_u_merger_u_side_gate_u_icg_trunk: u_merger.su_rec$_DFF_P_/CLK at 32.4 ps after the mean, now BUFx12f_ASAP7_75t_L
   gate trunks: 16, given BUFx12f_ASAP7_75t_L: 1

The flow reads the register 1.7 ps earlier than sign-off did (32.4 against
34.1 ps), since it takes the midpoint of early and late arrival; the 28 ps
threshold leaves room for that. A second run with a threshold of 24 ps
resized the same trunk alone and wrote the same DEF, byte for byte: the
setup groups' late registers sit below gates that the builder cloned and
that were not moved, so no trunk leads to them.

Figures of top-e8, each from the run named:

- flow, 7_eco: setup WNS +11.5 ps, hold +8.0 / +8.3 / +5.1 ps at SS / TT /
  FF in both modes, 77,443 cells, 13,287 um2, router clean (0 violations,
  no wiring faults).
- ``signoff run --only slack,electrical``: 36 of 36 and 13 of 13 items
  passed; setup +14.5 ps, hold +2.1 ps.
- the same run's timing tables at SS: ``su_rec`` 25.3 ps after the
  reference register (from 34.1); the setup groups unchanged, the latest at
  32.4 ps (group 1) and 31.9 ps (group 3), 0.9 ps inside the limit. The
  reference register's arrival is the same as on top-e6 to 1 fs.
- ``make flat FLAT_SLICE_STAGE=7_eco FLAT_TOP_STAGE=7_eco``: PASS, 80 rows
  of 80, setup +11.5 ps at SS, hold +5.1 ps at FF in both modes.

Not done: the clocks check itself has not run on top-e8. It waits for the
sign-off command's timing audit, which took 3 h 7 min of the whole run on
top-e6, and the numbers above come from the tables that it reads, not from
its verdict. The other checks of the whole run (ir, drc, lvs, routing and
the rest) have not run on top-e8 either; its ECO added or resized 40 cells
and routed 69 nets again, where that of top-e6 touched 38 and 64. The setup groups' margin of 0.9 ps is thin; a next step is to look
at the cloned gates above groups 1 and 3, which the builder placed.

At its cause, in the clock tree stage
-------------------------------------

Runs top-e10 to top-e14. The cause lies in the tree stage. The gate copies
moved to the leaves are slower than the leaf buffers they replace, and the
builder does not balance them. Nor does it balance the gates that it clones
(ICGx1 copies of the RTL's gates), which left setup groups 1 and 3 at 32 ps.
The tree stage now ends with a balancing step on the port registers, the
registers that capture from an input port or launch to an output port
(``scan_en`` aside). Every port register beyond 24 ps of the mean at SS is
taken, latest and earliest first. For a late one, each of the three cells
above it is tried one step stronger along its ladder (BUFx2 to BUFx12f,
ICGx1 to ICGx8DC), and the step that brings the register earliest is kept.
An early one has its leaf driver one step weaker, if that brings it later.
Each level's clock report now gives the latest and earliest port register
at each corner, which is how the figures below were read.

.. list-table:: Port registers against the mean, from the flow's clock reports (ps)
   :header-rows: 1

   * - Run
     - After the tree, SS
     - Routed ECO, SS
     - Routed ECO, TT
     - Routed ECO, FF
   * - top-e10
     - +21.3 / -19.7
     - +22.1 / -29.7
     - +14.8 / -16.2
     - +10.6 / -12.4
   * - top-e11
     - not kept
     - +25.3 / -33.2
     - +18.4 / -18.2
     - +13.9 / -10.9
   * - top-e13
     - +23.7 / -3.6
     - +41.9 / -17.9
     - +34.8 / -10.9
     - +29.8 / -9.6
   * - top-e14
     - +23.7 / -3.6
     - +26.4 / -15.3
     - +20.2 / -8.5
     - +16.2 / -7.3

In top-e11 a register of the descriptor queue's write buffer moved from
-7.0 ps after the tree to -33.2 ps once routed. The ECO then got the same
balancing step on the extracted wires (top-e12 and top-e13), and sized the
slices' leaf buffers there as well. In top-e13 that moved the setup groups'
registers from +26.5 to +41.9 ps at SS: a resized cell has every net on it
routed again, and the input net of a slice's leaf is a shared branch of the
tree. The ECO therefore changes no clock cell (top-e14), and the run's
routed port registers stand 6.9 ps inside the limit at SS. The one-trunk
ECO of top-e8 is gone, since the tree stage no longer needs it.

The slice's flow report, on its 7_eco layout of run slice-e4, gives +7.4 /
-10.1 ps at SS, +6.4 / -7.4 ps at TT and +6.9 / -7.1 ps at FF.

Not done: sign-off's clocks check reads these registers in its own timing
audit, which only a whole run makes. The flow reads an arrival some 2 ps
apart from sign-off, as it did for ``su_rec`` on top-e6.
