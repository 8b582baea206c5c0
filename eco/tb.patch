diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -43,7 +43,8 @@
       "+test=kbounds +seed=6",
       "+test=overflow +seed=7",
       "+test=resets +seed=8",
-      "+test=marker_drop +seed=9"
+      "+test=marker_drop +seed=9",
+      "+test=dropped +seed=10"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/cwd_rx_tb.sv b/tb/cwd_rx_tb.sv
--- a/tb/cwd_rx_tb.sv
+++ b/tb/cwd_rx_tb.sv
@@ -1245,6 +1245,211 @@
     wait_responses();
   endtask
 
+  // DROPPED, the dropped-sample count (release 1.1)
+  // While the uplink stalls with a response on the output and two more
+  // behind it, a single cycle of out_ready passes one response and lets the
+  // decoder start exactly one more read. Responses go ahead of samples, so no
+  // sample leaves the full buffer, and the bench places each read's edge to
+  // the core cycle.
+
+  localparam logic [11:0] ADDR_DROPPED = 12'h108;
+
+  // The sweep moves its read one core cycle later at every drop. With the
+  // present output stage a read meets a drop at its edge when the pulse comes
+  // 10 cycles before the sample would have been taken by a ready uplink, so
+  // the window is centered there and leaves 8 cycles either side.
+  localparam int SWEEP_READS = 16;
+  localparam int SWEEP_LEAD = 10;
+
+  logic [15:0] dropped_values [$];
+  int          dropped_reads = 0;
+  longint      transfer_reference = 0;
+
+  task automatic watch_dropped();
+    forever begin
+      @(posedge core_clk);
+      if (out_valid && out_ready && out_tag && out_data[47:40] == 8'h01 && out_data[27:16] == ADDR_DROPPED)
+        dropped_values.push_back(out_data[15:0]);
+    end
+  endtask
+
+  task automatic read_dropped(logic [15:0] value, logic [15:0] mask = 16'hFFFF);
+    read_register(ADDR_DROPPED, value, mask);
+    dropped_reads++;
+  endtask
+
+  // Enabled cycle at which sample m would leave on an uplink that is always
+  // ready, measured on sample 2. The enable stays high through the case.
+  function automatic longint sample_time(int m);
+    return transfer_reference + longint'(FRAME) * (m - 2);
+  endfunction
+
+  // enabled_cycles is read on the falling edge, where it is settled, and
+  // out_ready_mode is changed on the rising edge, away from its driver.
+  task automatic wait_enabled(longint at);
+    if (enabled_cycles > at)
+      fail($sformatf("dropped: enabled cycle %0d has passed", at));
+    while (enabled_cycles < at)
+      @(negedge core_clk);
+    @(posedge core_clk);
+  endtask
+
+  task automatic pulse_ready(longint at);
+    wait_enabled(at);
+    out_ready_mode = READY_HIGH;
+    @(posedge core_clk);
+    out_ready_mode = READY_LOW;
+  endtask
+
+  task automatic test_dropped();
+    int first_value;
+    int sweep_value;
+    int seen_before;
+    int sweep_drop;
+    int last_drop;
+    int made;
+    int total;
+    int sweep_sum;
+    int crossing;
+    int exceptions;
+    string sweep_list;
+    start_run();
+    fork
+      watch_dropped();
+    join_none
+    read_dropped(16'h0000);
+    wait_responses();
+
+    // A stall long enough to drop samples 256 and 257, then a core reset. No
+    // sample of this stall is seen, so random bits stand in for the case's
+    // bitstreams, which cost more to generate.
+    out_ready_mode = READY_LOW;
+    hold_enable_high = 1'b1;
+    wait_core(FRAME * 258 + 1024);
+    hold_enable_high = 1'b0;
+    pulse_core_reset(4);
+    out_ready_mode = READY_HIGH;
+
+    // The read is offered only once cmd_ready has fallen, so it cannot be
+    // taken while the core is in reset, and it is decoded in the first cycle
+    // that the command path allows after the reset.
+    for (int tick = 0; tick < 8 && cmd_ready; tick++)
+      @(posedge fabric_clk);
+    read_dropped(16'h0000);
+    check_command_path_back();
+    wait_responses();
+
+    // New acquisition, nothing dropped yet. The first read of DROPPED comes
+    // right behind a coefficient read, with the engine running.
+    first_value = dropped_values.size();
+    seen_before = int'(samples_seen);
+    start_case("overflow");
+    read_register(12'h000, 16'h0000, 16'h0000);
+    read_dropped(16'h0000);
+    wait_samples(3);
+    transfer_reference = sample_enabled_at[2];
+    out_ready_mode = READY_LOW;
+
+    // responses that hold the output from here on
+    repeat (3)
+      read_dropped(16'h0000);
+
+    // Samples 3 to 258 fill the buffer. A later write of the case waits
+    // behind the reads, so a pulse lets it through in its own frame.
+    for (int w = 0; w < case_writes; w++)
+      if (write_frame[w] > 0) begin
+        wait_bits(longint'(FRAME) * (write_frame[w] - 1) + 1280);
+        read_dropped(16'h0000);
+        pulse_ready(enabled_cycles);
+      end
+
+    // Samples 259 to last_drop are dropped. The first read takes 15 of them,
+    // so every bit of the count below bit 4 is seen set.
+    sweep_drop = 275;
+    last_drop = sweep_drop + SWEEP_READS + 4;
+    drop_first = 259;
+    drop_count = last_drop - 258;
+    read_dropped(16'd15);
+    sweep_value = dropped_reads;
+
+    // sweep reads, judged together at the end
+    for (int j = 0; j <= SWEEP_READS; j++)
+      read_dropped(16'h0000, 16'h0000);
+    write_register(ADDR_DROPPED, 16'h0000);
+    read_dropped(16'd2);
+    read_dropped(16'h0000);
+
+    // only drops after the reset count
+    pulse_ready(sample_time(sweep_drop - 2) + 1024);
+
+    // the sweep, then a read in mid-frame after the next drop
+    for (int j = 0; j < SWEEP_READS; j++)
+      pulse_ready(sample_time(sweep_drop + j) - SWEEP_LEAD - SWEEP_READS / 2 + j);
+    pulse_ready(sample_time(sweep_drop + SWEEP_READS) + 1024);
+
+    // a write is ignored, and a read clears
+    pulse_ready(sample_time(last_drop - 2) + 1024);
+    pulse_ready(sample_time(last_drop - 2) + 1032);
+
+    // the uplink catches up, and a last read takes the drops since
+    wait_enabled(sample_time(last_drop) + 1024);
+    out_ready_mode = READY_HIGH;
+    wait_enabled(sample_time(last_drop + 2) + 1024);
+    stop_case();
+    made = last_drop + 3;
+    wait_samples(made);
+
+    // The last read's response waits for the output through a fabric reset
+    // and must still leave, with its count.
+    out_ready_mode = READY_LOW;
+    read_dropped(16'd2);
+    wait_decoded();
+    @(negedge fabric_clk);
+    fabric_rst_n = 1'b0;
+    repeat (4) @(negedge fabric_clk);
+    fabric_rst_n = 1'b1;
+    check_command_path_back();
+    out_ready_mode = READY_HIGH;
+    wait_responses();
+    wait_core(100);
+
+    if (dropped_values.size() != dropped_reads) begin
+      fail($sformatf("dropped: %0d reads of DROPPED, %0d responses", dropped_reads, dropped_values.size()));
+      return;
+    end
+
+    // Every sweep read takes one drop, except the one after the read that met
+    // a drop at its edge, which takes two. The first and the last must not,
+    // or the window missed the edge.
+    sweep_sum = 0;
+    crossing = -1;
+    exceptions = 0;
+    sweep_list = "";
+    for (int j = 0; j <= SWEEP_READS; j++) begin
+      sweep_sum += int'(dropped_values[sweep_value + j]);
+      sweep_list = {sweep_list, $sformatf(" %0d", dropped_values[sweep_value + j])};
+      if (dropped_values[sweep_value + j] != 16'd1) begin
+        exceptions++;
+        crossing = j;
+      end
+    end
+    $display("dropped: sweep reads%s", sweep_list);
+    if (sweep_sum != SWEEP_READS + 2)
+      fail($sformatf("dropped: sweep reads add up to %0d, %0d samples were dropped", sweep_sum, SWEEP_READS + 2));
+    if (exceptions != 1 || crossing < 1 || crossing >= SWEEP_READS)
+      fail("dropped: the sweep did not move the read across a drop edge exactly once");
+
+    // every value read in the acquisition against the samples missing from the stream
+    total = 0;
+    for (int i = first_value; i < dropped_values.size(); i++)
+      total += int'(dropped_values[i]);
+    $display("dropped: %0d samples made, %0d seen, DROPPED reads add up to %0d, %0d core cycles", made,
+             int'(samples_seen) - seen_before, total, core_cycles);
+    if (total != made - (int'(samples_seen) - seen_before))
+      fail($sformatf("dropped: DROPPED reads add up to %0d, %0d samples are missing from the stream", total,
+                     made - (int'(samples_seen) - seen_before)));
+  endtask
+
   // A write whose words straddle a reset, and the register read back after.
   // Words offered during a core reset may be taken in the three fabric cycles
   // before cmd_ready falls and are then discarded, so the first read after a
@@ -1387,6 +1592,7 @@
     case (test_name)
       "overflow", "marker_drop": limit = 800_000.0 * period_ns;
       "tones": limit = 200_000.0 * period_ns;
+      "dropped": limit = 1_300_000.0 * period_ns;
       default: limit = 150_000.0 * period_ns;
     endcase
     #(limit);
@@ -1431,6 +1637,7 @@
       "overflow": test_overflow();
       "marker_drop": test_marker_drop();
       "resets": test_resets();
+      "dropped": test_dropped();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
