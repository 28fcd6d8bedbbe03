Caorle-VOR specification
========================

Caorle-VOR is the vertex output repacker of a desktop GPU. Four SMs write
their shaded vertex outputs lane-major, one component of 32 lanes at a time,
and primitive setup wants them vertex-major, one whole record of 32 dwords per
vertex. The repacker stores the SMs' writes in SRAM arranged so that both
shapes of access are single-cycle, and hands setup one record per cycle at
1.5 GHz. The die carries 36 of them, one for each group of four SMs. The port
behaviour is specified in *Caorle-VOR interface*.

The block is built in ASAP7 as a top level (``vor_top``) with four identical
hardened slices (``vor_slice``, instances ``u_slice0`` to ``u_slice3``), one
for each SM. A slice stores the vertices its SM writes. The top holds the
primitive descriptor queue, the reuse filter, the gather arbiter and the beat
merger that drives setup.

Why 1.5 GHz
-----------

The geometry clock follows from the fill rate. Twelve raster engines at 16
pixels per clock give 288 Gpixel/s at 1.5 GHz, and a strip needs one new
vertex record per triangle, so setup must take one record per cycle at that
clock. The period is 666.7 ps, timed at SS, 0.63 V and 100 C with 5% on-chip
variation and 20 ps of setup uncertainty.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Die
     - Synthesized cells
     - Placed cells
     - Macros
   * - ``vor_slice``
     - ``u_slice0`` to ``u_slice3``
     - 209.574 x 222.210 um
     - 26,983 each
     - 49,246 each
     - 32 ``fakeram_256x64`` (16.72 x 42 um)
   * - ``vor_top``
     - one
     - 872.856 x 311.850 um
     - 38,039 of its own
     - 81,243 of its own, 278,227 with the slices
     - 2 ``fakeram7_256x34`` (8.93 x 42 um)

The figures are those of release 1.0. The synthesized count is the sign-off
command's count of the synthesized netlist, recorded by the whole sign-off
runs of layouts slice-e4 and top-e14 (*Sign-off runs*), whose figures the
release run repeated. The placed count is that of the routed layouts in the
release run (*Release 1.0*, section *Figures*), with taps, fillers and decaps
left out. It is larger because placement, the clock tree and hold repair add
buffers (*Slice hold repair*, in the runs).

The plan estimated 70,000 cells a slice, or 42,000 with one set. The first
synthesis gave about 26,400, because the logic between the 9,168 flops of a
slice is thin: a rotation is two levels of 4-to-1 selects, and the set and
half select is one level (*Slice size and the number of slot sets*, in the
runs).

``NUM_SETS`` in the package ``vor_pkg`` is the number of slot sets per slice.
It is 2 in the plan and may be 1, which halves the slot storage. With one
set, reads and writes share the set's cycles. A strip dealt over the four SMs
keeps it busy three cycles in four and still runs at one triangle per cycle.
It was chosen once after the first synthesis, to come nearest the planned
size, and stays at 2 (*Slice size and the number of slot sets*, in the runs).

Slot storage
------------

A set is 16 banks of 256 x 64 bits, which holds 256 slots in 8 groups of 32.
A word holds one component of two adjacent vertices, so a write needs no mask.
A write carries component ``c`` for the 32 lanes of group ``g``. Lanes ``2k``
and ``2k+1`` go to bank ``(k + c) mod 16`` at address ``32g + c``, lane ``2k``
in the low half. For one write the 16 lane pairs fall in 16 different banks,
so a write is one cycle on one set.

A record read of slot ``s`` (pair ``k``, half ``h``) reads components 0 to 15
in beat 0 and 16 to 31 in beat 1. In each beat bank ``b`` gives component
``(b - k) mod 16`` (plus 16 in beat 1) at address ``32g`` plus that component.
The read path picks the set and half ``h`` and rotates the 16 dwords back by
``k``, which gives a 512-bit beat in component order.

For example, a write of component 5 to group 2 puts lanes 0 and 1 in bank 5 at
address 69, lanes 2 and 3 in bank 6, and lanes 30 and 31 in bank 4. Reading
slot 3 of that group (pair 1, high half) takes component 5 of beat 0 from bank
6 at address 69, high half.

