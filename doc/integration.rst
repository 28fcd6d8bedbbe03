Integration notes
=================

These notes are for the chip team that places Caorle-VOR. The block is
``vor_top``, a hard macro of 872.856 x 311.850 um with four hardened slices
(209.574 x 222.210 um each) in a row along its north edge, and it is
delivered as GDS, LEF, Liberty for the slow, typical and fast corners, the
routed netlist, SPEF and the constraints of both modes (*Hand-off views*
below).

Release 1.1
-----------

Release 1.1 changes the top alone. A write to ``ERR_COUNT0`` to
``ERR_COUNT3``, ``TRI_COUNT`` or ``REC_COUNT`` now loads all 32 bits of
``apb_wdata`` into the count instead of clearing it, so that bring-up
software can preset a count to test its own overflow handling (*Caorle-VOR
interface*, section *APB registers*). A write of zero still clears, the
error counts stop at all ones, and ``ID`` reads ``0x564F_5202`` in place of
``0x564F_5201``. Reset values, ``ERR_STATUS`` and ``CONFIG`` are unchanged.

The change was made as a patch on release 1.0's routed top (*Presettable
counts: the patch on the routed top*). The outline, the pins and their
order, the supply grid and the place of every released cell are those of
release 1.0, and the four slices are the released ones. For the chip this
means:

- The top's views change and must be taken again: GDS, LEF (the same pins
  and obstructions, with new cells beneath), Liberty at each corner, the
  netlist and the SPEF. The slice's views do not change.
- ``apb_wdata[31:16]`` were unread in release 1.0 and now feed 16 new
  registers on ``pclk``, so these inputs have timing arcs and pin loads
  where they had none. Their pins have no buffer, and each carries 6.5 to
  9.1 fF of wire to its first buffer, about 44 um in, in the slow Liberty
  view, against 0.7 to 1.0 fF on the other APB inputs. Chip timing of the
  APB bus must be run again.
- The pclk scan chain (``scan_in[31]`` to ``scan_out[31]``) is 16 flops
  longer, so test patterns must be generated again. No chain was added or
  moved to other ports.
- Software tells the two revisions apart by ``ID``.

Placement and pins
------------------

The SM ports sit on the north edge, each group above its own slice (SM 0 at
the west end). ``so_in`` enters on the north edge and ``so_out`` leaves on the
south edge, 128 bits over each slice, so the stream-output bus runs straight
through from the primitive distributor to the L2 crossbar port. The setup
port leaves at the centre of the south edge, and ``clk`` enters beside it.
APB, the descriptor port, ``rst_n`` and the scan ports enter from the west.
Signals use M1 to M7. M8 and M9 carry the supply mesh, which is fed from the
chip's bump array.

The table gives each port group's edge and its span along that edge, from
the die's west or south corner, on the routed layout of run top-e14
(``scripts/pin_table.py --def build/vor_top/7_eco.def`` writes it). Release
1.1's patch kept every pin in place, so the table holds for both releases. The pins
on the north and south edges are on M5, those on the west edge on M4. Within
a group the pins are not in bit order, because the pin placer put each one
nearest the logic that it reaches. The top's LEF gives every pin's place.

.. list-table::
   :header-rows: 1

   * - Port group
     - Pins
     - Edge
     - From (um)
     - To (um)
     - Layer
   * - ``so_in[127:0]``
     - 128
     - north
     - 30.0
     - 57.9
     - M5
   * - SM 0 write and group ports
     - 1083
     - north
     - 49.4
     - 186.8
     - M5
   * - ``so_in[255:128]``
     - 128
     - north
     - 249.6
     - 277.5
     - M5
   * - SM 1 write and group ports
     - 1083
     - north
     - 269.0
     - 406.5
     - M5
   * - SM 2 write and group ports
     - 1083
     - north
     - 466.2
     - 603.7
     - M5
   * - ``so_in[383:256]``
     - 128
     - north
     - 595.1
     - 623.1
     - M5
   * - SM 3 write and group ports
     - 1083
     - north
     - 685.8
     - 823.3
     - M5
   * - ``so_in[511:384]``
     - 128
     - north
     - 814.8
     - 842.7
     - M5
   * - ``so_out[127:0]``
     - 128
     - south
     - 30.9
     - 60.1
     - M5
   * - ``so_out[255:128]``
     - 128
     - south
     - 250.7
     - 279.2
     - M5
   * - setup port
     - 1037
     - south
     - 356.5
     - 516.4
     - M5
   * - ``clk``
     - 1
     - south
     - 436.4
     - 436.4
     - M5
   * - ``so_out[383:256]``
     - 128
     - south
     - 595.6
     - 624.3
     - M5
   * - ``so_out[511:384]``
     - 128
     - south
     - 815.2
     - 843.5
     - M5
   * - scan ports
     - 193
     - west
     - 2.2
     - 82.3
     - M4
   * - APB port, ``pclk`` and ``presetn``
     - 83
     - west
     - 5.3
     - 70.0
     - M4
   * - descriptor port
     - 36
     - west
     - 38.2
     - 69.8
     - M4
   * - ``rst_n``
     - 1
     - west
     - 64.9
     - 64.9
     - M4


