diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -206,10 +206,10 @@
        count wraps from 65535 to 0 and its bit 15 is reached. The watchdog of a run that lists it is
        3.5 ms longer.
    * - ``revision``
-     - ``REVISION`` reads 0x00000021 whole: idle, 18 times in traffic between ``CONTROL`` writes, SRAM
+     - ``REVISION`` reads 0x00000022 whole: idle, 18 times in traffic between ``CONTROL`` writes, SRAM
        reads and other registers with random ready at 35% low, and in the first ``clk_reg`` cycle after
        each of the four resets, each in traffic, with one more read raised during a register reset. Six
-       writes to 0x05 (``FFFFFFFF``, 0, ``FFFFFFDE``, 0x21, 0x22 and a random word) with the streams
+       writes to 0x05 (``FFFFFFFF``, 0, ``FFFFFFDD``, 0x22, 0x23 and a random word) with the streams
        idle, each followed by reads of 0x05, ``STATUS`` (0), 0x06, 0x07 and ``CONTROL``, and 25 other
        registers read before and after all six. Eight core resets that meet a read of 0x05, each followed
        by a read that must return the code. What the cut read returns is given below.
diff -ruN a/tb/madang_dfe_tb.sv b/tb/madang_dfe_tb.sv
--- a/tb/madang_dfe_tb.sv
+++ b/tb/madang_dfe_tb.sv
@@ -32,7 +32,7 @@
 
   localparam bit [31:0] ID_VALUE = 32'h4D44_4645;
   localparam bit [31:0] CONTROL_RESET = 32'h0000_0806;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0021;   // release 2.1
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0022;   // release 2.2
 
   localparam int LMS_BUSY = 0;
   localparam int LMS_DONE = 1;
