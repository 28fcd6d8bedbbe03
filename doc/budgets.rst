Slice port budgets
==================

Every port of ``vor_slice`` is registered, and one constraint set serves all
four instances at the top, ``u_slice0`` to ``u_slice3`` (``u_slice2`` and
``u_slice3`` are placed mirrored). Each budget is an input or output delay
that counts from the mean clock arrival at the slice's registers. The SDC's
budget procedures pick the register nearest that mean as the reference pin,
so a budget moves with the clock tree and not with the die's clock pin.

The constraints hold the second of the two budget sets below, which was
taken pin by pin from flat timing of the slice in its four contexts.

First budget set
----------------

The first set comes from the table in *Caorle-VOR specification*, section
*Timing budgets*, and stands in ``constraints/vor_slice.shared.sdc``, which
both modes source.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Input delay max / min (ps)
     - Output delay max / min (ps)
     - Reason
   * - sm
     - ``sm_wr_*``, ``sm_grp_*``
     - 300 / 0
     - 300 / 0
     - 270 ps outside the die, 30 ps for the top's port buffer and wire
   * - ft
     - ``ft_in``, ``ft_out``
     - 360 / 0
     - 200 / 0
     - 330 ps outside the die, then the band down to the ``so_out`` flop
   * - rq, rb, st
     - ``rq_*`` and ``rst_n`` in, ``rb_*`` and ``st_*`` out
     - 250 / 0
     - 250 / 0
     - the top's pipeline flop stands beside the slice
   * - scan
     - ``scan_in``, ``scan_out``
     - 250 / 0 (shift 1000 / 0)
     - 250 / 0 (shift 1000 / 0)
     - the top's test pins beside the slice, and 1 ns on each side of a chain in shift

The flat run groups the ports as sm, ft, rq, rb and st, and in shift mode
also scan (``scan_in`` and ``scan_out``). ``rst_n`` belongs to no group, and
its paths count only in the design's totals.

Flat timing
-----------

``make flat`` times the top with its four slices as netlists, not as their
Liberty views. It reads the last netlist of each level, links ``vor_top``
with the hierarchy kept, and reads the top's SPEF once and the slice's SPEF
once for each instance (``read_spef -path u_sliceN``). The top's SDC of each
mode then constrains the whole design, and the slice's clocks arrive through
its ``clk`` pin. Each session loads one corner and times one check, in
functional or shift mode: setup at SS, hold at SS and hold at FF. A run has
six sessions of the flat design and six of the slice alone, named
``context.corner.check.mode`` (for example ``flat.slow.hold.shift``).

The parasitics come from each level's database. A routed level is extracted
with the platform's RC rules. A level that is only placed gets the placement
estimate, so that the run can start before the top is routed, and the
summary then marks every flat figure as an estimate. ``FLAT_SLICE_STAGE`` and
``FLAT_TOP_STAGE`` choose the databases (``7_eco``, the last stage that
the flow builds, unless given), and
``FLAT_*_NETLIST`` and ``FLAT_*_SPEF`` can name the files directly.

Two details differ from the top's own runs:

- The top's SDC takes its reference from the mean clock arrival at its own
  registers. Flat, the slices' registers would join that mean and move the
  reference by 7 to 9 ps, so the script narrows the register list to the
  top's own while the SDC is read.
- The slice's SRAMs have a typical view only, and the top's SDC does not
  name them. The flat run gives them the same 10% derate as the slice's own
  constraints.

The run fails when an input is missing, when a driver with a load has no
parasitics, when a register sees no clock, or when any port group lacks a
row. Drivers without a load and tie cells may lack parasitics, and they are
counted. Negative slack anywhere in the flat design fails the verdict.
``build/flat/flat_timing.txt`` is the summary, and the worst path through
each group is in ``build/flat/SESSION/paths``. ``build/flat/flat_timing.tsv``
has one row per instance, port group, corner, check and mode (132 rows),
with these columns (times in ps):

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``slack``, ``in_slack``, ``out_slack``
     - worst slack through the group's pins, and through its inputs and
       outputs alone
   * - ``in_arrival``, ``out_required``
     - worst arrival at an input pin and worst required time at an output
       pin, counted from the die's clock pin
   * - ``in_context``, ``out_context``
     - worst delay that this context leaves, in the slice's own terms
   * - ``pins``
     - the group's pins that have a timed path
   * - ``basis``
     - ``estimate`` when the top's parasitics come from its placement
   * - ``path``
     - start and end of the worst path

