--- a/rtl/wp_analysis.sv
+++ b/rtl/wp_analysis.sv
@@ -60,7 +60,8 @@
   output logic [15:0]           stat_repeats,
   output logic [15:0]           stat_steps,
   output logic [15:0]           stat_last_step,
-  output logic [15:0]           stat_max_step
+  output logic [15:0]           stat_max_step,
+  output logic [12:0]           stat_whole_step
 );
 
   // SEQUENCER
@@ -157,6 +158,7 @@
     .step_contended (step_contended),
     .step_rebuilt   (step_rebuilt),
     .step_cycles    (step_cycles),
+    .whole_step     (stat_whole_step),
     .verdict_code   (verdict_code),
     .rows_used      (rows_used),
     .cols_used      (cols_used),
--- a/rtl/wp_core.sv
+++ b/rtl/wp_core.sv
@@ -108,6 +108,7 @@
   logic [15:0]            stat_steps;
   logic [15:0]            stat_last_step;
   logic [15:0]            stat_max_step;
+  logic [12:0]            stat_whole_step;
 
   wp_table_unit u_table (
     .clk_g         (clk_core_g),
@@ -197,6 +198,7 @@
     .stat_steps       (stat_steps),
     .stat_last_step   (stat_last_step),
     .stat_max_step    (stat_max_step),
+    .stat_whole_step  (stat_whole_step),
     .bist_bus         (bist_bus),
     .bist_fail        (bist_fail[9:4])
   );
@@ -262,6 +264,7 @@
     .stat_steps       (stat_steps),
     .stat_last_step   (stat_last_step),
     .stat_max_step    (stat_max_step),
+    .stat_whole_step  (stat_whole_step),
     .bist_fail        (bist_fail),
     .bist_ended       (bist_ended)
   );
--- a/rtl/wp_regs.sv
+++ b/rtl/wp_regs.sv
@@ -29,6 +29,7 @@
   input  logic [15:0] stat_steps,
   input  logic [15:0] stat_last_step,
   input  logic [15:0] stat_max_step,
+  input  logic [12:0] stat_whole_step,
   input  logic [9:0]  bist_fail,
   input  logic        bist_ended
 );
@@ -49,6 +50,7 @@
   localparam logic [6:0] ADDR_LAST_STEP   = 7'h0C;
   localparam logic [6:0] ADDR_MAX_STEP    = 7'h0D;
   localparam logic [6:0] ADDR_SCRATCH     = 7'h0E;
+  localparam logic [6:0] ADDR_WHOLE_STEP  = 7'h0F;
 
   localparam logic [15:0] CHIP_ID = 16'h5752;
 
@@ -137,6 +139,7 @@
       ADDR_LAST_STEP:   read_value = stat_last_step;
       ADDR_MAX_STEP:    read_value = stat_max_step;
       ADDR_SCRATCH:     read_value = scratch;
+      ADDR_WHOLE_STEP:  read_value = {3'd0, stat_whole_step};
       default:          read_value = 16'd0;
     endcase
   end
--- a/rtl/wp_sequencer.sv
+++ b/rtl/wp_sequencer.sv
@@ -60,6 +60,7 @@
   output logic        step_contended,
   output logic        step_rebuilt,
   output logic [10:0] step_cycles,
+  output logic [12:0] whole_step,
   output logic [1:0]  verdict_code,
   output logic [4:0]  rows_used,
   output logic [4:0]  cols_used,
@@ -114,6 +115,9 @@
   logic        row_seen;
   logic        step_skip;
   logic [10:0] step_count;
+  logic        whole_open;      // the region's first pick has come
+  logic [12:0] whole_count;
+  logic [12:0] whole_max;
   logic [1:0]  verdict_next;
 
   // PICK
@@ -448,6 +452,44 @@
   assign step_contended = contended || upd_hold;
   assign step_rebuilt   = rebuilt;
 
+  // WHOLE STEPS
+  // Every cycle from the step's start to its word counts, rebuilds and held sweeps included. The count
+  // restarts at 2 for the step-end state and the word's cycle, so it holds the whole step in the step-end
+  // state. A rebuild that leads to the verdict is closed by the verdict word.
+  logic whole_end;
+
+  assign whole_end = (state == S_STEP_END) || (state == S_VERDICT && whole_open && rebuilt);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      whole_open  <= 1'b0;
+      whole_count <= 13'd2;
+    end else begin
+      if (state == S_COUNT || state == S_VERDICT) begin
+        whole_open <= 1'b0;
+      end else if (state == S_PICK) begin
+        whole_open <= 1'b1;
+      end
+      if (state == S_COUNT || state == S_STEP_END) begin
+        whole_count <= 13'd2;
+      end else if ((whole_open || state == S_PICK) && !step_skip && whole_count != 13'h1FFF) begin
+        whole_count <= whole_count + 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      whole_max <= '0;
+    end else if (ev_start) begin
+      whole_max <= '0;
+    end else if (whole_end && whole_count > whole_max) begin
+      whole_max <= whole_count;
+    end
+  end
+
+  assign whole_step = whole_max;
+
   // PULSES
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
