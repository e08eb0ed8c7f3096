diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -9,6 +9,7 @@
   input  logic [11:0] ahb_haddr,
   input  logic [1:0]  ahb_htrans,
   input  logic        ahb_hwrite,
+  input  logic [2:0]  ahb_hsize,
   input  logic [31:0] ahb_hwdata,
   input  logic        ahb_hready,
   input  logic        ahb_hsel,
@@ -82,6 +83,7 @@
   logic       address_phase;
   logic       read_access;
   logic       write_access;
+  logic       word_write;
   logic       error_now;
 
   assign core_in_reset = !rst_core_n_hclk;
@@ -91,10 +93,15 @@
   assign read_access = address_phase && !ahb_hwrite;
   assign write_access = address_phase && ahb_hwrite;
 
+  // Refuse narrow and unaligned writes, because their unused byte lanes carry no defined data
+  assign word_write = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
+
   always_comb begin
     error_now = 1'b0;
     if (write_access) begin
-      if (address == ADDRESS_DESC_PUSH) begin
+      if (!word_write) begin
+        error_now = 1'b1;
+      end else if (address == ADDRESS_DESC_PUSH) begin
         error_now = core_in_reset || queue_full;
       end else if ((address == ADDRESS_CTRL) || (address == ADDRESS_BIST_CTRL)) begin
         error_now = core_in_reset;
@@ -195,9 +202,9 @@
       write_bist_ctrl_q <= 1'b0;
     end else begin
       write_ctrl_q <= write_access && !error_now && (address == ADDRESS_CTRL);
-      write_gains_q <= write_access && (address == ADDRESS_GAINS);
-      write_irq_status_q <= write_access && (address == ADDRESS_IRQ_STATUS);
-      write_irq_enable_q <= write_access && (address == ADDRESS_IRQ_ENABLE);
+      write_gains_q <= write_access && !error_now && (address == ADDRESS_GAINS);
+      write_irq_status_q <= write_access && !error_now && (address == ADDRESS_IRQ_STATUS);
+      write_irq_enable_q <= write_access && !error_now && (address == ADDRESS_IRQ_ENABLE);
       write_bist_ctrl_q <= write_access && !error_now && (address == ADDRESS_BIST_CTRL);
       push_wait_q <= write_access && !error_now && (address == ADDRESS_DESC_PUSH);
       if (push_wait_q) begin
diff -ruN a/rtl/bdm_bank.sv b/rtl/bdm_bank.sv
--- a/rtl/bdm_bank.sv
+++ b/rtl/bdm_bank.sv
@@ -110,6 +110,7 @@
     .ahb_haddr          (ahb_haddr),
     .ahb_htrans         (ahb_htrans),
     .ahb_hwrite         (ahb_hwrite),
+    .ahb_hsize          (ahb_hsize),
     .ahb_hwdata         (ahb_hwdata),
     .ahb_hready         (ahb_hready),
     .ahb_hsel           (ahb_hsel),