Context delays
~~~~~~~~~~~~~~

To budget from the flat result we need it in the slice's own terms. The run
also times the slice alone under its own constraints at the same corner and
mode, with the same netlist and SPEF. For each pin, the delay that a context
leaves is the slice's own delay, moved by the slack that the pin gains or
loses in that context:

- setup: context delay = own delay + slack alone - slack flat
- hold: context delay = own delay + slack flat - slack alone

For example, ``sm_wr_slot[8]`` has 48.2 ps of setup slack alone under its
300 ps input delay, and -0.9 ps in ``u_slice1``. The context leaves it
300 + 48.2 + 0.9, about 349 ps. With that input delay the slice alone would see
the slack that the flat design sees. Taken this way, the context delay
counts the clock at both ends of the path as well as the top's logic and
wire. The raw arrival at the pin counts from the die's clock pin and leaves
the capturing clock out.

Flat result
-----------

The run was made at commit 74f6323, with no uncommitted change to the flow or
the constraints. The slice was at ``6_final``, routed and extracted (48,651
nets). The top was at ``5_cts``, placed with its clock tree, and its 77,376
nets were estimated from the placement. **Every flat figure here rests on that
estimate.** All 80 rows were present, and every driver with a load was
annotated (147 drivers without a load and 3 tie cells were not). The eight
sessions took 45 s side by side on a machine that was running other jobs, each
flat one 36 to 39 s and 1.5 GB.

Two comparisons check the run. The top's own report of this stage reads
-72.6 ps and -360.3 ps of setup WNS and TNS, and the flat run gives -71.2
and -358.4 ps. The slice alone reads 38.2 ps of setup slack and 7.8 ps of
hold at FF, against 41.1 and 7.8 ps in its own final report.

