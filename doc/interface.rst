Caorle-VOR interface
====================

This page specifies what is seen at the ports of the repacker (``vor_top``) and
of one slice (``vor_slice``), and the APB registers. A testbench can be written
from it alone. Every handshake is valid/ready. A transfer happens on a rising
edge of ``clk`` where both are high, valid never waits for ready, and the
payload is held while valid is high and ready is low. Once valid is high it
stays high until the transfer, except in a core reset. Bit vectors are little
endian, so dword ``i`` of a record is ``[32*i+31:32*i]``.

Terms
-----

A *slot* holds one vertex record of 32 dwords. A slice has ``NUM_SETS`` sets
(2 in this build) of 8 groups of 32 slots. A slot number within a slice is 9
bits, ``{set, group[2:0], lane[4:0]}``. A *slot reference* names a slot on the
whole repacker and is 11 bits, ``{slice[1:0], slot[8:0]}``. A *group* is named
by ``{set, group[2:0]}`` (4 bits) within its slice. Slot and group numbers
keep their set bit when ``NUM_SETS`` is 1. No group of set 1 is then ever
held, so each write, read or release that names one is an error.

Each group has a *hold* bit and a *reference count*. The hold is set when the
group is handed out and dropped by a release. The count is the number of record
reads of the group that have reached the slice and not finished. A group is
*free* when its hold is clear and its count is zero.

Top-level ports
---------------

