diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 10:07:29.899460225 +0000
+++ b/design.json	2026-12-23 10:07:29.953528779 +0000
@@ -69,7 +69,8 @@
       "+test=window",
       "+test=backpressure",
       "+test=registers",
-      "+test=drifthold"
+      "+test=rxdrift",
+      "+test=rxahead"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/vaa_model_pkg.sv b/model/vaa_model_pkg.sv
--- a/model/vaa_model_pkg.sv	2026-12-23 10:07:29.902156101 +0000
+++ b/model/vaa_model_pkg.sv	2026-12-23 10:07:29.953229579 +0000
@@ -9,7 +9,10 @@
   localparam longint ACC_MAX    = 8388607;
   localparam longint ACC_MIN    = -8388608;
 
-  typedef logic [11:0] table_t [4];
+  // One drift entry per receiver, entry 4 x device + receiver
+  localparam int DRIFT_ENTRIES = 16;
+
+  typedef logic [11:0] table_t [DRIFT_ENTRIES];
 
   // --------------------------------------------------------------------------
   // Rounding and saturation
@@ -80,6 +83,11 @@
   // Sample correction
   // --------------------------------------------------------------------------
 
+  // Receiver of a detection channel is chan mod 4
+  function automatic int drift_index(int device, int chan);
+    return 4 * device + chan % 4;
+  endfunction
+
   function automatic logic [11:0] correction_phase(logic [31:0] cal_word, logic [11:0] step,
                                                    logic [11:0] drift, logic [8:0] doppler);
     longint doppler_value;
@@ -174,17 +182,17 @@
   // Drift table at the close of a frame
   // --------------------------------------------------------------------------
 
-  function automatic table_t form_table(table_t last, logic [3:0] complete,
-                                        logic [11:0] angles [4]);
+  function automatic table_t form_table(table_t last, logic [DRIFT_ENTRIES-1:0] complete,
+                                        logic [11:0] angles [DRIFT_ENTRIES]);
     table_t next;
     next = last;
     if (!complete[0]) begin
       return next;
     end
     next[0] = 12'd0;
-    for (int d = 1; d < 4; d++) begin
-      if (complete[d]) begin
-        next[d] = angles[0] - angles[d];
+    for (int e = 1; e < DRIFT_ENTRIES; e++) begin
+      if (complete[e]) begin
+        next[e] = angles[0] - angles[e];
       end
     end
     return next;
diff -ruN a/tb/vaa_tb.sv b/tb/vaa_tb.sv
--- a/tb/vaa_tb.sv	2026-12-23 10:07:29.958692956 +0000
+++ b/tb/vaa_tb.sv	2026-12-23 10:07:29.956085575 +0000
@@ -19,8 +19,14 @@
   localparam int LATENCY_MAX = 14;
   localparam int VECTOR_MAX  = 96;
 
-  // Allowance for the four angles of a table
-  localparam int TABLE_CYCLES = 150;
+  // Allowance for the 16 angles of a table, computed one after the other
+  localparam int TABLE_CYCLES = 600;
+
+  localparam int RX_REF_COUNT     = 3;
+  localparam int RX_FRAME_TIMEOUT = 500;
+
+  // Wait of a port's first reference when the last frame closed long before
+  localparam int REF_WAIT_MAX = 8;
 
   localparam int SWEEP_TIMEOUT = 64;
   localparam int SWEEP_STEPS   = 16;
@@ -80,8 +86,9 @@
   localparam logic [7:0] REG_DRIFT0        = 8'h18;
   localparam logic [7:0] REG_DRIFT_START   = 8'h1C;
   localparam logic [7:0] REG_MOTION_STEP0  = 8'h20;
+  localparam logic [7:0] REG_DRIFT_RX0     = 8'h30;
 
-  localparam logic [31:0] ID_VALUE = 32'h5641_4111;
+  localparam logic [31:0] ID_VALUE = 32'h5641_4112;
 
   localparam logic [31:0] CTRL_RUN        = 32'h1;
   localparam logic [31:0] CTRL_DRIFT_HOLD = 32'h2;
@@ -205,6 +212,12 @@
     bit          trace      = 1'b0;
     logic [63:0] rng_state;
 
+    // Loop bounds held in variables, so that the simulator's compiler keeps
+    // one copy of the register access instead of unrolling the loop at
+    // every call, which made the generated model too large to compile
+    int          drift_reads   = DRIFT_ENTRIES + 5;
+    int          counter_reads = 7;
+
     function automatic logic [31:0] random_word();
       rng_state = rng_state ^ (rng_state << 13);
       rng_state = rng_state ^ (rng_state >> 7);
@@ -295,7 +308,8 @@
                                                   logic [8:0] doppler, table_t drift);
       logic [31:0] cal_word;
       cal_word = cal_image[64 * device + chan];
-      return correct(sample, cal_word, step_image[cal_word[27:24]], drift[device], doppler);
+      return correct(sample, cal_word, step_image[cal_word[27:24]], drift[drift_index(device, chan)],
+                     doppler);
     endfunction
 
     function automatic int new_record(int seq, table_t drift);
@@ -520,6 +534,9 @@
     int          transfers  [4]    = '{default: 0};
     int          last_transfer [4] = '{default: 0};
     int          ref_first_cycle [MAX_FRAMES];
+    int          ref_last_cycle [MAX_FRAMES];
+    int          ref_taken [MAX_FRAMES][4];
+    int          ref_shown_cycle [MAX_FRAMES][4];
     logic [143:0] ft_history [4];
 
     // Egress ready policy
@@ -563,6 +580,8 @@
         if (ref_first_cycle[item.frame] < 0) begin
           ref_first_cycle[item.frame] = cycle;
         end
