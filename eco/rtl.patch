diff -ruN a/rtl/ravine_mlr_axi_slave.sv b/rtl/ravine_mlr_axi_slave.sv
--- a/rtl/ravine_mlr_axi_slave.sv
+++ b/rtl/ravine_mlr_axi_slave.sv
@@ -278,7 +278,8 @@
 
   function automatic logic write_refused_by_map(input logic [15:0] address);
     logic top_word_writable;
-    top_word_writable = (address[11:2] == 10'd1) | (address[11:2] == 10'd3) | (address[11:2] == 10'd4);
+    top_word_writable = (address[11:2] == 10'd1) | (address[11:2] == 10'd3) | (address[11:2] == 10'd4)
+                      | (address[11:2] == 10'd5) | (address[11:2] == 10'd6);
     return (address[1:0] != 2'b00) | (address >= 16'h5000) | ((address[15:12] == 4'h0) & !top_word_writable);
   endfunction
 
diff -ruN a/rtl/ravine_mlr_registers.sv b/rtl/ravine_mlr_registers.sv
--- a/rtl/ravine_mlr_registers.sv
+++ b/rtl/ravine_mlr_registers.sv
@@ -20,7 +20,7 @@
   output logic        irq_request
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h524D_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h524D_0002;
 
   localparam logic [2:0] WORD_ID = 3'd0;
   localparam logic [2:0] WORD_SITE_ENABLE = 3'd1;
@@ -40,10 +40,14 @@
   logic        write_site_enable;
   logic        write_irq_status;
   logic        write_irq_enable;
+  logic        clear_fill_count;
+  logic        clear_release_count;
 
   assign write_site_enable = access & write & (word == WORD_SITE_ENABLE);
   assign write_irq_status = access & write & (word == WORD_IRQ_STATUS);
   assign write_irq_enable = access & write & (word == WORD_IRQ_ENABLE);
+  assign clear_fill_count = access & write & (word == WORD_FILL_COUNT);
+  assign clear_release_count = access & write & (word == WORD_RELEASE_COUNT);
 
   assign irq_clear = write_irq_status ? write_data : 4'b0000;
 
@@ -67,9 +71,12 @@
   end
 
   // Event counters
+  //
+  // A write clears a counter but counts the event of its own cycle, which a
+  // read in that cycle could not have returned.
   ravine_clock_gate u_fill_count_gate (
     .clk         (clk),
-    .enable      (fill_event),
+    .enable      (fill_event | clear_fill_count),
     .scan_enable (scan_enable),
     .gated_clk   (fill_count_clk)
   );
@@ -78,13 +85,13 @@
     if (!reset_n) begin
       fill_count <= '0;
     end else begin
-      fill_count <= fill_count + 32'd1;
+      fill_count <= clear_fill_count ? {31'd0, fill_event} : fill_count + 32'd1;
     end
   end
 
   ravine_clock_gate u_release_count_gate (
     .clk         (clk),
-    .enable      (release_event),
+    .enable      (release_event | clear_release_count),
     .scan_enable (scan_enable),
     .gated_clk   (release_count_clk)
   );
@@ -93,7 +100,7 @@
     if (!reset_n) begin
       release_count <= '0;
     end else begin
-      release_count <= release_count + 32'd1;
+      release_count <= clear_release_count ? {31'd0, release_event} : release_count + 32'd1;
     end
   end
 
