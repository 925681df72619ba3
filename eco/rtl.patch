--- a/rtl/downlink_rx.v
+++ b/rtl/downlink_rx.v
@@ -106,7 +106,7 @@
   wire packet_whole = packet_end & accepted & (nibble_count == PACKET_NIBBLES);
   wire crc_good = packet_crc == crc;
   wire write_accept = packet_whole & crc_good & (packet_device == strap);
-  wire crc_bad = packet_whole & ~crc_good;
+  wire packet_error = packet_end & accepted & ~((nibble_count == PACKET_NIBBLES) & crc_good);
   wire clear_errors = write_accept & (packet_addr == ADDR_CONTROL) & packet_data[2];
 
   // register write to the core
@@ -132,7 +132,7 @@
       crc_errors <= 8'd0;
     end else if (clear_errors) begin
       crc_errors <= 8'd0;
-    end else if (crc_bad && crc_errors != 8'hff) begin
+    end else if (packet_error && crc_errors != 8'hff) begin
       crc_errors <= crc_errors + 8'd1;
     end
   end