``N`` is 0 to 3, one per SM and slice. Inputs are sampled and outputs launched
on the rising edge of ``clk``, except the APB group, which uses ``pclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``smN_wr_valid``, ``smN_wr_ready``
     - in, out
     - 1
     - SM write handshake
   * - ``smN_wr_data``
     - in
     - 1024
     - lane ``L`` is ``[32*L+31:32*L]``
   * - ``smN_wr_mask``
     - in
     - 32
     - lane ``L`` active when bit ``L`` is set
   * - ``smN_wr_comp``
     - in
     - 5
     - component index, 0 to 31
   * - ``smN_wr_slot``
     - in
     - 9
     - base slot of the group; bits ``[4:0]`` must be zero
   * - ``smN_grp_valid``, ``smN_grp_ready``
     - out, in
     - 1
     - group hand-out handshake
   * - ``smN_grp_slot``
     - out
     - 9
     - base slot of the group offered, ``{set, group, 5'b0}``
   * - ``pd_valid``, ``pd_ready``
     - in, out
     - 1
     - descriptor handshake from the primitive distributor
   * - ``pd_desc``
     - in
     - 34
     - ``{rel, ref2, ref1, ref0}``, each reference 11 bits
   * - ``su_valid``, ``su_ready``
     - out, in
     - 1
     - setup beat handshake
   * - ``su_rec``
     - out
     - 1
     - ``su_data`` holds a record
   * - ``su_data``
     - out
     - 1024
     - the record, dword ``i`` is component ``i``
   * - ``su_pos``
     - out
     - 3
     - positions of the triangle that this record fills
   * - ``su_src``
     - out
     - 6
     - on ``su_last``: for position ``p``, bits ``[2p+1:2p]``
   * - ``su_last``
     - out
     - 1
     - last beat of the triangle
   * - ``so_in``, ``so_out``
     - in, out
     - 512
     - stream-output feedthrough, two cycles
   * - ``pclk``, ``presetn``
     - in
     - 1
     - APB clock (100 MHz, asynchronous) and its reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - APB control
   * - ``apb_addr``
     - in
     - 12
     - byte address; bits ``[1:0]`` are ignored
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``ALL_CHAINS``
     - scan chains: ``[TOP_CHAINS-1:0]`` belong to the top, then
       ``SLICE_CHAINS`` for each slice in order

Writes
------

A write carries component ``c = smN_wr_comp`` of the 32 lanes of the group
whose base slot is ``smN_wr_slot``. Lane ``L`` of the write goes to the slot
``smN_wr_slot + L``. Inside the slice, lanes ``2k`` and ``2k+1`` share one
64-bit SRAM word, bank ``(k + c) mod 16`` of the group's set, at address
``32*group + c``, lane ``2k`` in the low half.

A lane pair is written when either lane is active, and then both halves of
the word are written. So a write of component ``c`` replaces that component of
both slots of every pair that has an active lane, and the inactive lane of such
a pair takes the data on its lane of the port. The SM must export each
component of a group once, with both lanes of every enabled pair final. A later
write of the same component under another mask overwrites the partner lanes of
the pairs it enables, and the last accepted write of a component wins for each
pair it enables. A component that the group's owner has not written reads as
it was last written, by any owner.

A write is dropped, and an error is counted, when

* ``smN_wr_slot[4:0]`` is not zero (misaligned), or
* the group is not held by an earlier hand-out (unheld).

A write that is both misaligned and unheld counts as misaligned only. The
hold is checked in the cycle in which the write is accepted, so the SM may
write a group from the cycle after its hand-out. A write in the same cycle
as the hand-out is unheld.

Writes of one slice reach the SRAM in the order they were accepted.

Group hand-out
--------------

``smN_grp_valid`` rises when the slice has a free group to offer, and
``smN_grp_slot`` names it. After reset, group 0 of set 0 is offered first.
An offer stands until it is taken, even if its group stops being free
meanwhile (under a read of that group in error, for example). When the
hand-out is taken, that group is held and the offer moves to another free
group, if any, from the next cycle. The allocator alternates sets when both
have a free group. A group freed in cycle ``t`` can be offered from cycle
``t+2``.

Descriptors and releases
------------------------

A descriptor names three slot references ``ref0``, ``ref1``, ``ref2`` and the
flag ``rel``. The primitive distributor sends a descriptor only after the SM's
writes of every slot that it names have been accepted. ``rel = 1`` drops the
hold of ``ref0``'s group after this triangle's reads. The distributor may set
``rel`` only after every write that the SM will make to that group has been
accepted, including writes of slots that no triangle names, because a write
that arrives after the release can land in the group's next owner.

A release of a group that is not held is ignored and counted as an error. A
read of a free group returns an undefined record, is counted as an error, and
keeps its place in the setup stream. Such a read counts in the group's
reference count while it is in flight like any other, so the group is not
free then, and a second read of it in that time is not an error. For the
same reason, whether a read that follows the release of its group is an
error depends on the reads still in flight. The distributor must not name a
group after releasing it.

Setup beats
-----------

The repacker compares each triangle's references with the previous
triangle's. A reference that the previous triangle also named is kept from
that triangle and not read again, unless the previous triangle released the
reference's group (``rel = 1`` with ``ref0`` in the same slice and group).
Every other reference is read as a record, once even where the triangle names
it at two or three positions. The first triangle after reset keeps nothing.

A triangle gives one setup beat for each record that it reads, in the order of
the position where each record is first named (``ref0`` first), and one beat
with ``su_rec = 0`` when it reads none. ``su_pos`` marks the positions that
the beat's record fills (zero when ``su_rec = 0``). On the triangle's last
beat ``su_last`` is high and ``su_src`` gives, for each position ``p``, the
previous triangle's position that it keeps (0 to 2), or 3 when the position is
filled by a record of this triangle. Where the previous triangle named the
kept reference at several positions, ``su_src`` gives the lowest of them.
``su_src`` is defined only on ``su_last``, and ``su_data`` only where
``su_rec`` is high. Beats follow descriptor order.

For example, triangles ``(a, b, c)`` then ``(c, b, d)`` without releases give
three beats for the first triangle (``su_pos`` of 1, 2 and 4, the last with
``su_src = 6'b11_11_11``) and one beat for the second
(record ``d``, ``su_pos = 4``, ``su_last``, ``su_src = {2'd3, 2'd1, 2'd2}``).

With no contention, the record's beat is valid on the setup port within 10
cycles of the cycle in which its read request was granted. No contention
means that no other request is in flight at the grant, no beat waits on the
setup port then, and no write that names the record's group is accepted at
its SM port from 8 cycles before the grant until the record is on the setup
port. A read waits in its slice while such a write is on its way to the
SRAM, dropped or not, and a descriptor with nothing ahead of it is granted 8
cycles after it is accepted, so these are the writes accepted while the read
waits. A core reset in those 10 cycles loses the record.

Stream-output feedthrough
-------------------------

``so_out`` equals ``so_in`` delayed by exactly two ``clk`` cycles. Bits
``[128*N+127:128*N]`` pass through slice ``N``. The path has no reset and no
handshake, and runs through both resets.

APB registers
-------------

APB follows the AMBA APB protocol with wait states, and a transfer ends in the
cycle where ``apb_sel``, ``apb_enable`` and ``apb_ready`` are all high. Every
register except ``ID`` lives in the core clock domain, so an access takes a
handshake across the domains and completes with ``apb_ready``.
``apb_slverr`` is high with ``apb_ready`` for an address that is not in the
table, and for a write to a read-only register, which then has no effect.
Reads of such an address return zero. ``ID``, unmapped addresses and writes
to read-only registers are answered in the ``pclk`` domain without a
crossing, also while the core is in reset. At the rated clocks an access
answered in the ``pclk`` domain has no wait state and one that crosses has
three, and either has one more when it starts right after an access that
crossed (none or one more if a core reset met that access).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``0x564F_5201``
   * - 0x004
     - ``CONFIG``
     - RO
     - ``[3:0]`` slices (4), ``[7:4]`` ``NUM_SETS``, ``[11:8]`` merger records
       per slice, other bits 0
   * - 0x008
     - ``ERR_STATUS``
     - W1C
     - bit ``4*N+k``: error kind ``k`` seen on slice ``N`` (sticky)
   * - 0x010 to 0x01C
     - ``ERR_COUNT0`` to ``ERR_COUNT3``
     - RW
     - errors of kind ``k`` over all slices, 32 bits, saturating at all ones;
       any write clears it
   * - 0x020
     - ``TRI_COUNT``
     - RW
     - descriptors accepted, 32 bits, wrapping; any write clears it
   * - 0x024
     - ``REC_COUNT``
     - RW
     - setup beats with ``su_rec = 1`` taken, 32 bits, wrapping; any write
       clears it

Error kinds: 0 write to an unheld group, 1 misaligned write, 2 read of a free
group, 3 release of an unheld group.

Where an APB access meets an event in the same core cycle:

* a read returns the register as it stands after that cycle's events;
* a clear of a count wins, and that cycle's events of the count are lost;
* a W1C write and a new error of the same bit in one cycle leave the bit set.

The cycle in which an event reaches a count or ``ERR_STATUS`` is free, but
every event is there once no beat is due and no core port has made a transfer
for 64 cycles.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and each is synchronized inside the
top. Both must be held low for at least 8 cycles of their own clock, with
the clock running. The internal core reset reaches every core register, in
the slices and the top, through a synchronizer and a pipeline of equal depth,
and leaves reset on the same edge everywhere. When ``rst_n`` is first sampled
low at edge ``E``, the ports are closed from the cycle after edge ``E+4``.
When it is first sampled high at edge ``F``, they open in the cycle after
edge ``F+4``. The APB side leaves reset on the second ``pclk`` edge
that samples ``presetn`` high, and an access may start at any time, since it
simply waits for ``apb_ready``. ``pclk`` may stop while no APB access is
in progress.

Core reset alone (``rst_n`` low, ``presetn`` high): every group becomes free,
every queue and pipeline is emptied, and the counts and ``ERR_STATUS`` clear.
From the cycle in which the internal reset is first active until it ends,
``smN_wr_ready``, ``smN_grp_valid``, ``pd_ready`` and ``su_valid`` are low.
An APB access that reaches the core domain waits (``apb_ready`` low) until the
core leaves reset, and then completes on the reset values. An APB write
that meets a core reset is either lost with it or takes effect after it ends.
Records in flight are lost. The feedthrough runs on.

APB reset alone (``presetn`` low, ``rst_n`` high): the APB side returns to
idle and ``apb_ready`` is low. An access in progress is abandoned, and a write
in progress may or may not take effect. The core keeps running and its
registers keep their values.

Slice ports
-----------

The slice registers every port. ``rst_n`` is synchronous to ``clk`` here.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset
   * - ``sm_wr_*``, ``sm_grp_*``
     - 
     - 
     - as ``smN_wr_*`` and ``smN_grp_*`` of the top
   * - ``ft_in``, ``ft_out``
     - in, out
     - 128
     - one pipeline register of the feedthrough
   * - ``rq_valid``
     - in
     - 1
     - a request; the top sends one only while it holds a credit
   * - ``rq_read``, ``rq_slot``
     - in
     - 1, 9
     - read the record in slot ``rq_slot``
   * - ``rq_rel``, ``rq_rel_group``
     - in
     - 1, 4
     - release group ``rq_rel_group``, after the read of the same request
   * - ``rb_valid``, ``rb_beat``
     - out
     - 1, 1
     - a read beat and its number
   * - ``rb_data``
     - out
     - 512
     - components ``16*rb_beat`` to ``16*rb_beat+15`` in order
   * - ``st_credit``
     - out
     - 1
     - one request has left the request queue
   * - ``st_error``
     - out
     - 4
     - one cycle per error, bit ``k`` for error kind ``k``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``SLICE_CHAINS``
     - scan

The request queue has four entries, and the top starts with four credits. A
request always has ``rq_read`` or ``rq_rel`` set. A read is counted in its
group's reference count when the request reaches the slice, and a read that
finds its group free there is an error. A release in the same request takes
effect after that count, so a group is never freed under its own pending
read. A release of an unheld group is an error and is ignored.

Reads leave the slice in request order. Beat 0 of a read is on ``rb_data``
five cycles after the cycle in which its request is on ``rq_*`` when the queue
is empty and the set is free. Beat 1 always follows beat 0 in the next cycle,
whatever the contention, and the top relies on it.
``st_credit`` pulses once for each request, when it leaves the queue.

A read waits for every write of its group that was accepted no later than the
cycle in which the read's request is on ``rq_*``. A write accepted later may
or may not be seen by it. A write that has waited 16 cycles for its set takes
the set at the next boundary between beat pairs.
