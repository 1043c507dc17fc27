--- a/spi_regs.sv
+++ b/spi_regs.sv
@@ -54,7 +54,7 @@
   localparam logic [6:0] ADDR_BUSY_CNT_LO = 7'h0f;
   localparam logic [6:0] ADDR_BUSY_CNT_HI = 7'h10;
 
-  localparam logic [15:0] CHIP_ID = 16'hfde0;
+  localparam logic [15:0] CHIP_ID = 16'hfde1;
 
   // shift logic on the SPI clock
   logic        write_toggle;
@@ -137,6 +137,7 @@
 
   // control registers
   logic [3:0] irq_enable;
+  logic       irq_low;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -150,11 +151,13 @@
       lms_step <= 16'h0400;
       llr_scale <= 16'h0800;
       irq_enable <= 4'd0;
+      irq_low <= 1'b0;
     end else begin
       mbist_start <= write_mbist_ctrl & write_data[0];
       if (write_ctrl) begin
         cap_soft_reset <= write_data[0];
         dp_soft_reset <= write_data[1];
+        irq_low <= write_data[2];
       end
       if (write_mbist_ctrl) begin
         mbist_invert_select <= write_data[7:4];
@@ -192,7 +195,7 @@
       irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
-      irq <= |(irq_status & irq_enable);
+      irq <= (|(irq_status & irq_enable)) ^ irq_low;
     end
   end
 
@@ -253,7 +256,7 @@
     read_value = 16'd0;
     case (read_addr)
       ADDR_ID: read_value = CHIP_ID;
-      ADDR_CTRL: read_value = {14'd0, dp_soft_reset, cap_soft_reset};
+      ADDR_CTRL: read_value = {13'd0, irq_low, dp_soft_reset, cap_soft_reset};
       ADDR_STATUS: read_value = {10'd0, chan_init_busy, mbist_busy, slot_b_busy, slot_a_busy,
                                  engine_busy, stream_active};
       ADDR_MBIST_CTRL: read_value = {7'd0, mbist_invert_enable, mbist_invert_select, 4'd0};