+        ref_last_cycle[item.frame] = cycle;
+        ref_taken[item.frame][port]++;
       end
       port_busy[port] = 1'b0;
     endfunction
@@ -730,6 +749,9 @@
             end else begin
               port_item[p] = item;
               port_busy[p] = 1'b1;
+              if (item.frame >= 0 && item.frame < MAX_FRAMES && ref_shown_cycle[item.frame][p] < 0) begin
+                ref_shown_cycle[item.frame][p] = cycle;
+              end
             end
           end
         end
@@ -833,54 +855,141 @@
 
     int          frame_number [MAX_FRAMES];
     int          frame_first  [MAX_FRAMES];
-    logic [31:0] ref_sample   [MAX_FRAMES][4][MAX_REFS];
-    int          ref_sent     [MAX_FRAMES][4];
+    table_t      frame_table  [MAX_FRAMES];
+    int          frame_records [MAX_FRAMES][$];
+    int          restart_frame = 0;
+    logic [31:0] ref_sample   [MAX_FRAMES][DRIFT_ENTRIES][MAX_REFS];
+    int          ref_sent     [MAX_FRAMES][DRIFT_ENTRIES];
+
+    function automatic logic [DRIFT_ENTRIES-1:0] receivers_of(logic [3:0] devices);
+      logic [DRIFT_ENTRIES-1:0] receivers;
+      for (int e = 0; e < DRIFT_ENTRIES; e++) begin
+        receivers[e] = devices[e / 4];
+      end
+      return receivers;
+    endfunction
 
-    // References of one frame and the table formed at its close
-    function automatic table_t make_frame(int index, logic [3:0] devices, int ref_count, table_t last);
-      int          sum_x [4];
-      int          sum_y [4];
-      logic [11:0] angles [4];
+    // References of one frame and the table formed at its close. Each
+    // receiver gets its own LO phase, at least 64 units from any other.
+    function automatic table_t make_frame(int index, logic [DRIFT_ENTRIES-1:0] receivers, int ref_count,
+                                          table_t last);
+      int          sum_x [DRIFT_ENTRIES];
+      int          sum_y [DRIFT_ENTRIES];
+      logic [11:0] angles [DRIFT_ENTRIES];
+      int          order [DRIFT_ENTRIES];
+      int          offset;
+      int          pick;
+      int          swap;
       real         phase;
       int          x;
       int          y;
-      for (int d = 0; d < 4; d++) begin
-        sum_x[d] = 0;
-        sum_y[d] = 0;
-        phase = 2.0 * 3.14159265358979 * real'(random_below(4096)) / 4096.0;
-        ref_sent[index][d] = devices[d] ? ref_count : 0;
+      for (int e = 0; e < DRIFT_ENTRIES; e++) begin
+        order[e] = e;
+      end
+      for (int e = DRIFT_ENTRIES - 1; e > 0; e--) begin
+        pick = random_below(e + 1);
+        swap = order[e];
+        order[e] = order[pick];
+        order[pick] = swap;
+      end
+      offset = random_below(4096);
+
+      for (int e = 0; e < DRIFT_ENTRIES; e++) begin
+        sum_x[e] = 0;
+        sum_y[e] = 0;
+        phase = 2.0 * 3.14159265358979 * real'((offset + 256 * order[e] + random_below(192)) % 4096) / 4096.0;
+        ref_sent[index][e] = receivers[e] ? ref_count : 0;
         for (int k = 0; k < MAX_REFS; k++) begin
           x = int'(20000.0 * $cos(phase)) + random_below(129) - 64;
           y = int'(20000.0 * $sin(phase)) + random_below(129) - 64;
-          ref_sample[index][d][k] = {y[15:0], x[15:0]};
-          if (k < ref_sent[index][d]) begin
-            sum_x[d] = accumulate(sum_x[d], x);
-            sum_y[d] = accumulate(sum_y[d], y);
+          ref_sample[index][e][k] = {y[15:0], x[15:0]};
+          if (k < ref_sent[index][e]) begin
+            sum_x[e] = accumulate(sum_x[e], x);
+            sum_y[e] = accumulate(sum_y[e], y);
           end
         end
-        angles[d] = angle(sum_x[d], sum_y[d]);
+        angles[e] = angle(sum_x[e], sum_y[e]);
+      end
+      return form_table(last, receivers, angles);
+    endfunction
+
+    // Frame index numbered number: its references, the table at its close,
+    // and count detections from seq, corrected by the previous frame's table
+    function automatic void plan_frame(int index, int number, int seq, int count,
+                                       logic [DRIFT_ENTRIES-1:0] receivers, int ref_count);
+      int     ids[$];
+      table_t last;
+      last = (index == restart_frame) ? zero_table : frame_table[index - 1];
+      frame_number[index]    = number % 256;
+      frame_first[index]     = seq % 256;
+      ref_first_cycle[index] = -1;
+      ref_last_cycle[index]  = -1;
+      for (int p = 0; p < 4; p++) begin
+        ref_taken[index][p]       = 0;
+        ref_shown_cycle[index][p] = -1;
       end
-      return form_table(last, devices, angles);
+      frame_table[index] = make_frame(index, receivers, ref_count, last);
+      make_records(seq, count, last, ids);
+      frame_records[index] = ids;
     endfunction
 
-    function automatic void push_refs(int port, int index, int count, int first = 0);
+    // Reference k of one receiver
+    function automatic void push_ref(int port, int index, int receiver, int k);
       logic [23:0] user;