Slot lifecycle
--------------

Each slice's allocator offers free groups to its SM. It alternates sets when
it can, so that a group being written and a group being read tend to lie in
different sets. Each group has a hold bit and a reference count. The hold is
set at hand-out and dropped by a release. The count is the number of record
reads of the group that have reached the slice and not finished. A group is
free when its hold is clear and its count is zero.

The SM writes a group only while it holds it, in any order of components. The
primitive distributor sends a descriptor only after the SM's writes of the
slots it names have been accepted, and sets ``rel`` only after every write the
SM will make to ``ref0``'s group has been accepted. It can always place a
release on the triangle that last uses a group, by rotating the triangle's
references, which keeps its winding, or by sending a degenerate triangle
(``ref0, ref0, ref0``).

Errors are counted and flagged in sticky APB status bits and never stop
traffic. A write to a group that is not held is dropped, as is a write whose
base slot has nonzero low bits. A read of a free group returns an undefined
record, so that the triangle stream keeps its order. A release of a group that
is not held is ignored.

Slice pipeline
--------------

The write path registers the SM port at the north edge, checks the group,
rotates in two pipelined stages and puts the write into a write queue.
``sm_wr_ready`` is registered. It counts every accepted write that has not
reached its SRAM, in the stage registers as well as the queue, and falls two
entries before that count reaches the capacity. The capacity lets the SM write
every cycle while its set is free.

The read path takes read and release requests into a four-entry request queue
and returns one credit per request. A record read takes its two beats in
consecutive cycles on one set. Each macro's word is selected by set and half
on its way into the capture flop, one stage then unrotates the beat, and the
beat leaves on ``rb_data``.

A set scheduler gives each set one access per cycle. A read's beat pair goes
first on its set, so with two sets a slice can write one set while it reads
the other. A read whose group has an accepted write still on its way to the
SRAM waits, and that write goes first. This interlock covers every stage from
the input register to the queue, because a descriptor can name a slot in the
cycle after that slot's last write was accepted. A write that has waited 16
cycles takes the next beat-pair boundary on its set.

Top pipeline
------------

The descriptor queue is two 256 x 34 macros holding even and odd entries. In
each cycle one macro can be read while the other is written, and a two-entry
write buffer absorbs a write that falls on the macro being read. A prefetch
queue of flops feeds the reuse filter.

The reuse filter compares each triangle's references with the previous
triangle's. A reference that the previous triangle had is not fetched again,
unless the previous triangle released that group. Every other reference
becomes one record request, and a reference repeated within a triangle is
fetched once.

The gather arbiter issues at most one record request per cycle, in order, to
the slice of the head request. It issues only when that slice holds a request
credit and a free record place in the merger. Both counts sit beside the
arbiter and change in the grant's own cycle, so each grant feeds the next
decision in one cycle and up to four slices read at once. A release travels to
its slice on the same request path after that triangle's reads of the slice.
Where no read of the triangle goes to that slice, the release takes a request
of its own, which can go in the same cycle as a record request to another
slice.

The merger keeps four records for each slice, sixteen in all. A record holds
its place from its grant until it enters the setup output register, about ten
cycles. With three places per slice, a strip dealt to the SMs in pairs loses
one cycle in ten (item S2 of *Design review*, section *Second review*), so
we keep four. Each slice's beats are written straight into its records under
clock-gated enables, and a queue of slice numbers in issue order picks the
next record. Beat 1 goes with the held beat 0 straight into the 1,024-bit
setup output register.

Read latency
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge after grant
     - Place
     - Register loaded
   * - 0
     - top, centre
     - grant
   * - 1
     - top, beside the slice
     - request pipeline
   * - 2
     - slice, south band
     - request queue head
   * - 3
     - slice, pin channels
     - bank address and enable flops, beat 0
   * - 4
     - slice, macros
     - SRAM samples beat 0
   * - 5
     - slice, pin channels
     - beat 0 captured after set and half select
   * - 6
     - slice, south edge
     - beat 0 unrotated into the rb register
   * - 7
     - top, beside the slice
     - beat 0 in the return pipeline
   * - 8
     - top, centre
     - beat 0 in the merger's store
   * - 9
     - top, centre
     - beats 0 and 1 in the setup output register