Clocks and resets
-----------------

``clk`` is the 1.5 GHz geometry clock and ``pclk`` the 100 MHz APB clock. The
two are asynchronous, and every crossing between them inside the block is
synchronized. ``rst_n`` and ``presetn`` can be asserted and released at any
time; each is synchronized inside, and each must stay low for at least eight
cycles of its clock while that clock runs. The core leaves reset four ``clk``
edges after ``rst_n`` rises, and its ports stay closed until then.

The clock tree of ``clk`` starts at the port and fans out inside the block.
The flow's clock report of the final stage (run top-e14) gives, from the
``clk`` port to the registers (release 1.1's patch added registers on
``pclk`` alone; the tree of ``clk`` kept its cells, and the router redrew
two of its gated leaf nets beside the patch):

.. list-table::
   :header-rows: 1

   * - Corner
     - Port to the tree's root
     - Mean register arrival, top
     - Mean register arrival, slice alone
     - Port registers from the top's mean
   * - SS 0.63 V 100 C
     - 22.3 ps
     - 540.8 ps
     - 275.4 ps
     - +26.4 / -15.3 ps
   * - TT 0.70 V 25 C
     - 16.4 ps
     - 403.7 ps
     - 210.1 ps
     - +20.2 / -8.5 ps
   * - FF 0.77 V 0 C
     - 13.1 ps
     - 325.8 ps
     - 173.4 ps
     - +16.2 / -7.3 ps

The slice's figures are from its own run slice-e4. Inside the top a slice's
registers sit within -4.0 to +10.5 ps of the top's mean at SS (flat timing,
*Slice port budgets*). The port registers are the registers behind the
top's ports, 1,712 of them; their window is the one that sign-off's clocks
check judges. ``pclk`` reaches its registers 213 to 254 ps after its port at
SS. The chip's own clock tree should treat the block's ``clk`` pin as a sink
with about 541 ps of insertion at SS; the Liberty views carry that latency
in their arcs.

Timing at the boundary
----------------------

The block's budgets assume that the outside logic uses 270 ps of each SM port
cycle, 300 ps of the setup and descriptor ports, 330 ps of the feedthrough and
4 ns of the APB cycle. Every port is registered inside, so the remaining time
belongs to the block. The feedthrough takes exactly two cycles from
``so_in`` to ``so_out``.

Scan
----

