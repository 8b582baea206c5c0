// Top-level testbench of cwd_rx for cases that the main testbench never makes
`timescale 1ns/1ps

module cwd_rx_extra_tb;

  localparam int ELEMENTS = 32;
  localparam int FRAME = 2048;

  localparam logic [11:0] ADDR_CTRL = 12'h100;
  localparam logic [11:0] ADDR_INC_HI = 12'h102;
  localparam logic [11:0] ADDR_DC_CFG = 12'h103;
  localparam logic [11:0] ADDR_DC_CLEAR = 12'h104;
  localparam logic [11:0] ADDR_LEVEL = 12'h106;
  localparam logic [11:0] ADDR_STEER = 12'h200;
  localparam logic [15:0] DC_CFG_RESET = 16'h0C04;

  // Ports

  logic                core_clk = 1'b0;
  logic                fabric_clk = 1'b0;
  logic                core_rst_n = 1'b0;
  logic                fabric_rst_n = 1'b0;
  logic [ELEMENTS-1:0] afe_bit = '0;
  logic                afe_enable = 1'b0;
  wire  [47:0]         out_data;
  wire                 out_tag;
  wire                 out_valid;
  logic                out_ready = 1'b0;
  logic [15:0]         cmd_data = '0;
  logic                cmd_valid = 1'b0;
  wire                 cmd_ready;
  logic                scan_en = 1'b0;
  logic                scan_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  wire  [7:0]          scan_out;

  cwd_rx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .afe_bit      (afe_bit),
    .afe_enable   (afe_enable),
    .out_data     (out_data),
    .out_tag      (out_tag),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .cmd_data     (cmd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings and error count

  string       test_name = "marker_response";
  int unsigned seed = 1;
  real         period_ns = 6.25;
  real         fabric_period_ns = 20.0;
  int          error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  logic [31:0] bit_random = 32'h1;
  logic [31:0] fabric_random = 32'h2;

  // Bitstream
  // Random, or with case_running the generator of the model's cases, which
  // gives bit n on the falling edge before the rising edge that accepts it.

  bit     acquire = 1'b0;
  longint bits_accepted = 0;

  bit          case_running = 1'b0;
  logic [31:0] case_params [0:1023];
  logic [15:0] cosine_table [0:255];
  longint      case_bit = 0;
  longint      modulator [ELEMENTS];
  int unsigned tone1_phase [ELEMENTS];
  int unsigned tone2_phase [ELEMENTS];

  function automatic longint cosine(int unsigned phase);
    return longint'($signed(cosine_table[phase[31:24]]));
  endfunction

  function automatic logic [ELEMENTS-1:0] case_bits();
    logic [ELEMENTS-1:0] bits;
    longint x;
    longint v;
    for (int e = 0; e < ELEMENTS; e++) begin
      x = longint'(case_params[3]) * cosine(tone1_phase[e]) + longint'(case_params[5]) * cosine(tone2_phase[e]);
      x = (x >>> 15) + longint'($signed(case_params[6]));
      v = modulator[e] + x;
      bits[e] = v >= 0;
      modulator[e] = bits[e] ? v - 32768 : v + 32768;
      if (case_params[1][0] || case_bit < longint'(case_params[7]))
        bits[e] = 1'b1;
      tone1_phase[e] += case_params[2];
      tone2_phase[e] += case_params[4];
    end
    case_bit++;
    return bits;
  endfunction

  always @(negedge core_clk) begin
    afe_enable <= acquire;
    if (acquire && case_running)
      afe_bit <= case_bits();
    else
      afe_bit <= xorshift(bit_random);
  end

  // Output monitor
  // A word counts as transferred up to the edge at which the core reset takes
  // effect, the second edge that sees core_rst_n low.

  typedef struct packed {
    logic        tag;
    logic [47:0] data;
  } word_t;

  longint core_edges = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     core_in_reset = 1'b1;
  bit     word_held = 1'b0;
  word_t  held_word;
  word_t  words [$];
  longint word_edges [$];

  always @(posedge core_clk) begin
    core_edges++;
    if (afe_enable)
      bits_accepted++;

    if (!core_in_reset) begin
      if (word_held && (!out_valid || {out_tag, out_data} !== held_word))
        fail($sformatf("output word %h changed before it was taken", held_word));
      word_held = 1'b0;
      if (out_valid && out_ready) begin
        words.push_back({out_tag, out_data});
        word_edges.push_back(core_edges);
      end else if (out_valid) begin
        word_held = 1'b1;
        held_word = {out_tag, out_data};
      end
    end else begin
      word_held = 1'b0;
    end

    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end
    if (core_low_edges == 2)
      core_in_reset = 1'b1;
    if (core_high_edges == 2)
      core_in_reset = 1'b0;
  end

  // Command driver

  logic [15:0] command_queue [$];
  longint      fabric_edges = 0;
  longint      words_taken = 0;
  longint      last_taken_core = 0;
  longint      taken_edges [$];
  bit          word_taken = 1'b0;

  always @(posedge fabric_clk) begin
    fabric_edges++;
    if (cmd_valid && cmd_ready) begin
      words_taken++;
      word_taken = 1'b1;
      last_taken_core = core_edges;
      taken_edges.push_back(core_edges);
    end
  end

  always @(negedge fabric_clk) begin
    if (word_taken || !cmd_valid) begin
      word_taken = 1'b0;
      if (command_queue.size() > 0) begin
        cmd_data <= command_queue.pop_front();
        cmd_valid <= 1'b1;
      end else begin
        cmd_data <= xorshift(fabric_random);
        cmd_valid <= 1'b0;
      end
    end
  end

  // Edge helpers
  // Tasks act 1 ns after a rising edge, so the counters of that edge are
  // settled and nothing races the design's own edges.

  task automatic after_core_edge();
    @(posedge core_clk);
    #1;
  endtask

  task automatic after_fabric_edge();
    @(posedge fabric_clk);
    #1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) after_core_edge();
  endtask

  // Commands

  task automatic write_register(logic [11:0] address, logic [15:0] value);
    logic [31:0] draw;
    draw = xorshift(fabric_random);
    command_queue.push_back({2'b10, draw[1:0], address});
    command_queue.push_back({1'b0, draw[8:2], value[15:8]});
    command_queue.push_back({1'b0, draw[15:9], value[7:0]});
  endtask

  task automatic send_read(logic [11:0] address);
    logic [31:0] draw;
    draw = xorshift(fabric_random);
    command_queue.push_back({2'b11, draw[1:0], address});
  endtask

  task automatic wait_taken(int limit = 5000);
    int guard;
    guard = 0;
    while ((command_queue.size() > 0 || cmd_valid) && guard < limit) begin
      after_fabric_edge();
      guard++;
    end
    if (guard >= limit)
      fail($sformatf("command stream stalled with %0d words left", command_queue.size()));
  endtask

  function automatic bit is_response(word_t word, logic [11:0] address);
    return word.tag && word.data[47:40] == 8'h01 && word.data[39:28] == 12'h000 && word.data[27:16] == address;
  endfunction

  // Takes output words until the response from the address, skipping any
  // other word.
  task automatic fetch_response(logic [11:0] address, output logic [15:0] value, output longint response_edge,
                                input int limit = 20000);
    word_t word;
    longint word_edge;
    int guard;
    bit found;
    guard = 0;
    found = 1'b0;
    value = 'x;
    response_edge = -1;
    while (!found && guard < limit) begin
      if (words.size() > 0) begin
        word = words.pop_front();
        word_edge = word_edges.pop_front();
        if (is_response(word, address)) begin
          found = 1'b1;
          value = word.data[15:0];
          response_edge = word_edge;
        end
      end else begin
        after_core_edge();
        guard++;
      end
    end
    if (!found)
      fail($sformatf("no response from address %h within %0d core cycles", address, limit));
  endtask

  task automatic read_register(logic [11:0] address, output logic [15:0] value);
    longint response_edge;
    send_read(address);
    fetch_response(address, value, response_edge);
  endtask

  // Resets
  // Both ports rise at the same phase of the two clocks, so that every run
  // from a reset sees the same edges in the same order and the engine's bank
  // accesses fall on the same cycles.

  longint common_period_ps = 0;
  longint release_core = 0;
  longint release_fabric = 0;

  task automatic aligned_reset();
    longint now_ps;
    acquire = 1'b0;
    command_queue.delete();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_core(8);
    repeat (4) after_fabric_edge();
    now_ps = longint'($realtime * 1000.0);
    #(real'(common_period_ps - now_ps % common_period_ps) / 1000.0 + 1.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    release_core = core_edges;
    release_fabric = fabric_edges;
  endtask

  task automatic wait_command_path();
    int guard;
    guard = 0;
    after_fabric_edge();
    while (!cmd_ready && guard < 40) begin
      after_fabric_edge();
      guard++;
    end
    if (!cmd_ready)
      fail("cmd_ready still 0 40 fabric cycles after the resets ended");
  endtask

  task automatic start_acquisition(longint at_core_edge);
    if (core_edges - release_core >= at_core_edge)
      fail($sformatf("acquisition due at core edge %0d after the reset, now at %0d", at_core_edge,
                     core_edges - release_core));
    while (core_edges - release_core < at_core_edge)
      after_core_edge();
    bits_accepted = 0;
    acquire = 1'b1;
  endtask

  task automatic wait_bits(longint count);
    int guard;
    guard = 0;
    while (bits_accepted < count && guard < 4 * count + 100) begin
      after_core_edge();
      guard++;
    end
    if (bits_accepted < count)
      fail($sformatf("only %0d of %0d bits accepted", bits_accepted, count));
  endtask

  // Coefficients

  function automatic logic [15:0] coefficient(int address);
    return 16'(address * 16'h0107) ^ 16'h2C00 ^ 16'(seed * 16'h0031);
  endfunction

  task automatic load_coefficients(int count);
    logic [15:0] value;
    for (int a = 0; a < count; a++)
      write_register(12'(a), coefficient(a));
    read_register(12'(count - 1), value);
    if (value != coefficient(count - 1))
      fail($sformatf("coefficient %h reads %h after the load, %h written", count - 1, value,
                     coefficient(count - 1)));
  endtask

  // Output order with a response pending
  // The uplink stalls until samples with markers queue behind sample 0. Each
  // step then sends one read, waits until its response is pending, and takes
  // two words. The second word must be the response, and with a marked sample
  // at the head of the queue at the first load, the marker must follow the
  // response and come before its sample.

  word_t  stream [$];
  int     drain_reads = 0;

  task automatic take_one(output word_t word);
    int guard;
    guard = 0;
    while (!out_valid && guard < 3 * FRAME) begin
      after_core_edge();
      guard++;
    end
    if (!out_valid) begin
      fail("no word on the output");
      word = '0;
      return;
    end
    words.delete();
    word_edges.delete();
    out_ready = 1'b1;
    after_core_edge();
    out_ready = 1'b0;
    if (words.size() != 1) begin
      fail($sformatf("%0d words transferred in one cycle of out_ready", words.size()));
      word = '0;
      return;
    end
    word = words.pop_front();
    void'(word_edges.pop_front());
    stream.push_back(word);
  endtask

  task automatic drain_step(logic [11:0] address, output logic [15:0] value);
    word_t first;
    word_t second;
    int guard;
    guard = 0;
    while (!out_valid && guard < 3 * FRAME) begin
      after_core_edge();
      guard++;
    end
    send_read(address);
    wait_taken();
    wait_core(16);
    take_one(first);
    take_one(second);
    drain_reads++;
    value = second.data[15:0];
    if (!is_response(second, address))
      fail($sformatf("read %0d of %h: word %b_%h follows word %b_%h instead of the pending response",
                     drain_reads, address, second.tag, second.data, first.tag, first.data));
  endtask

  task automatic test_marker_response();
    logic [15:0] value;
    logic [15:0] dc_cfg;
    int          offset;
    int          samples;
    int          markers;
    bit          marker_open;
    int          level;
    string       order;

    out_ready = 1'b1;
    aligned_reset();
    wait_command_path();
    load_coefficients(32);
    out_ready = 1'b0;
    start_acquisition(core_edges - release_core + 1);

    // three configuration writes, one in each of frames 0, 2 and 4
    offset = 300 + int'(seed % 700);
    wait_bits(offset);
    write_register(ADDR_DC_CFG, 16'h0C05);
    wait_bits(2 * FRAME + offset);
    write_register(ADDR_STEER + 12'd5, 16'h0040);
    wait_bits(4 * FRAME + offset);
    dc_cfg = 16'h0A03;
    write_register(ADDR_DC_CFG, dc_cfg);
    wait_bits(10 * FRAME);

    stream.delete();
    drain_step(ADDR_LEVEL, value);
    level = int'(value[9:0]);
    $display("%0t marker_response: %0d samples held when the uplink starts", $realtime, level);
    if (level < 8)
      fail($sformatf("LEVEL %0d: fewer than 8 samples queued behind the stalled uplink", level));

    samples = 0;
    markers = 0;
    marker_open = 1'b0;
    while ((samples < 8 || marker_open) && error_count == 0 && drain_reads < 64) begin
      drain_step(ADDR_DC_CFG, value);
      if (value != dc_cfg)
        fail($sformatf("DC_CFG reads %h, %h written", value, dc_cfg));
      while (stream.size() > 0) begin
        word_t word;
        word = stream.pop_front();
        if (!word.tag) begin
          samples++;
          marker_open = 1'b0;
          order = {order, "S"};
        end else if (word.data[47:40] == 8'h02 && word.data[39:0] == 40'h0) begin
          if (marker_open)
            fail($sformatf("two markers before sample %0d", samples));
          markers++;
          marker_open = 1'b1;
          order = {order, "M"};
          $display("%0t marker_response: marker before sample %0d", $realtime, samples);
        end else if (word.data[47:40] == 8'h01 && word.data[39:28] == 12'h000) begin
          order = {order, "R"};
        end else begin
          fail($sformatf("tagged word %h is neither a response nor a marker", word.data));
        end
      end
    end
    $display("marker_response: order %s", order);
    if (markers != 3)
      fail($sformatf("%0d markers in the first %0d samples, 3 configuration writes applied", markers, samples));
  endtask

  // Core reset during a coefficient write
  // Four runs with no reset send coefficient reads in fabric slots one after
  // another and find the slot in which a read waits longest for the engine.
  // The runs that follow start a write in that slot and assert the core reset
  // at a swept delay after the write's last word. A reset that takes effect
  // before the write can have reached the bank must cancel it, so the word
  // reads its old value. Later, both values are allowed, and the new one is
  // required once a read sent behind the write has been answered.

  localparam logic [11:0] TARGET = 12'h0E5;

  longint slot_core [$];
  longint slot_latency [$];
  longint slot_fabric [$];

  task automatic wait_fabric_slot(longint slot);
    while (fabric_edges - release_fabric < slot)
      after_fabric_edge();
  endtask

  task automatic coefficient_attempt(longint slot, longint taken_at, int delay, logic [15:0] old_value,
                                     logic [15:0] new_value, int window);
    logic [15:0] value;
    longint      response_edge;
    longint      last_word;
    longint      effect;
    bit          answered;
    string       rule;
    string       outcome;
    bit          cancelled;

    write_register(TARGET, old_value);
    read_register(TARGET, value);
    if (value != old_value)
      fail($sformatf("coefficient %h reads %h before the reset, %h written", TARGET, value, old_value));

    aligned_reset();
    wait_command_path();
    start_acquisition(256);
    wait_fabric_slot(slot - 2);
    words.delete();
    word_edges.delete();
    taken_edges.delete();
    write_register(TARGET, new_value);
    send_read(ADDR_DC_CFG);
    while (taken_edges.size() < 3)
      after_core_edge();
    last_word = taken_edges[2] - release_core;
    if (last_word != taken_at)
      fail($sformatf("write's last word taken at core edge %0d, the slot's read at %0d",
                     last_word, taken_at));

    // core_rst_n falls between edges effect - 2 and effect - 1
    effect = taken_edges[2] + delay;
    while (core_edges < effect - 2)
      after_core_edge();
    // Keep the enable high until the reset has taken effect, because a frozen
    // cycle gives the bank to the waiting write. Hold the reset until cmd_ready
    // has fallen, so that no word is taken for a core in reset.
    core_rst_n = 1'b0;
    command_queue.delete();
    repeat (6) after_fabric_edge();
    acquire = 1'b0;
    if (cmd_ready)
      fail("cmd_ready still 1 six fabric edges into the core reset");
    answered = 1'b0;
    foreach (words[i])
      if (is_response(words[i], ADDR_DC_CFG) && word_edges[i] <= effect)
        answered = 1'b1;
    core_rst_n = 1'b1;
    wait_command_path();

    read_register(TARGET, value);
    cancelled = value == old_value;
    if (delay <= window) begin
      rule = "old only";
      if (value != old_value)
        fail($sformatf("reset %0d edges after the write's last word: coefficient %h reads %h, the write was still waiting for the bank and must be cancelled (%h)",
                       delay, TARGET, value, old_value));
    end else if (answered) begin
      rule = "new only";
      if (value != new_value)
        fail($sformatf("reset %0d edges after the write's last word, after the read behind it was answered: coefficient %h reads %h, %h written",
                       delay, TARGET, value, new_value));
    end else begin
      rule = "old or new";
      if (value != old_value && value != new_value)
        fail($sformatf("reset %0d edges after the write's last word: coefficient %h reads %h, neither %h nor %h",
                       delay, TARGET, value, old_value, new_value));
    end
    outcome = cancelled ? "cancelled" : "written";
    $display("coef_reset: reset %2d edges after the last word, reads %h (%s), allowed %s", delay, value,
             outcome, rule);
  endtask

  task automatic test_coef_reset();
    logic [15:0] value;
    logic [15:0] old_value;
    logic [15:0] new_value;
    longint      response_edge;
    longint      slot;
    longint      shortest;
    int          best;
    int          wait_cycles;
    int          step;
    longint      common_fabric;

    out_ready = 1'b1;
    aligned_reset();
    wait_command_path();
    load_coefficients(256);
    old_value = coefficient(TARGET);
    new_value = ~old_value;

    // Find the longest wait for the engine. A read's latency is compared
    // with the shortest one of the slots at the same phase of the two clocks,
    // a whole number of common periods apart.
    $display("%0t coef_reset: reads through the first frames", $realtime);
    common_fabric = common_period_ps / longint'(fabric_period_ns * 1000.0);
    for (int pass = 0; pass < 4; pass++) begin
      aligned_reset();
      wait_command_path();
      start_acquisition(256);
      slot = fabric_edges - release_fabric + 4 + pass;
      while (slot * fabric_period_ns < 2.5 * FRAME * period_ns) begin
        wait_fabric_slot(slot);
        words.delete();
        word_edges.delete();
        send_read(TARGET);
        wait_taken();
        fetch_response(TARGET, value, response_edge, 2000);
        if (value != old_value)
          fail($sformatf("coefficient %h reads %h, %h written", TARGET, value, old_value));
        slot_fabric.push_back(slot);
        slot_core.push_back(last_taken_core - release_core);
        slot_latency.push_back(response_edge - last_taken_core);
        slot = fabric_edges - release_fabric + 4;
      end
    end
    if (slot_fabric.size() < 16 * common_fabric) begin
      fail($sformatf("only %0d read slots in two and a half frames", slot_fabric.size()));
      return;
    end
    best = 0;
    wait_cycles = 0;
    foreach (slot_latency[i]) begin
      shortest = slot_latency[i];
      foreach (slot_latency[j])
        if (slot_fabric[j] % common_fabric == slot_fabric[i] % common_fabric && slot_latency[j] < shortest)
          shortest = slot_latency[j];
      if (slot_latency[i] - shortest > wait_cycles) begin
        wait_cycles = int'(slot_latency[i] - shortest);
        best = i;
      end
    end
    $display("coef_reset: %0d slots, the read in fabric slot %0d waits %0d core cycles for the engine",
             slot_fabric.size(), slot_fabric[best], wait_cycles);
    if (wait_cycles < 4) begin
      fail($sformatf("no slot where a command waits for the engine (longest wait %0d cycles)", wait_cycles));
      return;
    end

    // The word is decoded at the fourth edge after its transfer at the
    // earliest, and then waits for the engine, so it cannot reach the bank
    // before edge 4 + wait_cycles. A reset that takes effect up to the edge
    // before must cancel it.
    step = (wait_cycles + 15) / 30 + 1;
    for (int delay = 2; delay <= wait_cycles + 16; delay += step)
      coefficient_attempt(slot_fabric[best], slot_core[best], delay, old_value, new_value, wait_cycles + 3);

    // no other word changed
    write_register(TARGET, old_value);
    wait_taken();
    for (int a = 0; a < 256; a++)
      send_read(12'(a));
    for (int a = 0; a < 256; a++) begin
      fetch_response(12'(a), value, response_edge, 4000);
      if (value != coefficient(a))
        fail($sformatf("coefficient %h reads %h after the resets, %h written", a, value, coefficient(a)));
    end
  endtask

  // DC loop at its limit
  // The model's case of the test's own name (dc_limit on I, dc_limit_q on Q)
  // runs through the ports with the enable and out_ready high. Its writes of
  // frame 0 are decoded before the first bit, and those of frame m start at
  // bit 2048(m - 1) + 1024. Every sample must equal the model's, with a
  // marker before it exactly when the case writes a configuration register
  // for its frame.

  localparam string CASES = "tests/cases/";
  localparam string RELEASE32_CASES = "tests/cases/release32/";
  localparam int    CASE_SAMPLES = 64;

  logic [47:0] case_expected [0:CASE_SAMPLES-1];
  logic [15:0] case_coefficients [0:255];

  function automatic bit is_configuration(logic [11:0] address);
    return address inside {ADDR_CTRL, ADDR_INC_HI, ADDR_DC_CFG, ADDR_DC_CLEAR} ||
           (address >= ADDR_STEER && address < ADDR_STEER + 12'd32);
  endfunction

  function automatic int signed24(logic [23:0] value);
    return int'($signed(value));
  endfunction

  function automatic int samples_taken();
    int count;
    count = 0;
    foreach (words[i])
      if (!words[i].tag)
        count++;
    return count;
  endfunction

  task automatic test_dc_limit();
    int          sample_total;
    int          write_frame [$];
    logic [11:0] write_address [$];
    logic [15:0] write_value [$];
    bit          marker_expected [0:CASE_SAMPLES-1];
    logic [15:0] value;
    int          index;
    int          mismatches;
    bit          marker_open;
    word_t       word;
    string       case_path;

    // Case files
    case_path = {RELEASE32_CASES, test_name};
    foreach (case_params[i])
      case_params[i] = 32'hFFFF_FFFF;
    foreach (case_expected[i])
      case_expected[i] = 48'hFFFF_FFFF_FFFF;
    cosine_table[0] = 16'hFFFF;
    case_coefficients[255] = 16'hDEAD;
    $readmemh({case_path, ".param.hex"}, case_params);
    $readmemh({case_path, ".expect.hex"}, case_expected);
    $readmemh({CASES, "cos_table.hex"}, cosine_table);
    $readmemh({CASES, "coef.hex"}, case_coefficients);
    if (case_params[0] == 32'hFFFF_FFFF) begin
      fail($sformatf("%s.param.hex is missing", case_path));
      return;
    end
    sample_total = int'(case_params[0]);
    if (sample_total == 0 || sample_total > CASE_SAMPLES) begin
      fail($sformatf("%s has %0d samples, this test holds 1 to %0d", test_name, sample_total, CASE_SAMPLES));
      return;
    end
    if (case_expected[sample_total - 1] === 48'hFFFF_FFFF_FFFF) begin
      fail($sformatf("%s.expect.hex is missing or shorter than %0d samples", case_path, sample_total));
      return;
    end
    if (cosine_table[0] != 16'h7FFF || case_coefficients[255] == 16'hDEAD) begin
      fail("cos_table.hex or coef.hex is missing or short");
      return;
    end
    if (case_params[1][15:8] != 0) begin
      fail($sformatf("%s asks for the enable low in %0d/256 of cycles, this test holds it high", test_name,
                     case_params[1][15:8]));
      return;
    end

    // Write list, in frame order
    for (int p = 72; p + 1 < $size(case_params) && case_params[p] != 32'hFFFF_FFFF; p += 2) begin
      if (write_frame.size() > 0 && int'(case_params[p]) < write_frame[$])
        fail($sformatf("%s: write of frame %0d listed after frame %0d", test_name, case_params[p], write_frame[$]));
      write_frame.push_back(int'(case_params[p]));
      write_address.push_back(case_params[p + 1][27:16]);
      write_value.push_back(case_params[p + 1][15:0]);
    end
    foreach (marker_expected[m])
      marker_expected[m] = 1'b0;
    foreach (write_frame[i])
      if (write_frame[i] < CASE_SAMPLES && is_configuration(write_address[i]))
        marker_expected[write_frame[i]] = 1'b1;

    // Coefficients and the writes of frame 0
    out_ready = 1'b1;
    aligned_reset();
    wait_command_path();
    for (int a = 0; a < 256; a++)
      write_register(12'(a), case_coefficients[a]);
    read_register(12'hFF, value);
    if (value != case_coefficients[255])
      fail($sformatf("coefficient 0ff reads %h after the load, %h written", value, case_coefficients[255]));
    while (write_frame.size() > 0 && write_frame[0] == 0) begin
      void'(write_frame.pop_front());
      write_register(write_address.pop_front(), write_value.pop_front());
    end
    wait_taken();
    wait_core(400);

    case_bit = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      modulator[e] = 0;
      tone1_phase[e] = case_params[8 + e];
      tone2_phase[e] = case_params[40 + e];
    end
    words.delete();
    word_edges.delete();
    case_running = 1'b1;
    start_acquisition(core_edges - release_core + 1);

    while (write_frame.size() > 0) begin
      wait_bits(longint'(write_frame[0] - 1) * FRAME + FRAME / 2);
      void'(write_frame.pop_front());
      write_register(write_address.pop_front(), write_value.pop_front());
    end
    while (samples_taken() < sample_total && bits_accepted < longint'(sample_total + 2) * FRAME)
      after_core_edge();
    acquire = 1'b0;
    after_core_edge();
    case_running = 1'b0;
    $display("%0t %s: %0d bits accepted, %0d words taken", $realtime, test_name, bits_accepted, words.size());

    // Samples and markers
    index = 0;
    mismatches = 0;
    marker_open = 1'b0;
    foreach (words[i]) begin
      word = words[i];
      if (!word.tag) begin
        if (index < sample_total) begin
          if (word.data !== case_expected[index]) begin
            mismatches++;
            fail($sformatf("%s sample %0d: expected I %0d Q %0d, seen I %0d Q %0d", test_name, index,
                           signed24(case_expected[index][47:24]), signed24(case_expected[index][23:0]),
                           signed24(word.data[47:24]), signed24(word.data[23:0])));
          end
          if (marker_open != marker_expected[index])
            fail($sformatf("%s sample %0d: %s", test_name, index, marker_expected[index] ?
                           "no marker before it, one expected" : "marker before it, none expected"));
        end
        index++;
        marker_open = 1'b0;
      end else if (word.data[47:40] == 8'h02 && word.data[39:0] == 40'h0) begin
        if (marker_open)
          fail($sformatf("%s: two markers before sample %0d", test_name, index));
        marker_open = 1'b1;
      end else begin
        fail($sformatf("%s: tagged word %h before sample %0d is neither a marker nor asked for", test_name, word.data,
                       index));
      end
    end
    if (index < sample_total)
      fail($sformatf("%s: %0d of %0d samples seen", test_name, index, sample_total));
    $display("%s: %0d samples compared, %0d differ", test_name, index < sample_total ? index : sample_total,
             mismatches);
  endtask

  // Watchdog

  initial begin
    #1;
    #(1_000_000.0 * period_ns);
    fail($sformatf("watchdog: %s still running after %0t", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  end

  // Clocks and test selection

  function automatic longint common_multiple(longint a, longint b);
    longint x;
    longint y;
    longint r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return a / x * b;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bit_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    fabric_random = 32'h85EB_CA6B ^ (seed * 32'h0001_0003);
    if (bit_random == 0) bit_random = 32'h1;
    if (fabric_random == 0) fabric_random = 32'h2;
    common_period_ps = common_multiple(longint'(period_ns * 1000.0), longint'(fabric_period_ns * 1000.0));
    $display("test %s, seed %0d, core period %.3f ns, fabric period %.1f ns, common period %0d ps", test_name, seed,
             period_ns, fabric_period_ns, common_period_ps);

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
    join_none

    if (common_period_ps > 100 * longint'(fabric_period_ns * 1000.0))
      fail($sformatf("the clocks have no common period below 100 fabric cycles (%0d ps)", common_period_ps));
    else
      case (test_name)
        "marker_response": test_marker_response();
        "coef_reset": test_coef_reset();
        "dc_limit", "dc_limit_q": test_dc_limit();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

    $display("%s: %0d core cycles, %0d errors", test_name, core_edges, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
