--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -214,19 +214,19 @@
     assign channel_write[1] = write_strobe && block_hit && block_channel;
 
     // REVISION CODE
-    // Release 2.1 reads 0x21, [7:4] major and [3:0] minor. Each bit takes the
+    // Release 2.2 reads 0x22, [7:4] major and [3:0] minor. Each bit takes the
     // high or the low output of a tie cell of its own, so that a metal-only
     // release can move it to the other output.
     logic [7:0] revision_code;
 
     tie_cell u_revision_bit0 (
-        .high(revision_code[0]),
-        .low()
+        .high(),
+        .low(revision_code[0])
     );
 
     tie_cell u_revision_bit1 (
-        .high(),
-        .low(revision_code[1])
+        .high(revision_code[1]),
+        .low()
     );
 
     tie_cell u_revision_bit2 (
