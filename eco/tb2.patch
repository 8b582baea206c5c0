diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -44,7 +44,8 @@
       "+test=overflow +seed=7",
       "+test=resets +seed=8",
       "+test=marker_drop +seed=9",
-      "+test=dropped +seed=10"
+      "+test=dropped +seed=10",
+      "+test=revision +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/cwd_rx_tb.sv b/tb/cwd_rx_tb.sv
--- a/tb/cwd_rx_tb.sv
+++ b/tb/cwd_rx_tb.sv
@@ -17,7 +17,9 @@
   localparam logic [11:0] ADDR_STATUS = 12'h105;
   localparam logic [11:0] ADDR_LEVEL = 12'h106;
   localparam logic [11:0] ADDR_DC_K = 12'h107;
+  localparam logic [11:0] ADDR_REVISION = 12'h109;
   localparam logic [11:0] ADDR_STEER = 12'h200;
+  localparam logic [15:0] REVISION = 16'h0102;
 
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
@@ -27,8 +29,8 @@
 
   logic                core_clk = 1'b0;
   logic                fabric_clk = 1'b0;
-  logic                core_rst_n = 1'b0;
-  logic                fabric_rst_n = 1'b0;
+  logic                core_rst_n = 1'b1;
+  logic                fabric_rst_n = 1'b1;
   logic [ELEMENTS-1:0] afe_bit = '0;
   logic                afe_enable = 1'b0;
   wire  [47:0]         out_data;
@@ -39,7 +41,7 @@
   logic                cmd_valid = 1'b0;
   wire                 cmd_ready;
   logic                scan_en = 1'b0;
-  logic                scan_mode = 1'b0;
+  logic                scan_mode = 1'b1;
   logic [7:0]          scan_in = '0;
   wire  [7:0]          scan_out;
 
@@ -213,6 +215,12 @@
   logic [47:0] held_data = '0;
   logic        held_tag = 1'b0;
 