In scan shift ``scan_en`` is high and both clocks run at 200 MHz. The chains
are listed in the interface specification: the top's own chains come first,
then each slice's chains in slice order. Every chain holds flops of one clock
only and at most 800 flops. On the final layouts the top has 96 chains over
58,119 scan flops (its own 21,447 and the slices' 4 x 9,168), 60 to 690 flops
long, and each slice 16 chains of 573. The project's shift simulation of the
routed netlists flushed every chain, in 754 cycles at the top and 637 in a
slice (``make ci`` at commit 8753dc0). The scan flops of ASAP7 have only an inverted
output, so a chain inverts the data once per flop.

Power
-----

The block takes one supply, VDD and VSS. Of the 3% of static drop allowed per
rail, 0.6% is the slices' and 2.4% the top's. The drop runs assumed flip-chip
bumps over the block, VDD and VSS alternating at a pitch of 40 um with 16 um
pads, each feeding the M9 straps of its net under its pad. On the final
layouts they read 0.27% / 0.28% in a slice (VDD / VSS) and 1.91% / 2.02% in
the top, with each slice at the 170.1 mW of its own workload run.

The workload run (bench ``test=workload``, functional mode, TT) takes
739.7 mW in the whole block, of which each slice accounts for 170.1 mW
(sign-off's power check in the whole runs of slice-e4 and top-e14). The
slice's figure already charges each of its 32 SRAMs 3 mW beyond its
Liberty energy. Signals are routed on M1 to M6 inside a slice and on M1 to
M7 in the top. The slice's supply straps stop at M6 and are its supply pins,
which the top's M7 straps join. The top's M8 and M9 carry the supply
alone.

Hand-off views
--------------

``make handoff`` builds every view that the chip takes, from the slice's
final stage (``7_eco``) and the patched top (``8_patch``), into
``build/handoff/`` and checks each one. ``HANDOFF_TOP_STAGE=7_eco`` gives
release 1.0's views instead. Its
``MANIFEST.txt`` lists every file with its size and SHA-256 and the commit
it was built from, and ``make handoff-selftest`` shows the check failing on
damaged copies.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``gds/vor_top.gds``
     - merged layout of the top, with the slice's own layout at all four
       instances
   * - ``lef/vor_top.lef``, ``lef/vor_slice.lef``
     - abstracts with the signal pins, the supply straps as pins and every
       used layer blocked
   * - ``lib/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - ``verilog/LEVEL.v``
     - routed netlists, without supply pins
   * - ``spef/LEVEL.spef``
     - parasitics of the routed levels
   * - ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``
     - constraints of both modes, with the shared files written in
   * - ``doc/budgets.rst``, ``reports/flat_timing.txt`` and ``.tsv``
     - the slice's port budgets and the flat timing of the final layouts

Each Liberty view is written in a session of its own, from the routed
database with extracted parasitics, under the functional constraints less
their ``set_driving_cell`` lines. Inside the top's model the slices are timed
through their own view of the same corner. The descriptor SRAMs have a
typical view only, which every corner uses with a 10% derate, so the top's
views are estimates on those paths. The model writer leaves out exceptions
with ``-through`` or ``-to``, so the top's views can be slightly tighter than
its SDC.

The platform's extraction rules hold one model, which the flow uses at every
corner, so each level has one SPEF. For a flat run, read the top's SPEF once
and the slice's once for each instance (``read_spef -path u_sliceN``).

The SDCs take their budgets from the mean clock arrival at each level's
registers through ``at_mean_arrival``, which the sign-off command's SDC
helper provides. A chip flow without that helper must define the procedure.

The kit ships no layout for ``fakeram7_256x34`` (the top's two descriptor
SRAMs) or ``fakeram_256x64`` (32 slot SRAMs in each slice). They are empty
cells in the merged GDS, and the chip team must merge their layouts by cell
name before DRC and LVS. The GDS records the time of its merge, so its
checksum changes each time it is written.

Estimates
---------

Some figures rest on models rather than on the routed layout of every part:

- Every figure of the top alone (its slack, its port skew, its power and
  its drop) times and charges each slice through the slice's abstract, the
  Liberty views written from the slice's routed database and its workload
  power. The flat run of the top with all four slices' parasitics confirms
  the slack (*Slice port budgets*), but not the power or drop.
- The descriptor SRAMs (``fakeram7_256x34``) have a typical timing view
  only, which every corner uses with a 10% derate. Paths into and out of
  them, at both the slow and the fast corner, and their share of the power
  are estimates, and so are the top's Liberty views on those paths.
- The slot SRAMs' power is their Liberty energy plus 3 mW each, an
  assumption carried from the design review (*Design review*, row S3).
- The platform has one extraction model, used at every corner, so the
  wires' resistance and capacitance do not change between SS, TT and FF.

Not checked, and open
---------------------

Sign-off lists no open item for the slice or the patched top. The
following were not checked, or hold without margin:

- Neither SRAM has a layout in the kit, so the DRC and LVS of the merged
  GDS stop at the SRAMs' boundaries, and the chip team must check them
  after merging their layouts.
- The DRC deck ran on samples of windows, not on the whole die. Three
  draws passed at each level, of 97 of the slice's 483 windows and of 564
  of the top's 2,816 windows each, and their overlap was not counted
  (*Sign-off runs*).
- LVS traced metal and vias against the netlist without extracting
  devices, and the kit has no antenna rules, so antenna effects were not
  checked at either level.
- Setup at the top passes at SS by +0.285 ps (side 0's return pipe into a
  merger setup group) and hold at FF by +3.25 ps (``sm3_wr_data`` into
  slice 3). Neither leaves margin for a different extraction or a chip-level
  clock that differs from the model.
- Three of the patched top's control mutants survive (numbers 98, 103 and
  109 in the testbench notes). Each has a written argument but no test that
  kills it. Release 1.1's bench covers every line and branch of the RTL,
  the counts' saturation and the carries into every byte among them.
- The patch left 181 cells of the old count logic in place with no load on
  their outputs, because the frozen placement keeps every released cell.
  Their inputs are still connected, so they add a little load and switching
  power, which the timing and power figures include.
- Crossings between ``clk`` and ``pclk`` are judged by sign-off's
  crossings check, not by the equivalence check, which runs with its
  control rule off.
