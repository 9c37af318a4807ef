Release 1.2 ECO: frame limits for 802.1Q-tagged frames, and the ID revision.
Port C takes frames of up to 1,522 bytes and ports A and B frames of up to
1,528 bytes (a tagged frame with its HSR tag or PRP trailer), in place of
1,518 and 1,524, because IEEE 802.3 allows 1,522 bytes for a tagged frame.
The ID register's revision field goes from 0x00 to 0x01.
Applied by make to a copy of rtl/ in the build folder.

diff -ru a/rtl/config_registers.v b/rtl/config_registers.v
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -52,7 +52,7 @@
     localparam ADDRESS_AGE_PERIOD   = 8'h06;
     localparam ADDRESS_AGE_LIMIT    = 8'h07;
 
-    localparam [31:0] ID_VALUE          = 32'h5242_0100;
+    localparam [31:0] ID_VALUE          = 32'h5242_0101;
     localparam [15:0] NODE_HIGH_RESET   = 16'h0200;
     localparam [31:0] NODE_LOW_RESET    = 32'h0000_0001;
     localparam [27:0] AGE_PERIOD_RESET  = 28'd12_000_000;
diff -ru a/rtl/port_c_parser.v b/rtl/port_c_parser.v
--- a/rtl/port_c_parser.v
+++ b/rtl/port_c_parser.v
@@ -35,7 +35,7 @@
 );
 
     localparam [10:0] MINIMUM_BYTES = 11'd64;
-    localparam [10:0] MAXIMUM_BYTES = 11'd1518;
+    localparam [10:0] MAXIMUM_BYTES = 11'd1522;
 
     reg         receiving;
     reg  [10:0] byte_count;
diff -ru a/rtl/ring_parser.v b/rtl/ring_parser.v
--- a/rtl/ring_parser.v
+++ b/rtl/ring_parser.v
@@ -40,7 +40,7 @@
     localparam [10:0] INDEX_TYPE_LOW  = 11'd13;
     localparam [10:0] INDEX_SEQ_HIGH  = 11'd16;
     localparam [10:0] INDEX_SEQ_LOW   = 11'd17;
-    localparam [10:0] INDEX_TOO_LONG  = 11'd1524;
+    localparam [10:0] INDEX_TOO_LONG  = 11'd1528;
     localparam [10:0] INDEX_MIN_LAST  = 11'd63;
     localparam [11:0] SIZE_AT_FIRST   = 12'hFF0;
 