+  // Tagged words taken at any edge, also at those around a core reset that
+  // the scoreboard does not watch
+  bit          log_words = 1'b0;
+  logic [47:0] logged_words [$];
+  longint      logged_cycles [$];
+
   typedef struct {
     logic [11:0] address;
     logic [15:0] value;
@@ -307,6 +315,10 @@
     core_cycles++;
     if (afe_enable)
       enabled_cycles++;
+    if (log_words && out_valid && out_ready && out_tag) begin
+      logged_words.push_back(out_data);
+      logged_cycles.push_back(core_cycles);
+    end
 
     // reset windows
     if (!core_rst_n) begin
@@ -361,6 +373,7 @@
 
   logic [15:0] command_queue [$];
   longint      words_taken = 0;
+  longint      take_core_cycle = 0;
   bit          word_taken = 1'b0;
   int          fabric_low_edges = 0;
   int          fabric_edges_in_core_reset = 0;
@@ -388,7 +401,10 @@
     if (fabric_edges_in_core_reset >= 4 && cmd_ready)
       fail("cmd_ready is 1 while the core domain is in reset");
 
+    // Fabric and core edges never meet at the bench's periods, so
+    // core_cycles is settled here.
     if (cmd_valid && cmd_ready) begin
+      take_core_cycle = core_cycles;
       words_taken++;
       word_taken = 1'b1;
     end
@@ -619,7 +635,21 @@
 
   // Resets
 
-  // Both resets start low at time zero with the design in any state.
+  // Both resets fall at 1 ns with the design in any state. A reset net that is
+  // low from time zero gives the asynchronous clears no edge, so the simulator
+  // keeps the random start in the flops until their first clock edge, where the
+  // silicon clears them on the level. The synchronizer outputs can start low
+  // too, so scan_mode starts high and ties the reset nets to the ports until
+  // both synchronizers hold reset, which takes two core edges.
+  initial begin
+    #1;
+    core_rst_n = 1'b0;
+    fabric_rst_n = 1'b0;
+    repeat (2) @(posedge core_clk);
+    @(negedge core_clk);
+    scan_mode = 1'b0;
+  end
+
   task automatic start_resets(int core_length, int fabric_length);
     fork
       begin
@@ -971,19 +1001,38 @@
       fail($sformatf("tone_stop level %.0f is less than 35 dB below %.0f", stop_level, pass_level));
   endtask
 
-  // One boundary with the enable low after bit 2046 of frame 0. An INC_HI
-  // write of frame 0 gives sample 1 its marker, and a CTRL write is sent in the
-  // pause, which ends delay core cycles after its last word is taken. The input
-  // is all ones from a core reset, so whichever boundary takes the new set, the
-  // samples before its marker must equal those of a run that keeps set 0.
+  // One boundary with the enable low after bit 2046 of frame 0. With armed
+  // set, an INC_HI write of frame 0 gives sample 1 its marker and arms the
+  // boundary. A CTRL write is sent in the pause, which ends delay core cycles
+  // after its last word is taken. The input is all ones from a core reset, so
+  // the samples before the marker of the new set must equal those of a run
+  // that keeps set 0, and the samples from that marker on must not.
   longint reference_i [3];
   longint reference_q [3];
 
-  task automatic paused_boundary(int delay, logic [2:0] set, output bit split);
+  // A write is decoded at the fifth core edge after the fabric edge that takes
+  // its last word, and an armed boundary applies the writes decoded at least
+  // two core edges before the edge that takes the last bit of the frame.
+  localparam int DECODE_EDGES = 5;
+  localparam int APPLY_LEAD = 2;
+
+  function automatic string boundary_name(bit following);
+    if (following)
+      return "following";
+    return "paused";
+  endfunction
+
+  task automatic paused_boundary(int delay, logic [2:0] set, bit armed, output bit split);
     int last;
+    longint decode_cycle;
+    longint last_bit_cycle;
+    bit expect_split;
     pulse_core_reset(4);
     check_command_path_back();
-    case_name = $sformatf("paused boundary, delay %0d, set %0d", delay, set);
+    if (armed)
+      case_name = $sformatf("paused boundary, armed, delay %0d, set %0d", delay, set);
+    else
+      case_name = $sformatf("paused boundary, not armed, delay %0d, set %0d", delay, set);
     clear_expectations();
     sample_total = 0;
     next_index = 0;
@@ -997,7 +1046,8 @@
     stimulus_running = 1'b1;
 
     wait_bits(1024);
-    write_register(ADDR_INC_HI, 16'h0000);
+    if (armed)
+      write_register(ADDR_INC_HI, 16'h0000);
     wait_bits(2047);
     hold_enable_low = 1'b1;
 
@@ -1008,8 +1058,18 @@
       @(posedge core_clk);
     write_register(ADDR_CTRL, 16'(set));
     wait_commands_taken();
+    decode_cycle = take_core_cycle + DECODE_EDGES;
     wait_core(delay);
+    if (bits_offered != 2047)
+      fail($sformatf("%s: the pause began after %0d bits, not 2047", case_name, bits_offered));
     hold_enable_low = 1'b0;
+
+    // bit 2047 is driven on the next falling edge and taken on the rising one
+    @(negedge core_clk);
+    @(negedge core_clk);
+    last_bit_cycle = core_cycles;
+    expect_split = !armed || decode_cycle + APPLY_LEAD > last_bit_cycle;
+
     wait_samples(3);
     stop_case();
     markers_recorded = 1'b0;
@@ -1021,9 +1081,14 @@
       end
     if (marker_seen[0])
       fail($sformatf("%s: marker before sample 0 with no write before the first bit", case_name));
-    if (!marker_seen[1])
+    if (armed && !marker_seen[1])
       fail($sformatf("%s: no marker before sample 1 for the INC_HI write of frame 0", case_name));
+    if (!armed && marker_seen[1])
+      fail($sformatf("%s: marker before sample 1, but no write was pending at bit 2046", case_name));
     split = marker_seen[2];
+    if (set != 3'd0 && split != expect_split)
+      fail($sformatf("%s: write decoded %0d core edges ahead of bit 2047, expected at the %s boundary, seen at the %s",
+                     case_name, last_bit_cycle - decode_cycle, boundary_name(expect_split), boundary_name(split)));
     last = split ? 2 : 1;
     for (int m = 0; m < 3; m++)
       if (sample_q[m] != 0)
@@ -1032,25 +1097,30 @@
       if (sample_i[m] != reference_i[m])
         fail($sformatf("%s: sample %0d has I %0d before the marker of the new set, %0d with set 0", case_name,
                        m, sample_i[m], reference_i[m]));
-    if (set != 3'd0 && sample_i[2] == reference_i[2])
-      fail($sformatf("%s: sample 2 has I %0d with set 0 and with set %0d", case_name, sample_i[2], set));
-    $display("%s: marker before sample %0d, I %0d %0d %0d", case_name, last, sample_i[0], sample_i[1],
-             sample_i[2]);
+    if (set != 3'd0)
+      for (int m = last; m < 3; m++)
+        if (sample_i[m] == reference_i[m])
+          fail($sformatf("%s: sample %0d has I %0d with set 0 and with set %0d", case_name, m, sample_i[m], set));
+    $display("%s: write decoded %0d core edges ahead of bit 2047, marker before sample %0d, I %0d %0d %0d",
+             case_name, last_bit_cycle - decode_cycle, last, sample_i[0], sample_i[1], sample_i[2]);
   endtask
 
   // The delays take the end of the pause across the cycles in which the
-  // write is decoded, so one of them ends it on the edge that stages the write.
+  // write is decoded, so one of them ends it on the edge that stages the
+  // write, and both outcomes must be seen. A boundary that no write armed at
+  // bit 2046 keeps the new set for the following one, however long the pause.
   task automatic paused_boundaries();
     bit split;
     int splits;
     splits = 0;
-    paused_boundary(0, 3'd0, split);
+    paused_boundary(0, 3'd0, 1'b1, split);
     for (int delay = 0; delay < 7; delay++) begin
-      paused_boundary(delay, 3'd7, split);
+      paused_boundary(delay, 3'd7, 1'b1, split);
       splits += split;
     end
-    if (splits == 0)
-      fail("paused boundary: the CTRL write never waited for the next boundary");
+    if (splits == 0 || splits == 7)
+      fail($sformatf("paused boundary: the CTRL write waited for the next boundary in %0d of 7 pauses", splits));
+    paused_boundary(40, 3'd7, 1'b0, split);
   endtask
 
   task automatic test_config();
@@ -1261,6 +1331,11 @@
   localparam int SWEEP_READS = 16;
   localparam int SWEEP_LEAD = 10;
 
+  // Drops in the longest single read. A count with bit k stuck at 0 reads
+  // LONG_DROPS mod 2^k, so 128 drops catch bits 4 to 7. Bit 8 would need 128
+  // drops more, about 3 s, which the bench's time budget does not leave.
+  localparam int LONG_DROPS = 128;
+
   logic [15:0] dropped_values [$];
   int          dropped_reads = 0;
   longint      transfer_reference = 0;
@@ -1301,6 +1376,34 @@
     out_ready_mode = READY_LOW;
   endtask
 
+  // A stall of the uplink through the given number of drops after the buffer
+  // has filled. No sample of it is seen, so random bits stand in for the
+  // case's bitstreams, which cost more to generate. Three reads hold the
+  // output from the start, so the next read waits undecoded in the command
+  // FIFO until the enable is low and a single cycle of out_ready passes the
+  // first. That read returns the count, unless revision_first puts a read of
+  // REVISION ahead of it, which must leave the count alone. The last read
+  // finds the count cleared.
+  task automatic stall_and_count(int drops, logic [15:0] value, bit revision_first = 1'b0);
+    out_ready_mode = READY_LOW;
+    repeat (3)
+      read_dropped(16'h0000);
+    if (revision_first)
+      read_register(ADDR_REVISION, REVISION);
+    read_dropped(value);
+    read_dropped(16'h0000);
+    wait_decoded();
+    hold_enable_high = 1'b1;
+    wait_core(FRAME * (256 + drops) + 1024);
+    hold_enable_high = 1'b0;
+    wait_core(64);
+    repeat (5 + int'(revision_first)) begin
+      pulse_ready(enabled_cycles);
+      wait_core(16);
+    end
+    wait_responses();
+  endtask
+
   task automatic test_dropped();
     int first_value;
     int sweep_value;
@@ -1320,12 +1423,11 @@
     read_dropped(16'h0000);
     wait_responses();
 
-    // A stall long enough to drop samples 256 and 257, then a core reset. No
-    // sample of this stall is seen, so random bits stand in for the case's
-    // bitstreams, which cost more to generate.
-    out_ready_mode = READY_LOW;
+    // LONG_DROPS in one read, taken with the enable low right after a read
+    // of REVISION, then two drops more and a core reset
+    stall_and_count(LONG_DROPS, 16'(LONG_DROPS), 1'b1);
     hold_enable_high = 1'b1;
-    wait_core(FRAME * 258 + 1024);
+    wait_core(FRAME * 2);
     hold_enable_high = 1'b0;
     pulse_core_reset(4);
     out_ready_mode = READY_HIGH;
@@ -1450,6 +1552,281 @@
                      made - (int'(samples_seen) - seen_before)));
   endtask
 
+  // DROPPED at 0xFFFF and one drop more. The run takes 134.7 million core
+  // cycles, so it stays out of the design's run list.
+  task automatic test_saturation();
+    start_run();
+    stall_and_count(32'h1_0000, 16'hFFFF);
+    $display("saturation: %0d drops in one read, %0d core cycles", 32'h1_0000, core_cycles);
+  endtask
+
+  // REVISION, the release number (release 1.2)
+
+  logic [47:0] expected_words [$];
+
+  function automatic logic [47:0] response_word(logic [11:0] address, logic [15:0] data);
+    return {8'h01, 12'h000, address, data};
+  endfunction
+
+  // a read whose whole response word is checked as well, in order
+  task automatic read_word(logic [11:0] address, logic [15:0] value);
+    read_register(address, value);
+    expected_words.push_back(response_word(address, value));
+  endtask
+
+  // The tagged words logged from entry first on must be exactly the expected
+  // ones, with nothing after them.
+  task automatic check_words(string step, int first);
+    int count;
+    wait_responses();
+    wait_core(32);
+    count = logged_words.size() - first;
+    if (count != expected_words.size())
+      fail($sformatf("revision, %s: %0d tagged words, expected %0d", step, count, expected_words.size()));
+    for (int i = 0; i < count && i < expected_words.size(); i++)
+      if (logged_words[first + i] !== expected_words[i])
+        fail($sformatf("revision, %s: word %0d is %h, expected %h", step, i, logged_words[first + i],
+                       expected_words[i]));
+    expected_words.delete();
+  endtask
+
+  // every register but REVISION, from the shadows
+  task automatic read_register_map();
+    read_shadow(ADDR_CTRL);
+    read_shadow(ADDR_INC_LO);
+    read_shadow(ADDR_INC_HI);
+    read_shadow(ADDR_DC_CFG);
+    read_register(ADDR_DC_CLEAR, 16'h0000);
+    read_register(ADDR_STATUS, 16'h0000);
+    read_register(ADDR_LEVEL, 16'h0000);
+    read_register(ADDR_DC_K, 16'h0004);
+    read_register(ADDR_DROPPED, 16'h0000);
+    for (int e = 0; e < ELEMENTS; e++)
+      read_shadow(ADDR_STEER + 12'(e));
+    for (int a = 0; a < 256; a++)
+      read_register(12'(a), coefficients[a]);
+  endtask
+
+  // a neighbour of 0x109, then REVISION
+  task automatic read_neighbour(logic [11:0] address);
+    read_word(address, shadow[address] & read_mask(address));
+    read_word(ADDR_REVISION, REVISION);
+  endtask
+
+  // Pairs of a coefficient read and a read of REVISION, enough to back the
+  // command FIFO up, so that the decoder starts each read as soon as the one
+  // before it is done. A coefficient read that waits for the bank lengthens
+  // the gap between its response and the one of the pair before.
+  localparam int STREAM_PAIRS = 48;
+
+  int stream_gaps [STREAM_PAIRS];
+  int busy_gaps [STREAM_PAIRS];
+
+  task automatic coefficient_stream(string step);
+    int first;
+    logic [7:0] address;
+    first = logged_words.size();
+    for (int j = 0; j < STREAM_PAIRS; j++) begin
+      address = 8'h3C + 8'(j * 55);
+      read_word(12'(address), coefficients[address]);
+      read_word(ADDR_REVISION, REVISION);
+    end
+    check_words(step, first);
+    stream_gaps[0] = 0;
+    for (int j = 1; j < STREAM_PAIRS; j++)
+      if (logged_words.size() >= first + 2 * STREAM_PAIRS)
+        stream_gaps[j] = int'(logged_cycles[first + 2 * j] - logged_cycles[first + 2 * j - 2]);
+  endtask
+
+  task automatic test_revision();
+    int first;
+    int count;
+    int answered;
+    int idle_gap;
+    int waits;
+    int longest;
+    longint taken;
+    longint reset_edge;
+    longint bits_start;
+    start_run();
+    log_words = 1'b1;
+
+    // The enable stays low from here to the acquisition at the end.
+    first = logged_words.size();
+    read_word(ADDR_REVISION, REVISION);
+    check_words("first read", first);
+
+    // Writes to REVISION change nothing. The other registers hold values
+    // other than their reset values, so that a write landing in one shows.
+    write_register(ADDR_CTRL, 16'h0005);
+    write_register(ADDR_INC_LO, 16'hBEEF);
+    write_register(ADDR_INC_HI, 16'h1357);
+    write_register(ADDR_DC_CFG, 16'h0B04);
+    for (int e = 0; e < ELEMENTS; e++)
+      write_register(ADDR_STEER + 12'(e), 16'(8'hC3 ^ 8'(e)));
+    write_register(ADDR_REVISION, 16'hFFFF);
+    read_register(ADDR_REVISION, REVISION);
+    write_register(ADDR_REVISION, 16'h0000);
+    read_register(ADDR_REVISION, REVISION);
+    write_register(ADDR_REVISION, 16'h0201);
+    read_register(ADDR_REVISION, REVISION);
+    read_register_map();
+    wait_responses();
+
+    // neighbours of 0x109 in each address field
+    first = logged_words.size();
+    for (int a = 12'h108; a <= 12'h10F; a++)
+      if (a != ADDR_REVISION)
+        read_neighbour(12'(a));
+    read_neighbour(12'h119);
+    read_neighbour(12'h189);
+    read_neighbour(12'h009);
+    read_neighbour(ADDR_STEER + 12'd9);
+    read_neighbour(12'h309);
+    read_neighbour(12'h909);
+    check_words("neighbour addresses", first);
+
+    // Words with 0x109 in their low bits that are no read header: payload
+    // words where a header is expected, a write packet to 0x109, a write
+    // header to 0x109 left incomplete, and the payload words of an INC_LO
+    // write. Only the reads after them may be answered.
+    first = logged_words.size();
+    command_queue.push_back(16'h4109);
+    command_queue.push_back(16'h0109);
+    command_queue.push_back(16'h7109);
+    command_queue.push_back(16'h8109);
+    command_queue.push_back(16'h4109);
+    command_queue.push_back(16'h0109);
+    command_queue.push_back(16'hB109);
+    command_queue.push_back(16'h8101);
+    command_queue.push_back(16'h4109);
+    command_queue.push_back(16'h3109);
+    shadow[ADDR_INC_LO] = 16'h0909;
+    read_word(ADDR_INC_LO, 16'h0909);
+    read_word(ADDR_REVISION, REVISION);
+    check_words("payload words like 0x109", first);
+    read_register_map();
+    wait_responses();
+
+    // A STATUS response waits on the output with out_ready low, and REVISION
+    // waits behind it.
+    first = logged_words.size();
+    out_ready_mode = READY_LOW;
+    read_word(ADDR_STATUS, 16'h0000);
+    read_word(ADDR_REVISION, REVISION);
+    wait_decoded();
+    if (!out_valid || out_data !== response_word(ADDR_STATUS, 16'h0000))
+      fail($sformatf("revision: the STATUS response is not waiting on the output, out_valid %b, out_data %h",
+                     out_valid, out_data));
+    out_ready_mode = READY_HIGH;
+    check_words("behind a waiting STATUS response", first);
+
+    // The first read after a core reset. It is offered once cmd_ready has
+    // fallen, so it cannot be taken while the core is in reset.
+    first = logged_words.size();
+    pulse_core_reset(4);
+    for (int tick = 0; tick < 8 && cmd_ready; tick++)
+      @(posedge fabric_clk);
+    read_word(ADDR_REVISION, REVISION);
+    check_command_path_back();
+    check_words("first read after a core reset", first);
+
+    // the same after a fabric reset, offered while it is asserted
+    first = logged_words.size();
+    fork
+      pulse_fabric_reset(4);
+      begin
+        wait (!fabric_rst_n);
+        read_word(ADDR_REVISION, REVISION);
+      end
+    join
+    check_command_path_back();
+    check_words("first read after a fabric reset", first);
+
+    // A core reset that takes effect from one edge before to five edges
+    // after the edge at which a read of REVISION starts. A reset at or before
+    // that edge discards the read, so no response may leave. After it, the
+    // response may leave ahead of the reset or be lost, and must be exact if
+    // it leaves. The port falls on the falling edge after reset_edge - 3.
+    answered = 0;
+    for (int offset = -1; offset <= 5; offset++) begin
+      first = logged_words.size();
+      taken = words_taken;
+      read_register(ADDR_REVISION, REVISION);
+      wait (words_taken != taken);
+      reset_edge = take_core_cycle + DECODE_EDGES + offset;
+      @(negedge core_clk);
+      while (core_cycles < reset_edge - 3)
+        @(negedge core_clk);
+      pulse_core_reset(4);
+      check_command_path_back();
+      count = logged_words.size() - first;
+      if (count > 0 && offset <= 0)
+        fail($sformatf("revision: a core reset %0d edges after the read's start edge, and the read was answered",
+                       offset));
+      if (count > 1 || (count == 1 && logged_words[first] !== response_word(ADDR_REVISION, REVISION)))
+        fail($sformatf("revision: a core reset %0d edges after the read's start edge, %0d words, the first %h",
+                       offset, count, logged_words[first]));
+      if (count > 0)
+        $display("revision: core reset %0d edges after the read's start edge, read answered", offset);
+      else
+        $display("revision: core reset %0d edges after the read's start edge, no response", offset);
+      answered += count;
+      read_register(ADDR_DC_CFG, 16'h0C04);
+      wait_responses();
+    end
+    if (answered == 0)
+      fail("revision: no read was answered ahead of the core reset, so the sweep missed the start edge");
+
+    // Acquisition on random bits with no configuration written since the
+    // reset. A write of 0xFFFF to REVISION in frame 0 must give no marker.
+    case_name = "revision";
+    clear_expectations();
+    sample_total = 0;
+    next_index = 0;
+    drop_first = -1;
+    drop_count = 0;
+    marker_pending = 1'b0;
+    acquisition_started = 1'b1;
+    bits_start = enabled_cycles;
+    hold_enable_high = 1'b1;
+    wait_core(512);
+    write_register(ADDR_REVISION, 16'hFFFF);
+
+    // The engine reads the bank in bursts, the longest at a frame boundary,
+    // so the stream runs across the boundary of frame 1.
+    while (enabled_cycles < bits_start + FRAME - 128)
+      @(negedge core_clk);
+    coefficient_stream("behind coefficient reads with the engine running");
+    busy_gaps = stream_gaps;
+    wait_samples(3);
+    hold_enable_high = 1'b0;
+    wait_core(64);
+
+    // The same stream with the enable low gives the gap of a read that does
+    // not wait.
+    coefficient_stream("behind coefficient reads with the enable low");
+    idle_gap = 0;
+    for (int j = 1; j < STREAM_PAIRS; j++)
+      if (stream_gaps[j] > idle_gap)
+        idle_gap = stream_gaps[j];
+    waits = 0;
+    longest = 0;
+    for (int j = 1; j < STREAM_PAIRS; j++)
+      if (busy_gaps[j] > idle_gap) begin
+        waits++;
+        if (busy_gaps[j] - idle_gap > longest)
+          longest = busy_gaps[j] - idle_gap;
+      end
+    $display("revision: %0d of %0d coefficient reads waited for the engine, up to %0d cycles", waits,
+             STREAM_PAIRS - 1, longest);
+    if (waits == 0)
+      fail("revision: no coefficient read waited for the engine, so no read of REVISION queued behind one");
+    read_register_map();
+    wait_responses();
+    $display("revision: %0d core cycles", core_cycles);
+  endtask
+
   // A write whose words straddle a reset, and the register read back after.
   // Words offered during a core reset may be taken in the three fabric cycles
   // before cmd_ready falls and are then discarded, so the first read after a
@@ -1592,7 +1969,8 @@
     case (test_name)
       "overflow", "marker_drop": limit = 800_000.0 * period_ns;
       "tones": limit = 200_000.0 * period_ns;
-      "dropped": limit = 1_300_000.0 * period_ns;
+      "dropped": limit = 1_600_000.0 * period_ns;
+      "saturation": limit = (real'(FRAME) * (256.0 + 65536.0) + 200_000.0) * period_ns;
       default: limit = 150_000.0 * period_ns;
     endcase
     #(limit);
@@ -1638,6 +2016,8 @@
       "marker_drop": test_marker_drop();
       "resets": test_resets();
       "dropped": test_dropped();
+      "revision": test_revision();
+      "saturation": test_saturation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