The SRAM samples its inputs on an edge and drives its output about 240 ps
later with the derate, so it takes an edge of its own between the address
flops and the capture flops. Beat 1 follows one edge behind beat 0. A record
therefore reaches the setup port at edge 9, one inside the bound of 10 cycles
that the requirements set without contention, and an assertion in the top
checks that bound.

Throughput
----------

In a strip each triangle needs one new record, so setup takes one beat per
triangle. With vertices dealt round-robin over the four SMs, each slice
serves a record every four cycles, which is two beats of its read bus and
half of one set's cycles. Its SM writes one component-write per vertex, a
quarter of a set's cycles, into the other set. The testbench's workload run
measures this with writes, hand-outs and releases running, and prints
``FIGURE strip_triangles_per_cycle``. The goal is 0.99.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Levels
   * - ``clk``
     - ``clk``
     - 666.7 ps
     - 5.0 ns
     - both
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 5.0 ns
     - top only

The modes are functional (``func``) and scan shift (``shift``). In shift the
tester drives both clocks at 200 MHz with ``scan_en`` high, and each chain
holds flops of one clock only. Every flop is a scan flop, and every enabled
register group sits behind an integrated clock gate whose test enable is
``scan_en``. ASAP7 has no scan flop with an asynchronous reset, so all logic
uses synchronous resets.

``rst_n`` and ``presetn`` are asynchronous at the top, and each goes through
its own two-stage synchronizer. The core reset is then pipelined to the
slices and to the top's own logic with equal depth, so that the whole core
leaves reset on one edge. A slice's ``rst_n`` is therefore synchronous to
``clk``. Chains are at most 800 flops long, and the chain count of each level
is fixed at RTL freeze.

Floorplan
---------

The die is 872.856 x 311.850 um. The four slices sit in a row along the north
edge, 10 um apart, below a 5 um strip of the top's rows that holds the port
buffers of the SM and ``so_in`` ports. Slices 0 and 1 are placed R0 and slices
2 and 3 MY, so that each slice's request and return pins, in the east half of
its south edge, face the centre. The band below, about 80 um high, holds the
descriptor queue at its west end beside the APB and descriptor pins, the reuse
filter, arbiter and merger at the centre above the setup pins, the request and
return pipeline flops beside each slice, and the ``so_out`` flops at the south
edge under each slice. A margin of 2.16 um runs all round. The plan drew the
die at about 1,000 x 300 um around slices of about 240 x 212 um, and the die
took its size from the slices' final outline.

A slice is 209.574 x 222.210 um. Its 32 macros stand in eight columns of four.
Columns are paired, the west column of a pair mirrored so that its pins face
its partner's, and each pair shares a 12 um pin channel that holds its banks'
write, address and capture flops. A pair holds four banks of both sets, each
bank's two macros stacked in one column. A 20 um north band holds the input
registers and the first rotator stage, and a 24 um south band holds the
request queue, allocator, unrotator and rb registers. The channels between
pairs take the second rotator stage. The feedthrough crosses on M5 over the
macros with its flop in the north band, and M5 and M6 over the macros carry
the rotator's crossing wires.

Utilization is cell area plus macro area over the core, taken at the floorplan
from the scan-inserted netlist, and the target is 62% for the slice. The
macros alone are 32 x 702.2 = 22,470 um2, and the slice's cells take 5,242 um2
at the floorplan of release 1.0, so 62% gives a core of about 44,700 um2. The
floorplan's core is 205.254 x 217.890 um (44,723 um2), and a 2.16 um margin
all round makes the die 209.574 x 222.210 um. The plan had counted 70,000
cells of about 0.13 um2, about 9,100 um2, for a core of about 51,000 um2 and
an outline of about 240 x 212 um. The core shrank with the cell count, and the
outline was taken at the floorplan of the frozen RTL (*Caorle-VOR*, section
*RTL freeze*). The routed figure is a few points higher (66.6% in the release
run), because each SRAM input needs about 50 ps of hold delay at every corner
and repair adds buffers.

Clock and power
---------------

