diff --git a/rtl/ratid_ring.v b/rtl/ratid_ring.v
index cfbdb7e..3da395e 100644
--- a/rtl/ratid_ring.v
+++ b/rtl/ratid_ring.v
@@ -27,7 +27,7 @@ module ratid_ring (
     8'd28,
     8'd96,
     8'd96,
-    8'd16,
+    8'd13,
     8'd40,
     8'd40
   };
