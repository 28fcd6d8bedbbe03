diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -272,7 +272,7 @@
    * - 0x000
      - ``ID``
      - RO
-     - ``0x564F_5201``
+     - ``0x564F_5202``
    * - 0x004
      - ``CONFIG``
      - RO
@@ -285,25 +285,31 @@
    * - 0x010 to 0x01C
      - ``ERR_COUNT0`` to ``ERR_COUNT3``
      - RW
-     - errors of kind ``k`` over all slices, 32 bits, saturating at all ones;
-       any write clears it
+     - errors of kind ``k`` over all slices, 32 bits, saturating at all ones
    * - 0x020
      - ``TRI_COUNT``
      - RW
-     - descriptors accepted, 32 bits, wrapping; any write clears it
+     - descriptors accepted, 32 bits, wrapping
    * - 0x024
      - ``REC_COUNT``
      - RW
-     - setup beats with ``su_rec = 1`` taken, 32 bits, wrapping; any write
-       clears it
+     - setup beats with ``su_rec = 1`` taken, 32 bits, wrapping
 
 Error kinds: 0 write to an unheld group, 1 misaligned write, 2 read of a free
 group, 3 release of an unheld group.
 
+A write to a count loads ``apb_wdata[31:0]`` into it, and the count goes on
+from the loaded value. A write of zero clears it. An error count loaded below
+all ones counts up to all ones and stays there, and one loaded with all ones
+stays. ``TRI_COUNT`` and ``REC_COUNT`` wrap from all ones to zero. For
+example, ``ERR_COUNT0`` loaded with ``0xFFFF_FFFD`` reads ``0xFFFF_FFFF``
+after four more errors of kind 0, while ``TRI_COUNT`` loaded with the same
+value reads 1 after four more descriptors.
+
 Where an APB access meets an event in the same core cycle:
 
 * a read returns the register as it stands after that cycle's events;
-* a clear of a count wins, and that cycle's events of the count are lost;
+* a write to a count wins, and that cycle's events of the count are lost;
 * a W1C write and a new error of the same bit in one cycle leave the bit set.
 
 The cycle in which an event reaches a count or ``ERR_STATUS`` is free, but