-      for (int k = first; k < count; k++) begin
-        user = {8'(frame_number[index]), 4'(random_word()), 2'(k), 1'(random_word()),
-                8'(frame_first[index]), 1'b1};
-        push_item(port, ref_sample[index][port][k], user, -1, index);
+      user = {8'(frame_number[index]), 4'(random_word()), 2'(receiver), 1'(random_word()),
+              8'(frame_first[index]), 1'b1};
+      push_item(port, ref_sample[index][4 * port + receiver][k], user, -1, index);
+    endfunction
+
+    // Rounds first to last - 1 of the port's references, one per receiver
+    // and round in random order, as far as each receiver sends them
+    function automatic void push_ref_rounds(int port, int index, int first, int last,
+                                            logic [3:0] receivers = 4'hF);
+      int order [4];
+      int pick;
+      int swap;
+      for (int k = first; k < last; k++) begin
+        for (int r = 0; r < 4; r++) begin
+          order[r] = r;
+        end
+        for (int r = 3; r > 0; r--) begin
+          pick = random_below(r + 1);
+          swap = order[r];
+          order[r] = order[pick];
+          order[pick] = swap;
+        end
+        for (int n = 0; n < 4; n++) begin
+          if (receivers[order[n]] && k < ref_sent[index][4 * port + order[n]]) begin
+            push_ref(port, index, order[n], k);
+          end
+        end
       end
     endfunction
 
-    // Every reference of a frame but device 0's last, which then closes it
-    function automatic void push_refs_but_last(int index, int ref_count);
+    function automatic void push_refs(int port, int index);
+      push_ref_rounds(port, index, 0, MAX_REFS);
+    endfunction
+
+    // A whole frame on every port, references ahead of detections
+    function automatic void push_frame(int index);
       for (int p = 0; p < 4; p++) begin
-        push_refs(p, index, (p == 0) ? ref_count - 1 : ref_count);
+        push_refs(p, index);
+        push_stream(p, frame_records[index], 1'b1);
+      end
+    endfunction
+
+    // Every reference of a frame but receiver 0 of device 0's last, which
+    // then closes it
+    function automatic void push_refs_but_last(int index, int ref_count);
+      push_ref_rounds(0, index, 0, ref_count - 1);
+      push_ref_rounds(0, index, ref_count - 1, ref_count, 4'b1110);
+      for (int p = 1; p < 4; p++) begin
+        push_refs(p, index);
       end
     endfunction
 
     function automatic void push_last_ref(int index, int ref_count);
-      push_refs(0, index, ref_count, ref_count - 1);
+      push_ref(0, index, 0, ref_count - 1);
     endfunction
 
   endclass
@@ -1242,20 +1351,32 @@
 
   task automatic check_counters(int bad_chan, int stale, int late, int extra, int ref_drop,
                                 int timeouts, int vectors);
-    if (bad_chan >= 0) csr_expect(REG_CNT_BAD_CHAN, 32'(bad_chan));
-    if (stale >= 0)    csr_expect(REG_CNT_STALE, 32'(stale));
-    if (late >= 0)     csr_expect(REG_CNT_LATE, 32'(late));
-    if (extra >= 0)    csr_expect(REG_CNT_EXTRA, 32'(extra));
-    if (ref_drop >= 0) csr_expect(REG_CNT_REF_DROP, 32'(ref_drop));
-    if (timeouts >= 0) csr_expect(REG_CNT_TIMEOUT, 32'(timeouts));
-    if (vectors >= 0)  csr_expect(REG_CNT_VECTORS, 32'(vectors));
+    int values [7];
+    values = '{bad_chan, stale, late, extra, ref_drop, timeouts, vectors};
+    for (int n = 0; n < env.counter_reads; n++) begin
+      if (values[n] >= 0) begin
+        csr_expect(REG_CNT_BAD_CHAN + 8'(n), 32'(values[n]));
+      end
+    end
   endtask
 
+  // DRIFT0-3 read receiver 0 of each device
   task automatic check_drift_registers(table_t expected, int start);
-    for (int d = 0; d < 4; d++) begin
-      csr_expect(REG_DRIFT0 + 8'(d), 32'(expected[d]));
+    logic [7:0]  address;
+    logic [31:0] value;
+    for (int n = 0; n < env.drift_reads; n++) begin
+      if (n < DRIFT_ENTRIES) begin
+        address = REG_DRIFT_RX0 + 8'(n);
+        value   = 32'(expected[n]);
+      end else if (n < DRIFT_ENTRIES + 4) begin
+        address = REG_DRIFT0 + 8'(n - DRIFT_ENTRIES);
+        value   = 32'(expected[4 * (n - DRIFT_ENTRIES)]);
+      end else begin
+        address = REG_DRIFT_START;
+        value   = 32'(start % 256);
+      end
+      csr_expect(address, value);
     end
-    csr_expect(REG_DRIFT_START, 32'(start % 256));
   endtask
 
   // ==========================================================================
@@ -2100,7 +2221,7 @@
       env.frame_number[f]    = (base + f) % 256;
       env.frame_first[f]     = seq % 256;
       env.ref_first_cycle[f] = -1;
-      tables[f] = env.make_frame(f, devices[f], 4, last);
+      tables[f] = env.make_frame(f, env.receivers_of(devices[f]), 4, last);
       last = tables[f];
       env.make_records(seq, counts[f], (f == 0) ? env.zero_table : tables[f - 1], ids);
       frame_ids[f] = ids;
@@ -2110,18 +2231,18 @@
 
     // Frames 0 to 2; devices 0 and 1 reach frame 1's detections late
     for (int p = 0; p < 4; p++) begin
-      env.push_refs(p, 0, 4);
+      env.push_refs(p, 0);
       env.push_stream(p, frame_ids[0], 1'b0);
-      env.push_refs(p, 1, 4);
+      env.push_refs(p, 1);
       if (p < 2) begin
         env.push_gap(p, 220);
       end
       env.push_stream(p, frame_ids[1], 1'b0);
-      env.push_refs(p, 2, 4);
+      env.push_refs(p, 2);
       env.push_stream(p, frame_ids[2], 1'b0);
     end
     wait_vectors(9, 4000);
-    cycles(50);
+    cycles(TABLE_CYCLES);
     check_drift_registers(tables[1], env.frame_first[2]);
 
     // Frame 3 without device 2's references
@@ -2129,12 +2250,12 @@
       if (p == 2) begin
         env.push_gap(2, 40);
       end else begin
-        env.push_refs(p, 3, 4);
+        env.push_refs(p, 3);
       end
       env.push_stream(p, frame_ids[3], 1'b0);
     end
     wait_vectors(12, 3000);
-    while (env.cycle < env.ref_first_cycle[3] + 700) begin
+    while (env.cycle < env.ref_first_cycle[3] + 600 + 2 * TABLE_CYCLES) begin
       cycles(1);
     end
     csr_expect(REG_STATUS, STATUS_PARTIAL);
@@ -2148,12 +2269,12 @@
       if (p == 0) begin
         env.push_gap(0, 40);
       end else begin
-        env.push_refs(p, 4, 4);
+        env.push_refs(p, 4);
       end
       env.push_stream(p, frame_ids[4], 1'b0);
     end
     wait_vectors(15, 3000);
-    while (env.cycle < env.ref_first_cycle[4] + 700) begin
+    while (env.cycle < env.ref_first_cycle[4] + 600 + 2 * TABLE_CYCLES) begin
       cycles(1);
     end
     csr_expect(REG_STATUS, STATUS_KEPT, STATUS_KEPT | STATUS_IDLE);
@@ -2163,12 +2284,15 @@
 
     // Frames 5 to 7; a fifth reference and an old frame number are dropped
     for (int p = 0; p < 4; p++) begin
-      env.push_refs(p, 5, 4);
-      env.push_refs(p, 6, (p == 1) ? 5 : 4);
+      env.push_refs(p, 5);
+      env.push_refs(p, 6);
+      if (p == 1) begin
+        env.push_ref(p, 6, env.random_below(4), 4);
+      end
       env.push_stream(p, frame_ids[6], 1'b0);
-      env.push_refs(p, 7, 4);
+      env.push_refs(p, 7);
       if (p == 3) begin
-        env.push_refs(p, 4, 1);
+        env.push_ref(p, 4, env.random_below(4), 0);
       end
       env.push_stream(p, frame_ids[7], 1'b0);
     end
@@ -2191,8 +2315,8 @@
   // ==========================================================================
 
   // Frame 0 lacks device 3's references and holds one detection. Ports 0 to
-  // 2 then present their first reference of frame 1, which waits at the head
-  // of each buffer with one sample behind it. The frame timeout is lowered
+  // 2 then present one reference of frame 1 from a random receiver, which
+  // waits at the head of each buffer with one sample behind it. The frame timeout is lowered
   // once frame 0 has been open longer than the new value, so the frame must
   // close at once and frame 1 must open within the allowance for a table.
   // Frame 2 is then laid out as frame 0, left open with the timeout off for
@@ -2225,19 +2349,19 @@
       env.frame_number[f] = (number + f) % 256;
       env.frame_first[f]  = (start + f) % 256;
     end
-    formed = env.make_frame(0, 4'b0111, 2, env.zero_table);
-    void'(env.make_frame(1, 4'b0111, 2, formed));
+    formed = env.make_frame(0, env.receivers_of(4'b0111), 2, env.zero_table);
+    void'(env.make_frame(1, env.receivers_of(4'b0111), 2, formed));
     env.make_records(start, 1, env.zero_table, first_ids);
     env.make_records(start + 1, 2, formed, next_ids);
     for (int p = 0; p < 4; p++) begin
       if (p < 3) begin
-        env.push_refs(p, 0, 2);
+        env.push_refs(p, 0);
       end
       env.push_stream(p, first_ids, 1'b0);
       if (p < 3) begin
         ahead[p] = env.port_queue[p].size();
         taken[p] = env.transfers[p];
-        env.push_refs(p, 1, 1);
+        env.push_ref(p, 1, env.random_below(4), 0);
         env.push_stream(p, next_ids, 1'b0);
       end
     end
@@ -2295,19 +2419,19 @@
       env.frame_number[f] = (number + f) % 256;
       env.frame_first[f]  = (start + f + 1) % 256;
     end
-    long_formed = env.make_frame(2, 4'b0111, 2, formed);
-    void'(env.make_frame(3, 4'b0111, 2, long_formed));
+    long_formed = env.make_frame(2, env.receivers_of(4'b0111), 2, formed);
+    void'(env.make_frame(3, env.receivers_of(4'b0111), 2, long_formed));
     env.make_records(start + 3, 1, formed, long_ids);
     env.make_records(start + 4, 2, long_formed, after_ids);
     for (int p = 0; p < 4; p++) begin
       if (p < 3) begin
-        env.push_refs(p, 2, 2);
+        env.push_refs(p, 2);
       end
       env.push_stream(p, long_ids, 1'b0);
       if (p < 3) begin
         ahead[p] = env.port_queue[p].size();
         taken[p] = env.transfers[p];
-        env.push_refs(p, 3, 1);
+        env.push_ref(p, 3, env.random_below(4), 0);
         env.push_stream(p, after_ids, 1'b0);
       end
     end
@@ -2433,7 +2557,7 @@
     env.ref_first_cycle[index] = -1;
     needed = $size(last) / 4 * $countones(devices) - 1;
     do begin
-      moved = env.make_frame(index, devices, HOLD_REF_COUNT, last);
+      moved = env.make_frame(index, env.receivers_of(devices), HOLD_REF_COUNT, last);
     end while (entries_moved(moved, last) != needed);
   endtask
 
@@ -2441,7 +2565,7 @@
   task automatic push_hold_frame(int index, logic [3:0] devices, int ids[$]);
     for (int p = 0; p < 4; p++) begin
       if (devices[p]) begin
-        env.push_refs(p, index, env.ref_sent[index][p]);
+        env.push_refs(p, index);
       end else begin
         env.push_gap(p, 40);
       end
@@ -2752,7 +2876,445 @@
     csr_expect(REG_CTRL, 32'h0);
     csr_expect(REG_STATUS, STATUS_IDLE);
     csr_expect(REG_ID, ID_VALUE);
-    finish_run();
+    close_run();
+  endtask
+
+  // ==========================================================================
+  // Runs: drift per receiver
+  // ==========================================================================
+
+  task automatic start_receiver_run(input int ref_count, input int frame_timeout, output int start);
+    power_on();
+    csr_expect(REG_ID, ID_VALUE);
+    load_calibration();
+    load_steps();
+    csr_write(REG_REF_COUNT, 32'(ref_count));
+    csr_write(REG_FRAME_TIMEOUT, 32'(frame_timeout));
+    start = env.random_below(256);
+    start_run(start);
+    check_drift_registers(env.zero_table, start);
+  endtask
+
+  // Vectors out, references taken and the last frame's table formed
+  task automatic settle(int vectors);
+    wait_vectors(vectors, 20000);
+    wait_ports_empty(4000);
+    cycles(TABLE_CYCLES);
+  endtask
+
+  // A frame that closes by its timeout: it opens at most TABLE_CYCLES after
+  // its first reference is taken, and its table is formed within TABLE_CYCLES
+  task automatic wait_timed_out(int index, int frame_timeout);
+    int start;
+    start = env.cycle;
+    while (env.ref_first_cycle[index] < 0
+           || env.cycle < env.ref_first_cycle[index] + frame_timeout + 2 * TABLE_CYCLES) begin
+      cycles(1);
+      if (env.cycle - start > 20000) begin
+        env.fail($sformatf("frame %0d never opened", index));
+        finish_run();
+      end
+    end
+  endtask
+
+  function automatic bit same_table(table_t a, table_t b);
+    for (int e = 0; e < DRIFT_ENTRIES; e++) begin
+      if (a[e] != b[e]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Every receiver on its own LO phase in every frame
+  task automatic run_rx_drift();
+    int start;
+    int seq;
+    int number;
+    int ref_count;
+    int count;
+    ref_count = 2 + env.random_below(3);
+    start_receiver_run(ref_count, 4000, start);
+    env.note($sformatf("REF_COUNT %0d", ref_count));
+    number = env.random_below(256);
+    seq    = start;
+
+    // Frames 3 and 6 carry references only
+    for (int f = 0; f < 7; f++) begin
+      count = (f == 3 || f == 6) ? 0 : 3;
+      env.plan_frame(f, number + f, seq, count, '1, ref_count);
+      seq += count;
+    end
+    for (int p = 0; p < 4; p++) begin
+      env.push_gap(p, 1 + env.random_below(24));
+    end
+    for (int f = 0; f < 4; f++) begin
+      env.push_frame(f);
+    end
+    settle(9);
+    check_drift_registers(env.frame_table[2], env.frame_first[3]);
+
+    // Frames 4 and 5, frame 6 with references only
+    for (int f = 4; f < 7; f++) begin
+      env.push_frame(f);
+    end
+    settle(15);
+    check_drift_registers(env.frame_table[5], env.frame_first[6]);
+    check_status(32'h0);
+    check_counters(0, 0, 0, 0, 0, 0, 15);
+    close_run();
+  endtask
+
+  // Receivers that lose their references at a frame timeout. With kept set,
+  // receiver 0 of device 0 loses them at frame 2 and is one short at frame
+  // 4, where another receiver loses all of its own. Otherwise one receiver
+  // loses them at frame 2 and another is one short at frame 4.
+  task automatic run_rx_lost(bit kept);
+    int                       start;
+    int                       seq;
+    int                       number;
+    int                       first_lost;
+    int                       second_lost;
+    logic [DRIFT_ENTRIES-1:0] receivers;
+    start_receiver_run(RX_REF_COUNT, RX_FRAME_TIMEOUT, start);
+    number = env.random_below(256);
+    seq    = start;
+    first_lost  = kept ? 0 : 1 + env.random_below(15);
+    second_lost = 1 + env.random_below(15);
+    if (second_lost == first_lost) begin
+      second_lost = second_lost % 15 + 1;
+    end
+    env.note($sformatf("receivers %0d and %0d lose references", first_lost, second_lost));
+
+    // Frames 0 and 1 whole, frame 2 without the first receiver's references
+    for (int f = 0; f < 3; f++) begin
+      receivers = '1;
+      if (f == 2) begin
+        receivers[first_lost] = 1'b0;
+      end
+      env.plan_frame(f, number + f, seq, 2, receivers, RX_REF_COUNT);
+      seq += 2;
+    end
+    if (kept != same_table(env.frame_table[2], env.frame_table[1])) begin
+      env.fail("bench: frame 2 table not as planned");
+    end
+    for (int f = 0; f < 3; f++) begin
+      env.push_frame(f);
+    end
+    wait_vectors(6, 8000);
+    wait_timed_out(2, RX_FRAME_TIMEOUT);
+    check_status(kept ? STATUS_KEPT : STATUS_PARTIAL);
+    check_drift_registers(env.frame_table[1], env.frame_first[2]);
+
+    // Frame 3 whole, corrected by the entries kept at frame 2
+    env.plan_frame(3, number + 3, seq, 2, '1, RX_REF_COUNT);
+    seq += 2;
+    env.push_frame(3);
+    settle(8);
+    check_drift_registers(env.frame_table[2], env.frame_first[3]);
+    check_status(32'h0);
+
+    // Frame 4 without the second receiver, and with kept set one short of
+    // receiver 0 of device 0
+    receivers = '1;
+    receivers[second_lost] = 1'b0;
+    if (kept) begin
+      receivers[0] = 1'b0;
+    end
+    env.plan_frame(4, number + 4, seq, 2, receivers, RX_REF_COUNT);
+    seq += 2;
+    if (kept) begin
+      env.ref_sent[4][0] = RX_REF_COUNT - 1;
+    end else begin
+      env.ref_sent[4][second_lost] = RX_REF_COUNT - 1;
+    end
+    env.push_frame(4);
+    wait_vectors(10, 8000);
+    wait_timed_out(4, RX_FRAME_TIMEOUT);
+    check_status(kept ? STATUS_KEPT | STATUS_PARTIAL : STATUS_PARTIAL);
+    check_drift_registers(env.frame_table[3], env.frame_first[4]);
+
+    // Frame 5 whole, frame 6 with references only
+    env.plan_frame(5, number + 5, seq, 2, '1, RX_REF_COUNT);
+    seq += 2;
+    env.plan_frame(6, number + 6, seq, 0, '1, RX_REF_COUNT);
+    env.push_frame(5);
+    env.push_frame(6);
+    settle(12);
+    check_drift_registers(env.frame_table[5], env.frame_first[6]);
+    check_status(32'h0);
+    check_counters(0, 0, 0, 0, 0, 0, 12);
+    close_run();
+  endtask
+
+  // One receiver's references of the next frame before the other
+  // receivers have finished the current one
+  task automatic run_rx_ahead();
+    int start;
+    int seq;
+    int number;
+    int count;
+    int device;
+    int ahead;
+    int blocked;
+    int entry;
+    int idle;
+    int waited [4];
+    start_receiver_run(RX_REF_COUNT, RX_FRAME_TIMEOUT, start);
+    number = env.random_below(256);
+    seq    = start;
+    for (int f = 0; f < 5; f++) begin
+      count = (f == 4) ? 0 : 2;
+      env.plan_frame(f, number + f, seq, count, '1, RX_REF_COUNT);
+      seq += count;
+    end
+
+    // The other ports send their last round of frame 1 late, while the
+    // ahead receiver sends all of frame 2 before its own port's frame 1
+    // detections. Its first reference is held until frame 1 closes.
+    device = env.random_below(4);
+    ahead  = env.random_below(4);
+    env.note($sformatf("frame 2: receiver %0d of device %0d ahead", ahead, device));
+    for (int p = 0; p < 4; p++) begin
+      env.push_refs(p, 0);
+      env.push_stream(p, env.frame_records[0], 1'b1);
+      if (p == device) begin
+        env.push_refs(p, 1);
+        for (int k = 0; k < RX_REF_COUNT; k++) begin
+          env.push_ref(p, 2, ahead, k);
+        end
+        env.push_stream(p, env.frame_records[1], 1'b1);
+        env.push_ref_rounds(p, 2, 0, MAX_REFS, ~(4'b1 << ahead));
+      end else begin
+        env.push_ref_rounds(p, 1, 0, RX_REF_COUNT - 1);
+        env.push_gap(p, 200);
+        env.push_ref_rounds(p, 1, RX_REF_COUNT - 1, RX_REF_COUNT);
+        env.push_stream(p, env.frame_records[1], 1'b1);
+        env.push_refs(p, 2);
+      end
+      env.push_stream(p, env.frame_records[2], 1'b1);
+    end
+    env.push_frame(3);
+    env.push_frame(4);
+
+    // Frame 2 opens once frame 1's table is formed, which frees the port
+    while (env.ref_taken[2][device] < 3) begin
+      cycles(1);
+      if (env.ref_last_cycle[1] >= 0 && env.cycle - env.ref_last_cycle[1] > TABLE_CYCLES) begin
+        env.fail("frame 2 not open 600 cycles after frame 1's last reference");
+        break;
+      end
+    end
+    env.note($sformatf("frame 2 opened %0d cycles after frame 1's last reference", env.cycle - env.ref_last_cycle[1]));
+    settle(8);
+    if (env.ref_first_cycle[2] >= env.ref_last_cycle[1]) begin
+      env.fail("bench: no reference of frame 2 was taken before frame 1's last");
+    end
+    check_drift_registers(env.frame_table[3], env.frame_first[4]);
+    check_status(32'h0);
+    check_counters(0, 0, 0, 0, 0, 0, 8);
+
+    // On one port the ahead receiver's first reference of frame 6 comes
+    // before the blocked receiver's last of frame 5. The held reference
+    // blocks the port. Every other device is complete, so frame 5 closes
+    // without the blocked receiver long before its timeout, and that
+    // receiver's last reference is dropped as old.
+    csr_write(REG_FRAME_TIMEOUT, 32'd20000);
+    device  = env.random_below(4);
+    blocked = 1 + env.random_below(3);
+    ahead   = (blocked + 1 + env.random_below(3)) % 4;
+    entry   = 4 * device + blocked;
+    env.note($sformatf("frame 6: receiver %0d of device %0d ahead of receiver %0d", ahead, device, blocked));
+    for (int f = 5; f < 10; f++) begin
+      count = (f == 7 || f == 9) ? 0 : 2;
+      env.plan_frame(f, number + f, seq, count, (f == 5) ? ~(16'b1 << entry) : '1, RX_REF_COUNT);
+      seq += count;
+    end
+    env.ref_sent[5][entry] = RX_REF_COUNT;
+    for (int p = 0; p < 4; p++) begin
+      if (p == device) begin
+        env.push_ref_rounds(p, 5, 0, RX_REF_COUNT - 1);
+        env.push_ref_rounds(p, 5, RX_REF_COUNT - 1, RX_REF_COUNT, ~(4'b1 << blocked));
+        env.push_ref(p, 6, ahead, 0);
+        env.push_ref(p, 5, blocked, RX_REF_COUNT - 1);
+        env.push_stream(p, env.frame_records[5], 1'b1);
+        env.push_ref_rounds(p, 6, 0, RX_REF_COUNT, ~(4'b1 << ahead));
+        for (int k = 1; k < RX_REF_COUNT; k++) begin
+          env.push_ref(p, 6, ahead, k);
+        end
+      end else begin
+        env.push_refs(p, 5);
+        env.push_stream(p, env.frame_records[5], 1'b1);
+        env.push_refs(p, 6);
+      end
+      env.push_stream(p, env.frame_records[6], 1'b1);
+    end
+    env.push_frame(7);
+    while (env.ref_taken[6][device] < 2) begin
+      cycles(1);
+      if (env.ref_first_cycle[6] >= 0 && env.cycle - env.ref_first_cycle[6] > 2 * TABLE_CYCLES) begin
+        env.fail("frame 5 still open 1200 cycles after a port holds frame 6 and the others are complete");
+        break;
+      end
+    end
+    settle(12);
+    check_status(STATUS_PARTIAL);
+    check_counters(0, 0, 0, 0, 1, 0, 12);
+    csr_write(REG_CNT_REF_DROP, 32'h0);
+    check_drift_registers(env.frame_table[6], env.frame_first[7]);
+
+    // Frame 8 after the blocked frame, frame 9 with references only
+    env.push_frame(8);
+    env.push_frame(9);
+    settle(14);
+    check_drift_registers(env.frame_table[8], env.frame_first[9]);
+    check_status(32'h0);
+    check_counters(0, 0, 0, 0, 0, 0, 14);
+
+    // Frame 10 complete on every port, frame 11 long after its close
+    for (int f = 10; f < 12; f++) begin
+      env.plan_frame(f, number + f, seq, 2, '1, RX_REF_COUNT);
+      seq += 2;
+    end
+    env.push_frame(10);
+    settle(16);
+    env.push_frame(11);
+
+    // The ingress buffer holds two samples, so a port's first reference has
+    // left it once the third sample of the frame is transferred
+    waited = '{default: -1};
+    while (waited[0] < 0 || waited[1] < 0 || waited[2] < 0 || waited[3] < 0) begin
+      cycles(1);
+      for (int p = 0; p < 4; p++) begin
+        if (waited[p] < 0 && env.ref_taken[11][p] >= 3) begin
+          waited[p] = env.cycle - env.ref_shown_cycle[11][p];
+        end
+      end
+      if (env.ref_shown_cycle[11][0] >= 0 && env.cycle - env.ref_shown_cycle[11][0] > TABLE_CYCLES) begin
+        env.fail("frame 11 references still held 600 cycles after they were presented");
+        break;
+      end
+    end
+    idle = env.ref_shown_cycle[11][0] - env.ref_last_cycle[10];
+    env.note($sformatf("frame 11 presented %0d cycles after frame 10's last reference, first reference taken after %0d %0d %0d %0d cycles",
+                       idle, waited[0], waited[1], waited[2], waited[3]));
+    for (int p = 0; p < 4; p++) begin
+      if (waited[p] > REF_WAIT_MAX) begin
+        env.fail($sformatf("port %0d held the first reference of frame 11 for %0d cycles, frame 10 complete %0d cycles before",
+                           p, waited[p], idle));
+      end
+    end
+    settle(18);
+    check_drift_registers(env.frame_table[10], env.frame_first[11]);
+    check_status(32'h0);
+    check_counters(0, 0, 0, 0, 0, 0, 18);
+    close_run();
+  endtask
+
+  // Stop and rst_n during an open frame, with the frame timeout off
+  task automatic run_rx_clear();
+    int start;
+    int seq;
+    int number;
+    int total;
+    start_receiver_run(RX_REF_COUNT, 0, start);
+    number = env.random_below(256);
+    seq    = start;
+
+    // Frames 0 and 1, then all but the last round of frame 2
+    for (int f = 0; f < 3; f++) begin
+      env.plan_frame(f, number + f, seq, (f < 2) ? 2 : 0, '1, RX_REF_COUNT);
+      seq += (f < 2) ? 2 : 0;
+    end
+    env.push_frame(0);
+    env.push_frame(1);
+    for (int p = 0; p < 4; p++) begin
+      env.push_ref_rounds(p, 2, 0, RX_REF_COUNT - 1);
+    end
+    settle(4);
+    cycles(TABLE_CYCLES);
+    check_status(32'h0);
+    check_drift_registers(env.frame_table[1], env.frame_first[2]);
+    stop_run();
+    env.expected_seq = -1;
+
+    // Restart, frame 3 under the number of the open frame 2
+    start = env.random_below(256);
+    seq   = start;
+    env.restart_frame = 3;
+    start_run(start);
+    check_drift_registers(env.zero_table, start);
+    for (int f = 3; f < 6; f++) begin
+      env.plan_frame(f, number + f - 1, seq, (f < 5) ? 2 : 0, '1, RX_REF_COUNT);
+      seq += (f < 5) ? 2 : 0;
+    end
+    for (int f = 3; f < 6; f++) begin
+      env.push_frame(f);
+    end
+    settle(8);
+    check_drift_registers(env.frame_table[4], env.frame_first[5]);
+    check_status(32'h0);
+    check_counters(0, 0, 0, 0, 0, 0, 8);
+
+    // All but the last round of frame 6 when rst_n is asserted
+    env.plan_frame(6, number + 5, seq, 0, '1, RX_REF_COUNT);
+    for (int p = 0; p < 4; p++) begin
+      env.push_ref_rounds(p, 6, 0, RX_REF_COUNT - 1);
+    end
+    wait_ports_empty(1000);
+    cycles(20);
+    assert_clk_reset();
+    cycles(10);
+    release_clk_reset();
+    cfg_cycles(6);
+    check_drift_registers(env.zero_table, 0);
+    csr_expect(REG_STATUS, STATUS_IDLE);
+    load_steps();
+    csr_write(REG_REF_COUNT, 32'(RX_REF_COUNT));
+    csr_write(REG_FRAME_TIMEOUT, 32'h0);
+
+    // Restart, frame 7 under the number of the open frame 6
+    start = env.random_below(256);
+    seq   = start;
+    env.restart_frame = 7;
+    total = env.vectors_out;
+    start_run(start);
+    check_drift_registers(env.zero_table, start);
+    for (int f = 7; f < 10; f++) begin
+      env.plan_frame(f, number + f - 2, seq, (f < 9) ? 2 : 0, '1, RX_REF_COUNT);
+      seq += (f < 9) ? 2 : 0;
+    end
+    for (int f = 7; f < 10; f++) begin
+      env.push_frame(f);
+    end
+    settle(total + 4);
+    check_drift_registers(env.frame_table[8], env.frame_first[9]);
+    check_status(32'h0);
+    check_counters(0, 0, 0, 0, 0, 0, 4);
+    close_run();
+  endtask
+
+  // Former runs rxdrift, rxkept and rxpartial, and the base's drift hold
+  // run. The lost-reference task is called from one place in a loop,
+  // because the simulator's compiler inlines every call and a second copy
+  // would lengthen the bench build.
+  task automatic run_rx_drift_parts();
+    run_rx_drift();
+    for (int part = 0; part < 2; part++) begin
+      start_part((part == 0) ? "rxkept" : "rxpartial");
+      run_rx_lost(part == 0);
+    end
+    start_part("drifthold");
+    run_drift_hold();
+    print_verdict();
+  endtask
+
+  // Former runs rxahead and rxclear
+  task automatic run_rx_ahead_parts();
+    run_rx_ahead();
+    start_part("rxclear");
+    run_rx_clear();
+    print_verdict();
   endtask
 
   // ==========================================================================
@@ -3385,10 +3947,15 @@
     csr_write(REG_HEAD, 32'h12, 1'b1);
     csr_write(REG_DRIFT0 + 8'd2, 32'h12, 1'b1);
     csr_write(REG_DRIFT_START, 32'h12, 1'b1);
+    csr_write(REG_DRIFT_RX0, 32'h12, 1'b1);
+    csr_write(REG_DRIFT_RX0 + 8'd9, 32'h12, 1'b1);
+    csr_write(REG_DRIFT_RX0 + 8'd15, 32'h12, 1'b1);
     csr_expect(REG_ID, ID_VALUE);
     csr_expect(REG_HEAD, 32'h0);
     csr_expect(REG_DRIFT0 + 8'd2, 32'h0);
-    unmapped = '{8'h0A, 8'h0C, 8'h0F, 8'h17, 8'h1D, 8'h1F, 8'h30, 8'h41, 8'h80, 8'hFF};
+    csr_expect(REG_DRIFT_RX0 + 8'd9, 32'h0);
+    csr_expect(REG_DRIFT_RX0 + 8'd15, 32'h0);
+    unmapped = '{8'h0A, 8'h0C, 8'h0F, 8'h17, 8'h1D, 8'h1F, 8'h40, 8'h41, 8'h80, 8'hFF};
     foreach (unmapped[n]) begin
       csr_read(unmapped[n], data, 1'b1);
       csr_write(unmapped[n], 32'h1, 1'b1);
@@ -3506,8 +4073,8 @@
   // ==========================================================================
 
   function automatic void clear_images();
-    for (int d = 0; d < 4; d++) begin
-      env.zero_table[d] = '0;
+    for (int e = 0; e < DRIFT_ENTRIES; e++) begin
+      env.zero_table[e] = '0;
     end
     for (int a = 0; a < 256; a++) begin
       env.cal_image[a] = '0;
@@ -3517,6 +4084,9 @@
     end
     for (int f = 0; f < MAX_FRAMES; f++) begin
       env.ref_first_cycle[f] = -1;
+      for (int p = 0; p < 4; p++) begin
+        env.ref_taken[f][p] = 0;
+      end
     end
     env.forget_pending();
   endfunction
@@ -3542,7 +4112,8 @@
       "window":       run_window();
       "backpressure": run_backpressure();
       "registers":    run_registers();
-      "drifthold":    run_drift_hold();
+      "rxdrift":      run_rx_drift_parts();
+      "rxahead":      run_rx_ahead_parts();
       default: begin
         $display("unknown test %s", env.test_name);
         $display("BENCH FAIL");
