diff --git a/rtl/xc_classifier.sv b/rtl/xc_classifier.sv
index d73cff1..50eae33 100644
--- a/rtl/xc_classifier.sv
+++ b/rtl/xc_classifier.sv
@@ -1,4 +1,4 @@
-// Class bits of one egress block: deletable (idle) and gap (idle, ordered set or terminate).
+// Class bits of one egress block: deletable (idle or fault ordered set) and gap (idle, ordered set or terminate).
 module xc_classifier
   import xc_pkg::*;
 (
@@ -12,6 +12,7 @@ module xc_classifier
   logic       idle;
   logic       ordered_set;
   logic       terminate;
+  logic       fault;
 
   assign control = block[1:0] == HEADER_CONTROL;
   assign block_type = block[9:2];
@@ -27,8 +28,12 @@ module xc_classifier
     endcase
   end
 
+  // Sequence ordered set with D1 = D2 = 0 and D3 = local (8'h01) or remote (8'h02) fault
+  assign fault = ordered_set && block[37:34] == 4'h0 && block[25:10] == 16'h0000
+              && (block[33:26] == 8'h01 || block[33:26] == 8'h02);
+
   // CLASSES
-  assign deletable = idle;
+  assign deletable = idle | fault;
   assign gap = deletable | ordered_set | terminate;
 
 endmodule