Worst slack through each port group (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - SS setup
     - sm
     - 6.8
     - -0.9
     - 16.1
     - 7.7
   * -
     - ft
     - -2.1
     - -9.8
     - 6.1
     - -1.2
   * -
     - rq
     - 182.2
     - 174.1
     - 190.9
     - 139.0
   * -
     - rb
     - 281.1
     - 262.7
     - 223.3
     - 287.1
   * -
     - st
     - 332.8
     - 332.1
     - 298.3
     - 331.8
   * - FF hold
     - sm
     - 17.9
     - 14.3
     - 13.6
     - 19.6
   * -
     - ft
     - 17.3
     - 13.8
     - 13.8
     - 20.8
   * -
     - rq
     - 74.1
     - 61.8
     - 46.6
     - 75.5
   * -
     - rb
     - 3.0
     - 2.0
     - 3.6
     - 6.8
   * -
     - st
     - 44.2
     - 46.2
     - 47.3
     - 41.2

The setup rows are those of functional mode. In shift mode, at 5 ns, every
group has at least 4,302 ps. Hold reads the same in both modes. Inside the
slices the only failing endpoints are those of the ft and sm paths above,
and the worst internal hold slack is 7.8 ps, as in the slice alone.

.. list-table::
   :header-rows: 1

   * - Session
     - WNS (ps)
     - TNS (ps)
   * - SS setup, functional
     - -71.2
     - -358.4
   * - SS setup, shift
     - 134.3
     - 0
   * - FF hold, functional
     - 2.0
     - 0
   * - FF hold, shift
     - -54.0
     - -739.6

The worst boundary paths, from the reports::

    -9.8  so_in[242]      -> u_slice1/ft_out[114]$_DFF_P_/D                SS func
    -0.9  sm1_wr_slot[8]  -> u_slice1/u_scheduler.arrival[5]$_SDFF_PP0_/D  SS func
     2.0  u_slice1/u_read_path.rb_data[489]$_DFF_P_/QN
                          -> side[1].u_return_pipe.beat_data[489]$_DFF_P_/D  FF

Most of what the sm and ft inputs lose is clock. The top's port delays
count from its reference register, which the clock reaches at 635.6 ps
late at SS, 44 ps after the mean of the top's registers. The flops in
``u_slice1`` that capture these paths see the clock at 531 ps early. The
slices' registers are clocked 4 to 21 ps before the top's own:

.. list-table::
   :header-rows: 1

   * - Corner
     - top
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - SS (ps)
     - 591.3
     - 577.5
     - 570.2
     - 587.4
     - 578.4
   * - FF (ps)
     - 376.1
     - 364.1
     - 367.0
     - 372.9
     - 362.9

These are mean arrivals, midway between early and late. On-chip variation
acts on the whole insertion of about 590 ps, where the slice alone has 280,
so the gap between the reference's late arrival and the mean is 44 ps flat
against 23 ps in the slice alone. The top's own share of the data path is
within its 30 ps (the ``so_in`` port buffer and wire take about 20 ps). At
FF the offsets work the other way on the outputs. The top's return-pipe
flops are clocked 50 ps after the slice's ``rb_data`` flops, less 19.6 ps of
common path, and the rb outputs keep only 2.0 ps of hold.

The design's other misses are in the top. At SS they end on the merger's
clock gate enable and on flops of the reuse filter and the merger (-71.2 ps
at worst). In shift mode at FF the paths from ``scan_in`` into the first
flops of the top's chains miss hold, by up to 54.0 ps. The functional SDC
declares these paths false, and the top's flow reads that SDC only, so they
have not been repaired.

Three earlier top databases of the same stage, timed while the script was
being written, gave between -4.2 and -29.1 ps as the worst sm slack and
between -5.1 and -35.7 ps as the worst ft slack, so the estimate moves by some
25 ps from one clock tree of the top to the next.

Earlier runs under the first set
--------------------------------

The runs below were made while the constraints held the first set. An
earlier proposal for the second set, taken from the first flat run with one
delay for each group, a margin of 20 ps on setup and 10 ps on hold, and the
top's wires estimated, is superseded by the second set below.

Flat result of the routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat FLAT_SLICE_STAGE=7_eco FLAT_TOP_STAGE=7_eco`` ran at commit
1af578a on the routed ECO layouts of runs slice-e1 and top-e3, each
extracted from its database (46,319 nets in the slice and 86,821 in the
top). All 80 rows were present, and every driver with a load was annotated.
The eight sessions took 34 s side by side, each flat one about 23 s.

.. list-table::
   :header-rows: 1

   * - Session
     - WNS (ps)
     - TNS (ps)
   * - SS setup, functional
     - -1.0
     - -29.6
   * - SS setup, shift
     - +85.8
     - 0
   * - FF hold, functional
     - +5.1
     - 0
   * - FF hold, shift
     - +5.1
     - 0

Worst slack through each port group (ps), at SS for setup in functional
mode and at FF for hold, which reads the same in both modes:

.. list-table::
   :header-rows: 1

   * - Check
     - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - SS setup
     - sm
     - -1.0
     - 19.1
     - 40.6
     - 10.9
   * -
     - ft
     - -0.9
     - 23.6
     - 28.1
     - 10.3
   * -
     - rq
     - 225.6
     - 197.1
     - 187.6
     - 220.3
   * -
     - rb
     - 257.9
     - 165.3
     - 112.7
     - 275.5
   * -
     - st
     - 352.3
     - 354.0
     - 366.4
     - 351.6
   * - FF hold
     - sm
     - 16.7
     - 13.1
     - 10.2
     - 21.7
   * -
     - ft
     - 12.1
     - 13.0
     - 10.3
     - 16.0
   * -
     - rq
     - 29.3
     - 25.2
     - 42.2
     - 33.1
   * -
     - rb
     - 23.9
     - 20.3
     - 14.9
     - 22.2
   * -
     - st
     - 37.0
     - 41.7
     - 32.0
     - 36.3

The two misses are u_slice0's inputs::

    -1.0  sm0_wr_data[587] -> u_slice0/u_write_path.g_input_word[9].word[11]$_DFF_P_/D
    -0.9  so_in[110]       -> u_slice0/ft_out[110]$_DFF_P_/D

The registers of u_slice0 are clocked at 546.0 ps (mean at SS), 10 ps
before the top's own at 556.0 ps, and the top's part of the sm path holds
two hold buffers (125 ps at SS) that its hold repair placed against the
slice's fast view. At FF the same group keeps 16.7 ps of hold. The earlier
shift-mode hold misses on the ``scan_in`` paths are gone, since the top's
ECO now repairs them (run top-e3).

The script derived a second set from this run by the group rule of the
earlier proposal. It asked 500 ps for sm inputs and 490 ps for ft inputs,
where the slice alone had 61.2 and 54.4 ps of slack under the first set, so
those two groups could not close in the slice alone with one delay a group.
The top's clock to u_slice0 and the hold padding on its inputs were where
the time lay, and no second set was applied then.

After the top's hold padding was taken back
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run top-e4 took the top's hold buffers on paths within 10 ps of setup down
to the fastest cell that keeps 10 ps of hold at every corner (runs record
*Hold padding taken back at the top*). The same command, run on the working
tree of commit fa8aef4 with that change, on the layouts of runs slice-e1 and
top-e4, gave all 80 rows:

.. list-table::
   :header-rows: 1

   * - Session
     - WNS (ps)
     - TNS (ps)
   * - SS setup, functional
     - -0.5
     - -1.3
   * - SS setup, shift
     - +85.8
     - 0
   * - FF hold, functional
     - +5.1
     - 0
   * - FF hold, shift
     - +5.1
     - 0

Worst slack through each port group (ps), where it moved:

.. list-table::
   :header-rows: 1

   * - Check
     - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - SS setup
     - sm
     - -0.5
     - 19.1
     - 40.6
     - 10.9
   * -
     - ft
     - 0.2
     - 23.6
     - 28.1
     - 10.3
   * - FF hold
     - sm
     - 11.8
     - 13.1
     - 10.2
     - 21.7

The other groups read as in the table above. One miss is left::

    -0.5  sm0_wr_valid -> u_slice0/u_write_path.g_input_word[4].u_gate.u_icg/ENA

The top's part of that path holds two BUFx2 (37 ps at SS), where the
recovery can take nothing more without breaking the 10 ps of hold. The
first budget set was kept, and the miss was listed (``flat_setup``).

On the layout of run top-e6
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top was placed and routed again for its power grid (runs record *The
top's power grid against its drop share*). The same command on the layouts
of runs slice-e1 and top-e6, on the working tree of commit 48c64f6 with
that change, extracted 85,189 nets of the top and gave all 80 rows with no
negative slack:

.. list-table::
   :header-rows: 1

   * - Session
     - WNS (ps)
     - TNS (ps)
   * - SS setup, functional
     - +9.2
     - 0
   * - SS setup, shift
     - +100.1
     - 0
   * - FF hold, functional
     - +5.1
     - 0
   * - FF hold, shift
     - +5.1
     - 0

.. list-table:: Worst slack through each port group (ps)
   :header-rows: 1

   * - Check
     - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - SS setup
     - sm
     - 22.2
     - 36.6
     - 29.7
     - 12.7
   * -
     - ft
     - 13.7
     - 27.9
     - 28.2
     - 12.3
   * -
     - rq
     - 223.4
     - 204.2
     - 170.9
     - 235.0
   * -
     - rb
     - 246.7
     - 139.1
     - 150.2
     - 256.2
   * -
     - st
     - 351.1
     - 331.3
     - 346.4
     - 349.7
   * - FF hold
     - sm
     - 16.7
     - 9.4
     - 11.8
     - 13.5
   * -
     - ft
     - 10.0
     - 9.6
     - 12.1
     - 9.3
   * -
     - rq
     - 24.7
     - 40.9
     - 44.4
     - 42.9
   * -
     - rb
     - 18.8
     - 20.4
     - 19.5
     - 25.6
   * -
     - st
     - 35.2
     - 47.8
     - 26.9
     - 49.6

The worst setup inside the slices is +12.3 ps (u_slice3's ft inputs), and
the worst hold inside each of them +5.1 ps at FF, in both modes. The sm and
ft groups, which missed under this first set on the earlier layouts, keep
12.3 ps or more here. The first budget set was kept and the second set was
not applied then. Flat timing had no miss left to list, but these figures
rest on one placement of the top, and the earlier layouts show that another
placement can move the sm and ft groups by 10 ps or more.

Second budget set
-----------------

The second set stands in ``constraints/vor_slice.budget.sdc``, which the
slice's shared constraints source after the group delays of the first set.
It was taken in at commit ``bb758a5``. The first set has stood in the
constraints since commit ``45e8fb6``.

What the top took first
~~~~~~~~~~~~~~~~~~~~~~~

On the routed layouts of runs slice-e1 and top-e8 the contexts asked far
more of the slice than the first set: 446.1 ps for ``sm_wr_data`` inputs and
461.8 ps for ``ft_in``, against 300 and 360. The time had gone in the top,
in two ways (*The second budget set*, in the runs).

- The top's clock tree reached the slices' registers 1.2 to 17.3 ps before
  the top's own at SS, and the sm and ft budgets count from the top's
  registers. The tree stage now sizes each slice's own leaf buffer, with a
  delay buffer before the clock pin where that is not enough, until the
  slice's registers meet the top's mean at SS.
- The top padded hold on the paths into the slices' sm and ft pins against
  the slices' fast views, with delay cells that take over twice as long at
  SS. On ``sm3_wr_data[203]`` that came to about 120 ps against the top's
  30 ps share. The ECO now takes every hold buffer on those paths down to
  the fastest cell that keeps 10 ps of hold at every corner.

With both in place (run top-e10), the contexts fell to 388.7 ps for
``sm_wr_data`` and 430.8 ps for ``ft_in``. What is left of them is hold.
At FF the top's reference register launches its early arrival some 20 ps
before the mean, and the slices' registers lie behind the top's, so the
inputs need padding somewhere.

Rule
~~~~

The second set is taken pin by pin, since the pin that sets a group's context
is seldom the one that limits the slice. In ``ft_in``, for example, the bits'
own setup slack in the slice runs from 54.4 to 120.9 ps. On the flat run of
slice-e1 and top-e10, a single delay for the group would have left the slice
-30.6 ps of setup, and the delays by pin leave it +13.0 ps. For every pin the
context is the worst of the four instances, at SS in functional mode for the
maximum delay and at FF in both modes for the minimum. The margin is 10 ps on
setup and 5 ps on hold, smaller than the 20 and 10 ps of the earlier proposal,
because both levels are now routed and extracted and the margin no longer
stands for the top's routing. Each delay is rounded outward to 5 ps and never
lies inside the first set, so the first set's group delays remain the least.
``make budget`` runs the flat timing with ``FLAT_BUDGET=1``, which writes the
set from a passing run, and copies it into the constraints. A plain
``make flat`` writes no set. The generator names its commit in the set's
header, and it refuses to write the set from a tree with uncommitted changes,
before it reads any session. Untracked files count as changes, because the
flow takes RTL by wildcard, while ignored ones such as ``build`` do not. On
such a tree ``make budget`` stops with a ``budget set refused`` line that
names the changed files, and the changes must be committed first. ``make budget-selftest``,
which CI runs, shows the refusal in a clone under ``build`` with one tracked
file touched.

The set was derived from the flat timing of runs slice-e1 and top-e10 at
commit ``0719a92`` with the flow changes of ``4227aa5`` in the working tree,
so its header names ``0719a92-dirty``. *Regenerated from release 1.0* below
compares it with a set made from the release layouts.

.. list-table:: The two sets, by port (ps)
   :header-rows: 1

   * - Port
     - Pins
     - First max / min
     - Second max
     - Second min
   * - ``sm_wr_data``
     - 1,024
     - 300 / 0
     - 350 to 400
     - 0 to -20
   * - ``sm_wr_mask``
     - 32
     - 300 / 0
     - 350 to 390
     - -5 to -20
   * - ``sm_wr_comp``
     - 5
     - 300 / 0
     - 355 to 375
     - -10 to -20
   * - ``sm_wr_slot``
     - 9
     - 300 / 0
     - 365 to 385
     - -5 to -10
   * - ``sm_wr_valid``
     - 1
     - 300 / 0
     - 325
     - -30
   * - ``sm_grp_ready``
     - 1
     - 300 / 0
     - 345
     - -20
   * - ``sm_grp_slot``, ``sm_grp_valid``, ``sm_wr_ready`` (out)
     - 6
     - 300 / 0
     - 335 to 340
     - -5
   * - ``ft_in``
     - 128
     - 360 / 0
     - 385 to 445
     - 0 to -30
   * - ``ft_out`` (out)
     - 128
     - 200 / 0
     - 200
     - 0 to -10
   * - ``rq_*``
     - 16
     - 250 / 0
     - 250
     - 0
   * - ``rb_data`` (out)
     - 512
     - 250 / 0
     - 250
     - 0 to -30
   * - ``rb_valid``, ``rb_beat`` (out)
     - 2
     - 250 / 0
     - 250 to 305
     - -5
   * - ``st_error``, ``st_credit`` (out)
     - 5
     - 250 / 0
     - 250
     - -5 to -20
   * - ``scan_in``, ``scan_out``
     - 
     - 250 / 0 (shift 1000 / 0)
     - as the first
     - as the first

The slice was built again under the second set (run slice-e4). Its ft bits are
the hard case, because each is a single flop behind the pin whose window the
second set narrows from both sides. With the delay cells as hold buffers the
slice missed by 0.6 ps of setup and 0.7 ps of hold (run slice-e2), so it now
pads hold with BUFx2 alone, which takes 1.9 times as long at SS as at FF
against 2.2 to 2.4 for a delay cell. That costs 7,200 cells and 659 um2 in a
slice.

Flat result under each set
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs read the routed ECO layouts through ``make flat``. Under the first
set these are the layouts of runs slice-e1 and top-e8, rebuilt from commit
``bfe0244`` in a clean clone. Under the second set they are those of runs
slice-e4 and top-e14, built with the flow and constraints of commit
``bb758a5``.

.. list-table:: Worst slack through each port group (ps)
   :header-rows: 1

   * - Check
     - Group
     - Set
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - SS setup
     - sm
     - first
     - +24.0
     - +38.3
     - +31.4
     - +14.5
   * - 
     - 
     - second
     - +61.1
     - +69.6
     - +63.3
     - +13.7
   * - 
     - ft
     - first
     - +15.4
     - +29.6
     - +29.9
     - +14.0
   * - 
     - 
     - second
     - +17.3
     - +29.8
     - +16.7
     - +15.6
   * - 
     - rq
     - first
     - +223.4
     - +204.2
     - +170.9
     - +235.0
   * - 
     - 
     - second
     - +213.9
     - +172.6
     - +163.6
     - +233.8
   * - 
     - rb
     - first
     - +246.7
     - +139.1
     - +150.2
     - +256.2
   * - 
     - 
     - second
     - +254.3
     - +131.7
     - +184.0
     - +264.2
   * - 
     - st
     - first
     - +351.1
     - +331.3
     - +346.4
     - +349.7
   * - 
     - 
     - second
     - +339.1
     - +307.9
     - +336.7
     - +346.1
   * - FF hold
     - sm
     - first
     - +17.2
     - +9.9
     - +12.3
     - +14.0
   * - 
     - 
     - second
     - +10.1
     - +6.2
     - +6.8
     - +6.5
   * - 
     - ft
     - first
     - +10.5
     - +10.1
     - +12.6
     - +9.9
   * - 
     - 
     - second
     - +7.0
     - +6.6
     - +7.0
     - +7.0
   * - 
     - rq
     - first
     - +24.7
     - +40.9
     - +44.4
     - +42.9
   * - 
     - 
     - second
     - +41.7
     - +47.1
     - +33.7
     - +35.2
   * - 
     - rb
     - first
     - +18.8
     - +20.4
     - +19.5
     - +25.6
   * - 
     - 
     - second
     - +38.0
     - +25.9
     - +22.6
     - +40.1
   * - 
     - st
     - first
     - +35.2
     - +47.8
     - +26.9
     - +49.6
   * - 
     - 
     - second
     - +51.4
     - +34.0
     - +39.1
     - +50.9
   * - SS setup, shift
     - scan
     - first
     - +3551.0
     - +3270.1
     - +2876.5
     - +2677.4
   * - 
     - 
     - second
     - +3507.3
     - +3188.6
     - +2796.3
     - +2638.9
   * - FF hold, shift
     - scan
     - first
     - +28.7
     - +87.8
     - +234.2
     - +336.5
   * - 
     - 
     - second
     - +21.0
     - +97.1
     - +239.1
     - +346.8

.. list-table:: Sessions under the second set (runs slice-e4 and top-e14)
   :header-rows: 1

   * - Session
     - WNS (ps)
     - TNS (ps)
   * - SS setup, functional
     - +1.3
     - 0
   * - SS setup, shift
     - +112.0
     - 0
   * - FF hold, functional
     - +5.1
     - 0
   * - FF hold, shift
     - +5.1
     - 0

The worst setup path of the design lies inside the top. Under the second set
the slice alone reads +2.5 ps of setup at SS and +3.8 ps of hold at FF, in
the flat run's own sessions, and the worst endpoint inside each instance
keeps +15.6 ps of setup and +5.2 ps of hold. The slices' registers lie
-4.0 to +10.5 ps from the top's at SS and +6.6 to +16.4 ps at FF (mean
arrivals), where the first set's layouts had -17.3 to -1.2 ps and +4.3 to
+8.1 ps.

Regenerated from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed set's header names ``0719a92-dirty``, a state that no commit
holds. We left ``constraints/vor_slice.budget.sdc`` as it is, header
included, because it is part of the frozen release 1.0, and compared it
instead with the set that the release layouts give.

``make budget-compare THREADS=4`` ran once at commit ``bb57f49``, on a clean
tree whose ``build/vor_slice`` and ``build/vor_top`` held the layouts of
release 1.0, rebuilt with routed DEFs whose SHA-256 starts
``a48c0aa7f3ce5b7b`` and ``af292ce885349304`` as in *Release 1.0*. It runs
the flat timing at its default stages (``7_eco`` at both levels) with
``FLAT_BUDGET=1``, which writes the set to ``build/flat/vor_slice.budget.sdc``, and compares that file with
the committed one line by line, the two header comment lines aside. The
flat run took 59 s and passed with the figures given above for the second
set (88 rows of 88, setup +1.3 ps at SS, hold +5.1 ps at FF). The sets
differ:

.. code-block:: text

   # Generated by scripts/flat_report.py from the flat timing at bb57f49 of vor_slice 7_eco and vor_top 7_eco; do not edit.
   2,30c2,31
   33,42c34,49
   budget sets differ: 39 lines of the committed set and 46 of the regenerated one are not in the other

Both sets name the same 1,869 pins, each with a maximum and a minimum delay.
Of these 3,738 delays, 986 are the same and 2,752 differ. Three lines match
exactly, and they hold the first set's own values: 250 ps on the ``rq_*``
inputs, 200 ps on ``ft_out``, and 250 ps on ``rb_data``, ``rb_beat`` and the
``st_*`` outputs.

.. list-table:: The committed and the regenerated set, by port (ps)
   :header-rows: 1

   * - Port
     - Pins
     - Committed max / min
     - Regenerated max / min
     - Delays that differ, max / min
   * - ``sm_wr_data``
     - 1,024
     - 350 to 400 / 0 to -20
     - 335 to 405 / -10 to -35
     - 904 / 1,024
   * - ``sm_wr_mask``
     - 32
     - 350 to 390 / -5 to -20
     - 335 to 370 / -25 to -35
     - 32 / 32
   * - ``sm_wr_comp``
     - 5
     - 355 to 375 / -10 to -20
     - 335 to 350 / -30 to -35
     - 5 / 5
   * - ``sm_wr_slot``
     - 9
     - 365 to 385 / -5 to -10
     - 355 to 385 / -20 to -25
     - 8 / 9
   * - ``sm_wr_valid``
     - 1
     - 325 / -30
     - 335 / -35
     - 1 / 1
   * - ``sm_grp_ready``
     - 1
     - 345 / -20
     - 350 / -30
     - 1 / 1
   * - ``sm_grp_slot``, ``sm_grp_valid``, ``sm_wr_ready`` (out)
     - 6
     - 335 to 340 / -5
     - 365 to 435 / -5 to -10
     - 6 / 1
   * - ``ft_in``
     - 128
     - 385 to 445 / 0 to -30
     - 395 to 455 / -5 to -35
     - 83 / 121
   * - ``ft_out`` (out)
     - 128
     - 200 / 0 to -10
     - 200 / 0 to -10
     - 0 / 49
   * - ``rq_*``
     - 16
     - 250 / 0
     - 250 / 0
     - 0 / 0
   * - ``rb_data`` (out)
     - 512
     - 250 / 0 to -30
     - 250 / 0 to -45
     - 0 / 465
   * - ``rb_valid``, ``rb_beat`` (out)
     - 2
     - 250 to 305 / -5
     - 250 to 270 / -5 to -30
     - 1 / 1
   * - ``st_error``, ``st_credit`` (out)
     - 5
     - 250 / -5 to -20
     - 250 / -15 to -30
     - 0 / 2

The difference is expected. The committed set was taken from the layouts of
runs slice-e1 and top-e10, and release 1.0 holds slice-e4, built again under
the second set with BUFx2 hold padding, and top-e14. The contexts moved with
the layouts, so the committed set cannot be regenerated from the release,
and the comparison cannot show what the uncommitted changes of ``0719a92``
were beyond the record above. Note that the release slice would not meet the
regenerated set: the generator puts its own worst hold slack under it at
-3.4 ps on the sm inputs and -3.0 ps on ``ft_in``. The regenerated set is
therefore a record only, and it was not taken into the constraints.

Hold at SS
----------

At SS the clock reaches the top's registers about 540 ps after the die's pin, against 326 ps at FF, and the 5%
derate spreads the early and late arrivals further apart: 72 to 74 ps at the
top's reference register at SS and 42 to 44 ps at FF. The top's own sign-off
sees the slice boundary at SS only through the slice's Liberty view, so
flat timing times hold at SS too, in both modes and with both levels'
parasitics.

Both releases were timed with the six checks on their rebuilt layouts,
whose routed DEFs have the released SHA-256 (``a48c0aa7f3ce5b7b`` for the
slice, ``af292ce885349304`` for the top of release 1.0 and
``978b22efef5f7e4c`` for the patched top). Release 1.1's figures come from
``make flat-eco`` in the sign-off run of commit ``3935857`` (*Record bound
and the landing checks*), and release 1.0's from ``make flat
FLAT_SLICE_STAGE=7_eco FLAT_TOP_STAGE=7_eco`` on the same layouts, whose
summary names the tree before that commit. Each run passed with 132 rows of
132 and every driver with a load annotated, each flat session in 16 to
26 s.

.. list-table:: Worst slack of the flat design (ps)
   :header-rows: 1

   * - Check
     - Mode
     - Release 1.0
     - Release 1.1
   * - SS setup
     - functional
     - +1.3
     - +0.7
   * -
     - shift
     - +112.0
     - +34.4
   * - SS hold
     - functional
     - +12.4
     - +12.4
   * -
     - shift
     - +12.4
     - +12.4
   * - FF hold
     - functional
     - +5.1
     - +5.1
   * -
     - shift
     - +5.1
     - +5.1

The slice alone, timed in the same runs, keeps +2.5 ps of setup at SS in
functional mode, and +18.4 ps of hold at SS and +3.8 ps at FF in both modes.

.. list-table:: Hold at SS in release 1.1, worst slack through each port group and at the endpoints inside each instance (ps)
   :header-rows: 1

   * - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - sm
     - +50.5
     - +15.2
     - +34.1
     - +43.6
   * - ft
     - +49.3
     - +20.7
     - +41.5
     - +37.8
   * - rq
     - +110.6
     - +94.9
     - +98.4
     - +95.0
   * - rb
     - +70.5
     - +68.0
     - +42.4
     - +71.7
   * - st
     - +97.1
     - +86.8
     - +74.1
     - +99.8
   * - scan (shift)
     - +77.2
     - +183.9
     - +442.2
     - +621.2
   * - inside
     - +18.4
     - +15.2
     - +18.4
     - +18.4

The shared groups read the same in both modes. Release 1.0 reads within
0.9 ps of these figures (u_slice1's sm inputs keep +16.0 ps there). The
worst boundary path at SS runs from ``sm1_wr_slot[6]`` into
``u_slice1/u_scheduler.arrival[1]``. Its data leaves with the reference
register's early clock at 503.8 ps and arrives at 620.2 ps, and the
capturing register in u_slice1 sees its late clock at 591.5 ps, so 8 ps of
uncertainty and 5.4 ps of library hold time leave +15.2 ps. The design's
worst hold at SS, +12.4 ps, lies inside the top, from
``u_merger.slice[1].record[3].group[3].high_part[75]`` to
``u_merger.slice[0].record[1].group[3].low_part[75]``, as in the top's own
report of the stage. Hold at FF still binds at the slice ports, with +7.2 to
+8.0 ps in release 1.1 and +6.2 to +7.0 ps in release 1.0.

Not covered
-----------

- The first flat result came from the placed top, whose wires, clock
  trunks included, were the placement estimate. The routed results read
  both levels' extracted wires.
- Setup is timed at SS only, and hold at SS and FF. Setup at FF and the
  typical corner are not run.
- The second budget set takes its minimum delays from hold at FF alone.
  Hold at SS counts in the verdict, not in the budgets.
- Coupling capacitance is timed as grounded, so crosstalk is not covered.
- The SRAMs have a typical view only, with a 10% derate in both levels.
