Slice clock tree: SRAM clock pins
=================================

Each of the slice's 32 SRAMs takes its clock from its own access gate
(``u_ram_gate``), which sits in the pair's pin channel beside the macro. The
first tree followed the usual advice for ASAP7 and took every macro clock pin
off its net while the tree was built, to put it back afterwards.

That went wrong here. With no load behind it, each access gate was balanced
as if it were a register, so its clock pin arrived with the registers and the
gate's own delay came on top. The gate was still the 1x cell from synthesis,
and it took about 150 ps to drive the macro pin at SS:

.. code-block:: text

   362.3 ^ clkbuf_leaf_130_clk/Y (BUFx4_ASAP7_75t_L)
   150.6  512.9 ^ g_bank[11].u_bank.g_set[1].u_ram_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     2.3  515.1 ^ g_bank[11].u_bank.g_set[1].u_ram.u_ram/clk (fakeram_256x64)
  -195.0   slack (VIOLATED)

Hold repair then stopped at its buffer limit with 200 ps still missing. An
upsized gate (ICGx4) was better but still late, because the balance point
stays at the gate's input.

Leaving the pins connected works. The tree builder treats the path through
each access gate to the macro as a gated branch and balances it with the
register tree. The gates hang on mid-tree buffers that also drive other
gates and leaf buffers, so there is no separate macro tree, and the builder
sized the gates to ICGx2. The flow now builds the tree with the macros in
place.

.. list-table:: Tree at placement, SS, before hold repair
   :header-rows: 1

   * - SRAM clock pins
     - SRAM pin arrival
     - Register mean
     - Worst hold
   * - held off the tree
     - 474 to 515 ps
     - 301 ps
     - -195 ps (SRAM ``addr_in``)
   * - held off, gates at ICGx4
     - 381 to 403 ps
     - 295 ps
     - -74 ps
   * - left on their gates
     - 325 to 337 ps
     - 303 ps
     - -45 ps

The remaining 45 ps is the macro's own 50 ps hold requirement, which every
SRAM input pays at every corner. The tree itself has 18 ps of skew and a
latency of 304 to 322 ps at SS.
