diff -ruN a/model/vor_model.py b/model/vor_model.py
--- a/model/vor_model.py
+++ b/model/vor_model.py
@@ -16,7 +16,7 @@
 ERR_READ_FREE = 2
 ERR_RELEASE_UNHELD = 3
 
-ID_VALUE = 0x564F5201
+ID_VALUE = 0x564F5202
 CONFIG_VALUE = SLICES | (NUM_SETS << 4) | (MERGE_RECORDS << 8)
 
 ADDR_ID = 0x000
@@ -211,16 +211,17 @@
         return 0, True
 
     def apb_write(self, addr, wdata):
-        """Returns slverr."""
+        """A write to a count loads it. Returns slverr."""
         addr &= 0xFFC
+        wdata &= MASK32
         if addr == ADDR_ERR_STATUS:
             self.err_status &= ~wdata & 0xFFFF
         elif addr in ADDR_ERR_COUNT:
-            self.err_count[ADDR_ERR_COUNT.index(addr)] = 0
+            self.err_count[ADDR_ERR_COUNT.index(addr)] = wdata
         elif addr == ADDR_TRI_COUNT:
-            self.tri_count = 0
+            self.tri_count = wdata
         elif addr == ADDR_REC_COUNT:
-            self.rec_count = 0
+            self.rec_count = wdata
         else:
             return True
         return False
@@ -308,8 +309,22 @@
     failures += check("W1C", model.apb_write(ADDR_ERR_STATUS, 1 << 9), False)
     failures += check("W1C result", model.apb_read(ADDR_ERR_STATUS)[0], (1 << 4) | (1 << 14) | (1 << 15))
     model.apb_write(ADDR_ERR_COUNT[2], 0x1234)
+    failures += check("count load", model.apb_read(ADDR_ERR_COUNT[2])[0], 0x1234)
+    model.apb_write(ADDR_ERR_COUNT[2], 0)
     failures += check("count clear", model.apb_read(ADDR_ERR_COUNT[2])[0], 0)
     failures += check("tri count", model.apb_read(ADDR_TRI_COUNT)[0], 2)
+
+    # error counts saturate from a loaded value, the other counts wrap
+    model.apb_write(ADDR_ERR_COUNT[0], 0xFFFFFFFE)
+    for _ in range(3):
+        model.write(1, 0x040, 0, MASK32, full)
+    failures += check("saturated count", model.apb_read(ADDR_ERR_COUNT[0])[0], MASK32)
+    model.apb_write(ADDR_ERR_COUNT[0], 0x000000FF)
+    model.write(1, 0x040, 0, MASK32, full)
+    failures += check("count after saturation", model.apb_read(ADDR_ERR_COUNT[0])[0], 0x100)
+    model.apb_write(ADDR_TRI_COUNT, MASK32)
+    model.descriptor(make_desc(make_ref(2, 0x020), make_ref(2, 0x021), make_ref(2, 0x022)))
+    failures += check("tri count wrap", model.apb_read(ADDR_TRI_COUNT)[0], 0)
     failures += check("ID", model.apb_read(0x003), (ID_VALUE, False))
     failures += check("CONFIG", model.apb_read(ADDR_CONFIG), (0x424, False))
     failures += check("read-only write", model.apb_write(ADDR_ID, 0), True)
