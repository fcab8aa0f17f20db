diff -ruN a/rtl/acamar_dls.sv b/rtl/acamar_dls.sv
--- a/rtl/acamar_dls.sv
+++ b/rtl/acamar_dls.sv
@@ -63,6 +63,7 @@
   logic [31:0]  row_entry;
   logic [3:0]   row_stamp;
   logic         row_take;
+  logic         invalid_key;
   logic         key_read_valid;
   logic         key_busy;
   logic         clear_start;
@@ -321,6 +322,10 @@
   );
 
   // Registers
+  // A translated spike whose entry is not valid
+  // Its word leaves the key table stage at once, so this is high for one cycle a spike.
+  assign invalid_key = row_valid && !row_entry[18];
+
   dls_config u_config (
     .clk                 (clk),
     .rst_n               (rst_sync_n),
@@ -337,6 +342,7 @@
     .pending             (pending),
     .tick_lost           (tick_lost),
     .bad_opcode          (bad_opcode),
+    .invalid_key         (invalid_key),
     .spike_enable        (spike_enable),
     .feedback_enable     (feedback_enable),
     .bist_start          (bist_start),
diff -ruN a/rtl/dls_config.sv b/rtl/dls_config.sv
--- a/rtl/dls_config.sv
+++ b/rtl/dls_config.sv
@@ -17,6 +17,7 @@
   input  logic [3:0]  pending,
   input  logic        tick_lost,
   input  logic        bad_opcode,
+  input  logic        invalid_key,
 
   output logic        spike_enable,
   output logic        feedback_enable,
@@ -36,9 +37,10 @@
   logic feedback_enable_q;
   logic tick_overflow_q;
   logic bad_opcode_q;
+  logic invalid_key_q;
   logic unused_data;
 
-  assign unused_data = ^{in_data[15:14], in_data[11:9], in_data[7:2]};
+  assign unused_data = ^{in_data[15], in_data[11:9], in_data[7:2]};
   assign control_write = take_register_write && (in_address == ADDRESS_CONTROL);
   assign status_write = take_register_write && (in_address == ADDRESS_STATUS);
 
@@ -83,6 +85,18 @@
     end
   end
 
+  // Sticky invalid_key, on the free-running clock
+  // The register block's clock gate does not open for a spike, so this bit keeps its own value.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      invalid_key_q <= 1'b0;
+    end else if (invalid_key) begin
+      invalid_key_q <= 1'b1;
+    end else if (status_write && in_data[14]) begin
+      invalid_key_q <= 1'b0;
+    end
+  end
+
   // Start BIST on a write of CONTROL.bist_start
   assign bist_start = control_write && in_data[8];
 
@@ -90,7 +104,7 @@
   always_comb begin
     case (in_address)
       ADDRESS_CONTROL: register_data = {14'd0, feedback_enable_q, spike_enable_q};
-      ADDRESS_STATUS: register_data = {2'd0, bad_opcode_q, tick_overflow_q, pending, timestep,
+      ADDRESS_STATUS: register_data = {1'b0, invalid_key_q, bad_opcode_q, tick_overflow_q, pending, timestep,
                                        bist_pass, bist_done, bist_running, ready};
       ADDRESS_FAIL_LOW: register_data = bist_fail[15:0];
       ADDRESS_FAIL_HIGH: register_data = {13'd0, bist_fail[18:16]};
