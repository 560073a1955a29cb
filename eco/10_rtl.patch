diff -ruN a/rtl/vaa.sv b/rtl/vaa.sv
--- a/rtl/vaa.sv	2026-12-23 08:03:30.882130555 +0000
+++ b/rtl/vaa.sv	2026-12-23 08:03:30.887138890 +0000
@@ -291,7 +291,7 @@
       .rdata     (lane_cal_word[lane])
     );
 
-    vaa_lane u_lane (
+    vaa_lane #(.LANE(lane), .LANES(LANES)) u_lane (
       .clk         (clk),
       .rst_n       (clk_rst_n),
       .test_en     (scan_en),
diff -ruN a/rtl/vaa_csr_bridge.sv b/rtl/vaa_csr_bridge.sv
--- a/rtl/vaa_csr_bridge.sv	2026-12-23 08:03:30.882412964 +0000
+++ b/rtl/vaa_csr_bridge.sv	2026-12-23 08:03:30.886071302 +0000
@@ -28,7 +28,7 @@
 
   localparam logic [7:0]  ADDR_ID  = 8'h00;
   // Bits [7:4] give the change level: 1 adds CTRL.DRIFT_HOLD
-  localparam logic [31:0] ID_VALUE = 32'h5641_4111;
+  localparam logic [31:0] ID_VALUE = 32'h5641_4112;
 
   logic       port_ready;
   logic       active;
diff -ruN a/rtl/vaa_drift.sv b/rtl/vaa_drift.sv
--- a/rtl/vaa_drift.sv	2026-12-23 08:03:30.882455614 +0000
+++ b/rtl/vaa_drift.sv	2026-12-23 08:03:30.886732038 +0000
@@ -45,6 +45,7 @@
   logic [ENTRIES-1:0]       complete;
   logic [ENTRIES-1:0][7:0]  count;
   logic [ENTRIES-1:0]       full;
+  logic [DEVICES-1:0]       held;
 
   // Sums and the table being formed
   logic [ENTRIES-1:0][23:0] acc_i;
@@ -62,17 +63,26 @@
   // Close of the open frame
   // ==========================================================================
 
-  logic timed_out;
-  logic closing;
-  logic frame_live;
-  logic free;
+  logic               timed_out;
+  logic [DEVICES-1:0] device_done;
+  logic               closing;
+  logic               frame_live;
+  logic               free;
 
   for (genvar e = 0; e < ENTRIES; e++) begin : g_full
     assign full[e] = (count[e] == ref_count);
   end
 
+  // A device is done once a later frame's reference waits at the head of its
+  // port, because ports deliver in order. That flag comes from a register to
+  // keep the port decode off the close path, which delays such a close by a
+  // cycle.
+  for (genvar port = 0; port < DEVICES; port++) begin : g_done
+    assign device_done[port] = (&full[port*RECEIVERS +: RECEIVERS]) || held[port];
+  end
+
   assign timed_out  = (frame_timeout != '0) && (timer >= frame_timeout);
-  assign closing    = frame_open && ((&full) || timed_out);
+  assign closing    = frame_open && ((&device_done) || timed_out);
   assign frame_live = frame_open && !closing;
   assign free       = !frame_open && !computing;
 
@@ -82,6 +92,7 @@
 
   logic [DEVICES-1:0]                 opener;
   logic [DEVICES-1:0]                 joiner;
+  logic [DEVICES-1:0]                 hold;
   logic [DEVICES-1:0]                 accept;
   logic [DEVICES-1:0][ENTRY_BITS-1:0] port_entry;
 
@@ -101,6 +112,7 @@
 
       opener[port]   = 1'b0;
       joiner[port]   = 1'b0;
+      hold[port]     = 1'b0;
       ref_drop[port] = 1'b0;
 
       if (run && ref_valid[port]) begin
@@ -108,6 +120,7 @@
           ref_drop[port] = 1'b1;
         end else if (!opened || ahead) begin
           opener[port] = free;
+          hold[port]   = frame_open;
         end else if (frame_live && distance == 8'd0 && !full[port_entry[port]]) begin
           joiner[port] = 1'b1;
         end else begin
@@ -192,6 +205,7 @@
       computing   <= 1'b0;
       entry       <= '0;
       complete    <= '0;
+      held        <= '0;
       set_partial <= 1'b0;
       set_kept    <= 1'b0;
       drift_cur   <= '0;
@@ -201,6 +215,9 @@
       set_partial <= 1'b0;
       set_kept    <= 1'b0;
 
+      // Ports held by a later frame
+      held <= hold;
+
       // Open
       if (opening) begin
         opened     <= 1'b1;
@@ -273,6 +290,31 @@
   end
 
   // ==========================================================================
+  // Sum select and adder of each port
+  // ==========================================================================
+
+  // No reference is accepted while the table is computed, so the select then
+  // follows the entry being computed and also feeds the CORDIC.
+  logic [DEVICES-1:0][1:0]  port_rx;
+  logic [DEVICES-1:0][23:0] port_sum_i;
+  logic [DEVICES-1:0][23:0] port_sum_q;
+  logic [DEVICES-1:0][23:0] port_next_i;
+  logic [DEVICES-1:0][23:0] port_next_q;
+
+  for (genvar port = 0; port < DEVICES; port++) begin : g_port
+    localparam int FIRST = port * RECEIVERS;
+
+    assign port_rx[port]     = computing ? 2'(entry % RECEIVERS) : 2'(ref_sample[port].rx % RECEIVERS);
+    assign port_sum_i[port]  = acc_i[FIRST + int'(port_rx[port])];
+    assign port_sum_q[port]  = acc_q[FIRST + int'(port_rx[port])];
+
+    // No saturation logic: at most 255 references of 16 bits enter a sum,
+    // and 255 x 32768 stays below 2^23, so the 24-bit limits are never reached.
+    assign port_next_i[port] = port_sum_i[port] + 24'($signed(ref_sample[port].i));
+    assign port_next_q[port] = port_sum_q[port] + 24'($signed(ref_sample[port].q));
+  end
+
+  // ==========================================================================
   // Accumulators, one clock gate each
   // ==========================================================================
 
@@ -294,15 +336,13 @@
       .gclk    (acc_clk)
     );
 
-    // No saturation logic: at most 255 references of 16 bits enter a sum,
-    // and 255 x 32768 stays below 2^23, so the 24-bit limits are never reached.
     always_ff @(posedge acc_clk) begin
       if (clear_acc) begin
         total_i <= '0;
         total_q <= '0;
       end else if (acc_en[e]) begin
-        total_i <= total_i + 24'($signed(ref_sample[PORT].i));
-        total_q <= total_q + 24'($signed(ref_sample[PORT].q));
+        total_i <= port_next_i[PORT];
+        total_q <= port_next_q[PORT];
       end
     end
 
@@ -319,8 +359,8 @@
     .rst_n (rst_n),
     .flush (start || clear),
     .load  (cordic_load),
-    .x_in  (acc_i[entry]),
-    .y_in  (acc_q[entry]),
+    .x_in  (port_sum_i[entry / ENTRY_BITS'(RECEIVERS)]),
+    .y_in  (port_sum_q[entry / ENTRY_BITS'(RECEIVERS)]),
     .busy  (cordic_busy),
     .done  (cordic_done),
     .angle (cordic_angle)
diff -ruN a/rtl/vaa_lane.sv b/rtl/vaa_lane.sv
--- a/rtl/vaa_lane.sv	2026-12-23 08:03:30.882648635 +0000
+++ b/rtl/vaa_lane.sv	2026-12-23 08:03:30.886365883 +0000
@@ -4,7 +4,10 @@
 
 module vaa_lane
   import vaa_pkg::*;
-(
+#(
+  parameter int LANE  = 0,
+  parameter int LANES = 2
+) (
   input  logic                        clk,
   input  logic                        rst_n,
   input  logic                        test_en,
@@ -65,17 +68,36 @@
   // Stage 2: calibration word, motion step and drift
   // ==========================================================================
 
-  logic [3:0]  tx_slot;
-  logic [7:0]  drift_age;
-  logic [11:0] drift_sel;
+  logic [3:0]                     tx_slot;
+  logic [DRIFT_ENTRIES-1:0][11:0] cur_table;
+  logic [DRIFT_ENTRIES-1:0][11:0] prev_table;
+  logic [3:0]                     drift_entry;
+  logic [11:0]                    cur_entry;
+  logic [11:0]                    prev_entry;
+  logic [7:0]                     drift_age;
+  logic [11:0]                    drift_sel;
 
   // The word comes straight from the SRAM output late in the cycle, so only
   // the step select is placed behind it
-  assign tx_slot   = cal_word[27:24];
+  assign tx_slot = cal_word[27:24];
+
+  // Entries of devices that other lanes serve are never selected here. They
+  // are tied to zero so that synthesis drops them from the select.
+  for (genvar e = 0; e < DRIFT_ENTRIES; e++) begin : g_entry
+    localparam bit SERVED = ((e / (DRIFT_ENTRIES / DEVICES)) % LANES) == LANE;
+
+    assign cur_table[e]  = SERVED ? drift_cur[e*12 +: 12] : 12'd0;
+    assign prev_table[e] = SERVED ? drift_prev[e*12 +: 12] : 12'd0;
+  end
+
+  // Entry 4 x device + receiver of each table
+  assign drift_entry = {s1_det.dev, s1_det.chan[1:0]};
+  assign cur_entry   = cur_table[drift_entry];
+  assign prev_entry  = prev_table[drift_entry];
 
   // Current table for the 128 sequence numbers from its start
   assign drift_age = s1_det.seq - drift_start;
-  assign drift_sel = drift_age[7] ? drift_prev[s1_det.dev*12 +: 12] : drift_cur[s1_det.dev*12 +: 12];
+  assign drift_sel = drift_age[7] ? prev_entry : cur_entry;
 
   det_t        s2_det;
   logic [11:0] s2_phase;
diff -ruN a/rtl/vaa_pkg.sv b/rtl/vaa_pkg.sv
--- a/rtl/vaa_pkg.sv	2026-12-23 08:03:30.882730689 +0000
+++ b/rtl/vaa_pkg.sv	2026-12-23 08:03:30.886594130 +0000
@@ -10,7 +10,7 @@
   localparam int SLOTS         = 32;
   localparam int BANKS         = 12;
   localparam int STEPS         = 16;
-  localparam int DRIFT_ENTRIES = 4;
+  localparam int DRIFT_ENTRIES = 16;
 
   // Detection sample from an ingress buffer to a lane
   typedef struct packed {
diff -ruN a/rtl/vaa_regfile.sv b/rtl/vaa_regfile.sv
--- a/rtl/vaa_regfile.sv	2026-12-23 08:03:30.882796622 +0000
+++ b/rtl/vaa_regfile.sv	2026-12-23 08:03:30.886676785 +0000
@@ -118,6 +118,7 @@
 
   logic        is_counter;
   logic        is_drift;
+  logic        is_drift_rx;
   logic        is_motion;
   logic        mapped;
   logic        read_only;
@@ -139,6 +140,7 @@
 
   assign is_counter  = (bridge_addr[7:3] == 5'b00010) && (bridge_addr[2:0] != 3'd7);
   assign is_drift    = (bridge_addr[7:2] == 6'b000110);
+  assign is_drift_rx = (bridge_addr[7:4] == 4'h3);
   assign is_motion   = (bridge_addr[7:4] == 4'h2);
   assign is_cal_data = (bridge_addr == ADDR_CAL_DATA);
 
@@ -174,7 +176,11 @@
         if (is_counter) begin
           read_data[15:0] = counter[bridge_addr[2:0]];
         end else if (is_drift) begin
-          read_data[11:0] = drift_table[bridge_addr[1:0]];
+          // Receiver 0 of each device
+          read_data[11:0] = drift_table[{bridge_addr[1:0], 2'b00}];
+          read_only       = 1'b1;
+        end else if (is_drift_rx) begin
+          read_data[11:0] = drift_table[bridge_addr[3:0]];
           read_only       = 1'b1;
         end else if (is_motion) begin
           read_data[11:0] = motion_table[bridge_addr[3:0]];