``clk`` enters at the middle of the south edge. The top's tree drives the
four slice clock pins through matched trunks and gives the top's own
registers the slices' internal insertion delay as their target. The
descriptor macros hang on the register tree. Each slice builds its own tree
with its SRAMs on the register tree, and its insertion delay goes into its
Liberty views. Each macro's clock is gated by its access, so idle macros draw
no clock power.

Slices route signals and power on M1 to M6, with straps on M5 over the macros
and power pins on M6. The top routes signals on M1 to M7, ties its M7 straps
to the slices' M6 pins and runs an M8 and M9 mesh fed from a flip-chip bump
array. Static drop adds across the levels, so of the 3% allowed per rail the
slice takes 0.6% and the top 2.4%. Each bump is given as feed points across
its pad on the M9 straps, and the bump pitch, at most 50 um, is set from the
first IR run. The slice's IR run charges every accessed macro at least 3 mW,
and the top's applies each slice's total current at its supply pins (item S3
of *Design review*, section *Second review*).

Timing budgets
--------------

The slice registers every port. Its first budget set gives each side of a
boundary path its share, and one constraint set serves all four instances.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Input delay
     - Output delay
     - Reason
   * - ``sm_wr_*``, ``sm_grp_*``
     - 300 ps
     - 300 ps
     - 270 ps outside the die, 30 ps for the top's port buffer and wire
   * - ``ft_in``, ``ft_out``
     - 360 ps
     - 200 ps
     - 330 ps outside the die, then the band to the ``so_out`` flop
   * - ``rq_*``, ``rb_*``, ``st_*``, ``rst_n``
     - 250 ps
     - 250 ps
     - the top's pipeline flop stands beside the slice

The top's own port budgets are 270 ps on each SM port, 300 ps on the setup
and descriptor ports, 330 ps on the feedthrough and 4 ns on APB. Flat timing
with extracted parasitics across both levels gives each slice instance's
worst slack per port group. The slice budgets were reset once from that
result, and *Slice port budgets* records both sets and the slacks.

Vt mix
------

LVT cells are used without limit, and SLVT cells may be at most 32% of the
cells of each level.

Model checking
--------------

Two Murphi models were checked before the slice RTL was written, and
``make model`` runs them again (about two minutes). *Slot lifecycle and
slice pipeline models* gives their sizes, state counts and counterexamples
in full.

The lifecycle model follows groups through hand-out, writes, descriptors,
reads, releases and the next hand-out, at two sets of one group with two lane
pairs each and a request queue of four. It found one real hazard. When the
distributor releases a group while its SM still owes a write, the group can be
freed and handed out again, and the late write then lands in the new owner's
slots with no error. The slice cannot tell that write from the new owner's, so
*Caorle-VOR interface* (section *Descriptors and releases*) now has the rule
that ``rel`` may be set only after every write that the SM will make to the
group has been accepted. The model keeps the broken rule as a switch, and
``make model`` requires it to fail.

The pipeline model runs the write stages, the write queue, the request queue,
the set scheduler, the interlock and the reference counts edge by edge, with a
request queue of two and a write age limit of two cycles in place of 16, to
stay under five minutes. It checks write order, the interlock, the ready
margin, counts, credits and the wait bounds, and each of these checks was seen
to fail on a model with the rule broken (a queue one entry short, a ready
margin of one, an interlock that skips the input register, no age rule).

The models settled these rules, which the RTL follows:

* A read counts in its group from the cycle after it appears on ``rq_*``, and
  its count drops when its beat 1 is issued to the SRAM.
* ``sm_wr_ready`` is loaded from the count of writes not yet in their SRAM, so
  it falls two entries before the capacity.
* The interlock also waits for writes accepted after the read's request, so a
  read's progress depends on the SM writing each component once.
* A group can be handed out again while writes of its old owner still wait in
  the queue. They reach the SRAM ahead of the new owner's writes, in
  acceptance order.
* Within a set, the allocator offers the lowest-numbered free group.

Two differences between the pipeline model and the RTL are known. The model's
write stages never stall, so its queue holds all six accepted writes, while
the RTL holds its three stages when its three-entry queue is full. Both keep
six writes in flight, but the RTL's stall is checked only by the testbench and
the slice's occupancy assertion. The model also drops a release when its
request leaves the queue, where the RTL drops it on arrival, after counting
that request's read. The model passes with either.
