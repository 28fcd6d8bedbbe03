Slice size and the number of slot sets
======================================

The first synthesis of the full slice, with the slice's constraints at SS and
every register kept, decided ``NUM_SETS``. The plan expected about 70,000
cells with two sets and 42,000 with one. The counts came out far lower:

.. list-table::
   :header-rows: 1

   * - NUM_SETS
     - Cells
     - Registers
     - Area with macros
   * - 2
     - 26,438
     - 9,168
     - 26,166 um2 (22,015 um2 of SRAM)
   * - 1
     - 24,530
     - 8,937
     - 14,984 um2

The flops are what the plan counted (input register, two rotator stages, the
write queue, bank and capture flops, the rb register), but the logic between
them is thin: a rotation is two levels of 4-to-1 selects, and the set and half
select is one level. The second set adds only its pin flops and clock gates,
so the count barely depends on ``NUM_SETS``. Two sets come nearest the planned
70,000 cells, and only two sets let a slice write one set while it reads the
other, which the strip rate needs, so ``NUM_SETS`` stays at 2. No logic was
added to reach a size. The whole design is therefore about 145,000 synthesized
cells (four slices of 27,000 and a top of 38,000) against the 310,000 of the
requirements' estimate, and the slice is 209.6 x 222.2 um where the plan drew
240 x 212 um.
