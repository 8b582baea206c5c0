// Self-checking top-level testbench of cwd_rx.
`timescale 1ns/1ps

module cwd_rx_tb;

  localparam int ELEMENTS = 32;
  localparam int FRAME = 2048;
  localparam int MAX_SAMPLES = 512;
  localparam int MAX_PARAMS = 1024;
  localparam string CASES = "tests/cases/";

  localparam logic [11:0] ADDR_CTRL = 12'h100;
  localparam logic [11:0] ADDR_INC_LO = 12'h101;
  localparam logic [11:0] ADDR_INC_HI = 12'h102;
  localparam logic [11:0] ADDR_DC_CFG = 12'h103;
  localparam logic [11:0] ADDR_DC_CLEAR = 12'h104;
  localparam logic [11:0] ADDR_STATUS = 12'h105;
  localparam logic [11:0] ADDR_LEVEL = 12'h106;
  localparam logic [11:0] ADDR_DC_K = 12'h107;
  localparam logic [11:0] ADDR_STEER = 12'h200;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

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
  logic                out_ready = 1'b1;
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

  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 7.0;
  real         fabric_period_ns = 20.0;
  real         fabric_phase_ns = 0.0;
  int          error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // Pseudo-random streams

  logic [31:0] stimulus_random = 32'h1;
  logic [31:0] fabric_random = 32'h2;
  logic [31:0] ready_random = 32'h3;

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Case data

  logic [31:0] params [0:MAX_PARAMS-1];
  logic [47:0] expected_samples [0:MAX_SAMPLES-1];
  logic [15:0] cosine_table [0:255];
  logic [15:0] coefficients [0:255];

  string       case_name = "";
  int          case_generation = 0;
  int          sample_total = 0;
  int          case_writes = 0;
  int          write_frame [$];
  logic [11:0] write_address [$];
  logic [15:0] write_value [$];

  // Stimulus generator

  bit          stimulus_running = 1'b0;
  bit          hold_enable_low = 1'b0;
  bit          all_ones = 1'b0;
  int unsigned low_share = 0;
  int unsigned tone1_step = 0;
  int unsigned tone2_step = 0;
  longint      amplitude1 = 0;
  longint      amplitude2 = 0;
  longint      dc_level = 0;
  longint      burst = 0;
  int unsigned tone1_phase [ELEMENTS];
  int unsigned tone2_phase [ELEMENTS];
  longint      modulator [ELEMENTS];
  longint      bits_offered = 0;

  function automatic longint cosine(int unsigned phase);
    return longint'($signed(cosine_table[phase[31:24]]));
  endfunction

  function automatic logic [ELEMENTS-1:0] generate_bits();
    logic [ELEMENTS-1:0] bits;
    longint x;
    longint v;
    for (int e = 0; e < ELEMENTS; e++) begin
      x = (amplitude1 * cosine(tone1_phase[e]) + amplitude2 * cosine(tone2_phase[e])) >>> 15;
      x = x + dc_level;
      v = modulator[e] + x;
      bits[e] = (v >= 0);
      modulator[e] = bits[e] ? v - 32768 : v + 32768;
      if (all_ones || bits_offered < burst)
        bits[e] = 1'b1;
      tone1_phase[e] = tone1_phase[e] + tone1_step;
      tone2_phase[e] = tone2_phase[e] + tone2_step;
    end
    bits_offered++;
    return bits;
  endfunction

  // Bits are driven on the falling edge and sampled by the design on the
  // rising one. While the enable is low they are random, so a design that
  // takes them fails the comparison.
  logic hold_enable_high = 1'b0;

  always @(negedge core_clk) begin
    logic [31:0] draw;
    draw = xorshift(stimulus_random);
    if (hold_enable_high) begin
      afe_enable <= 1'b1;
      afe_bit <= xorshift(stimulus_random);
    end else if (stimulus_running && !hold_enable_low && draw[7:0] >= low_share[7:0]) begin
      afe_enable <= 1'b1;
      afe_bit <= generate_bits();
    end else begin
      afe_enable <= 1'b0;
      afe_bit <= xorshift(stimulus_random);
    end
  end

  // Output ready

  int out_ready_mode = READY_HIGH;

  always @(negedge core_clk) begin
    logic [31:0] draw;
    draw = xorshift(ready_random);
    case (out_ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      default: out_ready <= draw[2:0] != 3'd0 && draw[9:8] != 2'd0;
    endcase
  end

  // Core domain bookkeeping

  longint core_cycles = 0;
  longint enabled_cycles = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  int     core_last_low = 0;
  bit     core_reset_seen = 1'b0;
  bit     core_domain_in_reset = 1'b0;
  realtime core_reset_end_time = 0;

  // Output scoreboard

  bit          acquisition_started = 1'b0;
  int          next_index = 0;
  int          drop_first = -1;
  int          drop_count = 0;
  bit          marker_pending = 1'b0;
  bit          markers_recorded = 1'b0;
  bit          marker_seen [0:MAX_SAMPLES-1];
  bit          marker_expected [0:MAX_SAMPLES-1];
  longint      sample_i [0:MAX_SAMPLES-1];
  longint      sample_q [0:MAX_SAMPLES-1];
  longint      sample_enabled_at [0:MAX_SAMPLES-1];
  longint      sample_word [0:MAX_SAMPLES-1];
  longint      words_seen = 0;
  longint      samples_seen = 0;
  longint      responses_seen = 0;
  longint      first_response_word = -1;
  logic [15:0] last_response_data = '0;
  bit          word_held = 1'b0;
  logic [47:0] held_data = '0;
  logic        held_tag = 1'b0;

  typedef struct {
    logic [11:0] address;
    logic [15:0] value;
    logic [15:0] other;
    logic [15:0] mask;
    bit          optional;
  } read_t;

  read_t expected_reads [$];

  function automatic longint signed24(logic [23:0] value);
    return longint'($signed(value));
  endfunction

  function automatic void take_sample(logic [47:0] data);
    int index;
    samples_seen++;
    if (!acquisition_started) begin
      fail($sformatf("sample %h seen with no acquisition since reset", data));
      return;
    end
    index = next_index;
    if (index == drop_first)
      index = index + drop_count;
    if (index >= MAX_SAMPLES) begin
      next_index = index + 1;
      return;
    end
    if (index < sample_total && data !== expected_samples[index])
      fail($sformatf("%s sample %0d: expected I %0d Q %0d, seen I %0d Q %0d", case_name, index,
                     signed24(expected_samples[index][47:24]), signed24(expected_samples[index][23:0]),
                     signed24(data[47:24]), signed24(data[23:0])));
    marker_seen[index] = marker_pending;
    if (!markers_recorded && marker_pending != marker_expected[index])
      fail($sformatf("%s sample %0d: marker %s expected", case_name, index,
                     marker_expected[index] ? "before it" : "not"));
    sample_i[index] = signed24(data[47:24]);
    sample_q[index] = signed24(data[23:0]);
    sample_enabled_at[index] = enabled_cycles;
    sample_word[index] = words_seen;
    marker_pending = 1'b0;
    next_index = index + 1;
  endfunction

  function automatic void take_marker();
    if (marker_pending)
      fail($sformatf("%s: second marker before sample %0d", case_name, next_index));
    marker_pending = 1'b1;
  endfunction

  function automatic void take_response(logic [11:0] address, logic [15:0] data);
    read_t entry;
    bit matched;
    responses_seen++;
    last_response_data = data;
    if (first_response_word < 0)
      first_response_word = words_seen;
    matched = 1'b0;
    while (!matched && expected_reads.size() > 0) begin
      entry = expected_reads.pop_front();
      if (entry.address == address) begin
        matched = 1'b1;
        if ((data & entry.mask) != (entry.value & entry.mask) &&
            (data & entry.mask) != (entry.other & entry.mask))
          fail($sformatf("read %h: expected %h%s, seen %h", address, entry.value & entry.mask,
                         entry.other != entry.value ? $sformatf(" or %h", entry.other & entry.mask) : "",
                         data));
      end else if (!entry.optional) begin
        matched = 1'b1;
        fail($sformatf("response for address %h, expected one for %h", address, entry.address));
      end
    end
    if (!matched)
      fail($sformatf("response %h from address %h with no read outstanding", data, address));
  endfunction

  function automatic void take_word(logic tag, logic [47:0] data);
    words_seen++;
    if (!tag)
      take_sample(data);
    else if (data[47:40] == 8'h01 && data[39:28] == 12'h000)
      take_response(data[27:16], data[15:0]);
    else if (data[47:40] == 8'h02 && data[39:0] == 40'h0)
      take_marker();
    else
      fail($sformatf("tagged word %h is neither a response nor a marker", data));
  endfunction

  always @(posedge core_clk) begin
    bit quiet;
    bit watching;
    core_cycles++;
    if (afe_enable)
      enabled_cycles++;

    // reset windows
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0)
        core_last_low = core_low_edges;
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end
    if (core_low_edges >= 3)
      core_reset_seen = 1'b1;
    if (core_low_edges == 2)
      core_domain_in_reset = 1'b1;
    if (core_high_edges == 2 && core_domain_in_reset) begin
      core_domain_in_reset = 1'b0;
      core_reset_end_time = $realtime;
    end
    quiet = core_reset_seen &&
            ((!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 3 && core_last_low >= 4));
    watching = core_reset_seen && core_rst_n && core_high_edges > 3;

    if (quiet && out_valid)
      fail("out_valid is 1 while the core domain is in reset");

    // valid/ready rule and word classes
    if (watching) begin
      if (word_held) begin
        if (!out_valid)
          fail($sformatf("out_valid fell before word %h was taken", held_data));
        else if (out_data !== held_data || out_tag !== held_tag)
          fail($sformatf("output word changed from %h to %h before it was taken", held_data, out_data));
      end
      if (out_valid && out_ready) begin
        take_word(out_tag, out_data);
        word_held = 1'b0;
      end else if (out_valid) begin
        word_held = 1'b1;
        held_data = out_data;
        held_tag = out_tag;
      end else begin
        word_held = 1'b0;
      end
    end else begin
      word_held = 1'b0;
    end
  end

  // Command driver

  logic [15:0] command_queue [$];
  longint      words_taken = 0;
  bit          word_taken = 1'b0;
  int          fabric_low_edges = 0;
  int          fabric_edges_in_core_reset = 0;
  realtime     fabric_reset_end_time = 0;
  int          fabric_high_edges = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end else begin
      fabric_low_edges = 0;
      if (fabric_high_edges < 1000000)
        fabric_high_edges++;
      if (fabric_high_edges == 2)
        fabric_reset_end_time = $realtime;
    end
    if (core_domain_in_reset)
      fabric_edges_in_core_reset++;
    else
      fabric_edges_in_core_reset = 0;

    if (!fabric_rst_n && cmd_ready)
      fail("cmd_ready is 1 while fabric_rst_n is asserted");
    if (fabric_edges_in_core_reset >= 4 && cmd_ready)
      fail("cmd_ready is 1 while the core domain is in reset");

    if (cmd_valid && cmd_ready) begin
      words_taken++;
      word_taken = 1'b1;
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

  // Register shadows and the DC loop's k

  logic [15:0] shadow [0:4095];
  bit          bound_event [0:MAX_SAMPLES-1];
  bit          clear_event [0:MAX_SAMPLES-1];
  int          bound_min [0:MAX_SAMPLES-1];
  int          bound_max [0:MAX_SAMPLES-1];

  function automatic logic [15:0] read_mask(logic [11:0] address);
    if (address < 12'h100)
      return 16'hFFFF;
    if (address >= ADDR_STEER && address < ADDR_STEER + 12'd32)
      return 16'h00FF;
    case (address)
      ADDR_CTRL: return 16'h0007;
      ADDR_INC_LO, ADDR_INC_HI: return 16'hFFFF;
      ADDR_DC_CFG: return 16'h1F1F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit is_configuration(logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_INC_HI || address == ADDR_DC_CFG ||
           address == ADDR_DC_CLEAR || (address >= ADDR_STEER && address < ADDR_STEER + 12'd32);
  endfunction

  function automatic void reset_shadows();
    for (int a = 12'h100; a < 4096; a++)
      shadow[a] = '0;
    shadow[ADDR_DC_CFG] = 16'h0C04;
  endfunction

  function automatic void clear_expectations();
    for (int m = 0; m < MAX_SAMPLES; m++) begin
      marker_expected[m] = 1'b0;
      bound_event[m] = 1'b0;
      clear_event[m] = 1'b0;
      bound_min[m] = 0;
      bound_max[m] = 0;
      sample_i[m] = 0;
      sample_q[m] = 0;
      sample_enabled_at[m] = 0;
      sample_word[m] = 0;
    end
  endfunction

  // A write of frame m is a marker before sample m, and DC settings act on sample m.
  function automatic void expect_write_effects(int frame, logic [11:0] address, logic [15:0] value);
    int kmin;
    int kmax;
    if (frame >= MAX_SAMPLES)
      return;
    if (is_configuration(address))
      marker_expected[frame] = 1'b1;
    if (address == ADDR_DC_CFG) begin
      kmin = value[4:0] > 16 ? 16 : int'(value[4:0]);
      kmax = value[12:8] > 16 ? 16 : int'(value[12:8]);
      if (kmin > kmax)
        kmax = kmin;
      bound_event[frame] = 1'b1;
      bound_min[frame] = kmin;
      bound_max[frame] = kmax;
    end
    if (address == ADDR_DC_CLEAR)
      clear_event[frame] = 1'b1;
  endfunction

  // k after the loop has taken the given number of samples, or with
  // in_use set, the k that the next sample uses
  function automatic int step_exponent(int samples, bit in_use = 1'b0);
    int k;
    int kmin;
    int kmax;
    int count;
    k = 4;
    kmin = 4;
    kmax = 12;
    count = 0;
    for (int m = 0; m <= samples && m < MAX_SAMPLES; m++) begin
      if (m == samples && !in_use)
        break;
      // Bounds that equal those in force change nothing
      if (bound_event[m] && (bound_min[m] != kmin || bound_max[m] != kmax)) begin
        kmin = bound_min[m];
        kmax = bound_max[m];
        k = k < kmin ? kmin : (k > kmax ? kmax : k);
        count = 0;
      end
      if (clear_event[m]) begin
        k = kmin;
        count = 0;
      end
      if (m == samples)
        break;
      count++;
      if (count == 16 && k < kmax) begin
        k++;
        count = 0;
      end
    end
    return k;
  endfunction

  // Input of the DC loop, rebuilt from its outputs: x = y + d / 2^16.
  real stage5_i [0:MAX_SAMPLES-1];
  real stage5_q [0:MAX_SAMPLES-1];

  function automatic void rebuild_loop_input(int count);
    longint offset_i;
    longint offset_q;
    int k;
    offset_i = 0;
    offset_q = 0;
    for (int m = 0; m < count; m++) begin
      if (clear_event[m]) begin
        offset_i = 0;
        offset_q = 0;
      end
      k = step_exponent(m, 1'b1);
      stage5_i[m] = real'(sample_i[m]) + real'(offset_i) / 65536.0;
      stage5_q[m] = real'(sample_q[m]) + real'(offset_q) / 65536.0;
      offset_i = offset_i + (sample_i[m] <<< (16 - k));
      offset_q = offset_q + (sample_q[m] <<< (16 - k));
    end
  endfunction

  // Command tasks

  task automatic write_register(logic [11:0] address, logic [15:0] value);
    logic [31:0] draw;
    draw = xorshift(fabric_random);
    command_queue.push_back({2'b10, draw[1:0], address});
    command_queue.push_back({1'b0, draw[8:2], value[15:8]});
    command_queue.push_back({1'b0, draw[15:9], value[7:0]});
    if (address == ADDR_STATUS)
      shadow[address] = shadow[address] & ~value;
    else if (address != ADDR_LEVEL && address != ADDR_DC_K && address != ADDR_DC_CLEAR)
      shadow[address] = value;
  endtask

  task automatic expect_read(logic [11:0] address, logic [15:0] value, logic [15:0] other,
                           logic [15:0] mask, bit optional);
    logic [31:0] draw;
    read_t entry;
    draw = xorshift(fabric_random);
    command_queue.push_back({2'b11, draw[1:0], address});
    entry.address = address;
    entry.value = value;
    entry.other = other;
    entry.mask = mask;
    entry.optional = optional;
    expected_reads.push_back(entry);
  endtask

  task automatic read_register(logic [11:0] address, logic [15:0] value, logic [15:0] mask = 16'hFFFF);
    expect_read(address, value, value, mask, 1'b0);
  endtask

  // A read that may be lost in a reset
  task automatic read_maybe(logic [11:0] address, logic [15:0] value);
    expect_read(address, value, value, 16'hFFFF, 1'b1);
  endtask

  task automatic read_shadow(logic [11:0] address);
    read_register(address, shadow[address] & read_mask(address));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_commands_taken(int limit = 20000);
    int guard;
    guard = 0;
    while ((command_queue.size() > 0 || cmd_valid) && guard < limit) begin
      @(posedge fabric_clk);
      guard++;
    end
    if (guard >= limit)
      fail($sformatf("command stream stalled with %0d words left", command_queue.size()));
  endtask

  task automatic wait_decoded();
    wait_commands_taken();
    wait_core(400);
  endtask

  task automatic wait_responses(int limit = 50000);
    int guard;
    guard = 0;
    while (expected_reads.size() > 0 && guard < limit) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= limit)
      fail($sformatf("%0d read responses missing, first for address %h", expected_reads.size(),
                     expected_reads[0].address));
    expected_reads.delete();
  endtask

  // Outstanding reads may be lost in a reset, so they stop being required.
  function automatic void forgive_reads();
    for (int i = 0; i < expected_reads.size(); i++)
      expected_reads[i].optional = 1'b1;
  endfunction

  // Resets

  // Both resets start low at time zero with the design in any state.
  task automatic start_resets(int core_length, int fabric_length);
    fork
      begin
        repeat (core_length) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (fabric_length) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    reset_shadows();
    acquisition_started = 1'b0;
  endtask

  task automatic pulse_core_reset(int length);
    @(negedge core_clk);
    stimulus_running = 1'b0;
    forgive_reads();
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_shadows();
    acquisition_started = 1'b0;
    marker_pending = 1'b0;
  endtask

  task automatic pulse_fabric_reset(int length);
    @(negedge fabric_clk);
    forgive_reads();
    fabric_rst_n = 1'b0;
    repeat (length) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  // The command path must take words again at most 16 fabric cycles after
  // both resets have ended.
  task automatic check_command_path_back();
    realtime deadline;
    wait_fabric(3);
    wait_core(3);
    deadline = (core_reset_end_time > fabric_reset_end_time ? core_reset_end_time : fabric_reset_end_time) +
               16.0 * fabric_period_ns;
    while ($realtime < deadline)
      @(posedge fabric_clk);
    @(posedge fabric_clk);
    if (!cmd_ready)
      fail($sformatf("cmd_ready still 0 at %0t, 16 fabric cycles after the resets ended", $realtime));
  endtask

  // Cases


  task automatic load_tables();
    for (int i = 0; i < 256; i++) begin
      cosine_table[i] = 16'h0;
      coefficients[i] = 16'hDEAD;
    end
    cosine_table[0] = 16'hFFFF;
    $readmemh({CASES, "cos_table.hex"}, cosine_table);
    $readmemh({CASES, "coef.hex"}, coefficients);
    if (cosine_table[0] != 16'h7FFF)
      fail("cos_table.hex is missing or does not start with 32767");
    if (coefficients[255] == 16'hDEAD)
      fail("coef.hex is missing or short");
  endtask

  task automatic load_case(string name);
    int i;
    case_name = name;
    for (int p = 0; p < MAX_PARAMS; p++)
      params[p] = 32'hFFFF_FFFF;
    $readmemh({CASES, name, ".param.hex"}, params);
    if (params[0] == 32'hFFFF_FFFF)
      fail($sformatf("%s.param.hex is missing", name));
    for (int m = 0; m < MAX_SAMPLES; m++)
      expected_samples[m] = 48'hFFFF_FFFF_FFFF;
    $readmemh({CASES, name, ".expect.hex"}, expected_samples);
    sample_total = int'(params[0]);
    if (sample_total > MAX_SAMPLES) begin
      fail($sformatf("%s has %0d samples, the testbench holds %0d", name, sample_total, MAX_SAMPLES));
      sample_total = MAX_SAMPLES;
    end
    if (sample_total == 0 || expected_samples[sample_total-1] === 48'hFFFF_FFFF_FFFF)
      fail($sformatf("%s.expect.hex is missing or shorter than %0d samples", name, sample_total));

    all_ones = params[1][0];
    low_share = params[1][15:8];
    tone1_step = params[2];
    amplitude1 = longint'(params[3]);
    tone2_step = params[4];
    amplitude2 = longint'(params[5]);
    dc_level = longint'($signed(params[6]));
    burst = longint'(params[7]);
    for (int e = 0; e < ELEMENTS; e++) begin
      tone1_phase[e] = params[8 + e];
      tone2_phase[e] = params[40 + e];
      modulator[e] = 0;
    end
    bits_offered = 0;

    write_frame.delete();
    write_address.delete();
    write_value.delete();
    i = 72;
    while (i + 1 < MAX_PARAMS && params[i] != 32'hFFFF_FFFF) begin
      write_frame.push_back(int'(params[i]));
      write_address.push_back(params[i+1][27:16]);
      write_value.push_back(params[i+1][15:0]);
      i += 2;
    end
    case_writes = write_frame.size();
  endtask

  task automatic load_coefficients();
    for (int a = 0; a < 256; a++)
      write_register(12'(a), coefficients[a]);
    wait_decoded();
  endtask

  task automatic schedule_case_writes(int generation);
    for (int w = 0; w < case_writes; w++) begin
      if (write_frame[w] == 0)
        continue;
      while (bits_offered < longint'(FRAME) * (write_frame[w] - 1) + 1024 && generation == case_generation)
        @(posedge core_clk);
      if (generation != case_generation)
        return;
      write_register(write_address[w], write_value[w]);
      expect_write_effects(write_frame[w], write_address[w], write_value[w]);
    end
  endtask

  task automatic start_case(string name);
    load_case(name);
    clear_expectations();
    next_index = 0;
    drop_first = -1;
    drop_count = 0;
    marker_pending = 1'b0;
    acquisition_started = 1'b1;
    case_generation++;
    for (int w = 0; w < case_writes; w++)
      if (write_frame[w] == 0) begin
        write_register(write_address[w], write_value[w]);
        expect_write_effects(0, write_address[w], write_value[w]);
      end
    wait_decoded();
    stimulus_running = 1'b1;
    fork
      schedule_case_writes(case_generation);
    join_none
  endtask

  task automatic stop_case();
    stimulus_running = 1'b0;
    case_generation++;
    wait_core(64);
  endtask

  task automatic wait_bits(longint count);
    longint guard;
    guard = 0;
    while (bits_offered < count && guard < 4 * (count + 4096)) begin
      @(posedge core_clk);
      guard++;
    end
    if (bits_offered < count)
      fail($sformatf("%s: stimulus stalled at %0d accepted bits", case_name, bits_offered));
  endtask

  task automatic wait_samples(int count);
    longint guard;
    guard = 0;
    while (next_index < count && guard < longint'(count + 4) * FRAME * 4) begin
      @(posedge core_clk);
      guard++;
    end
    if (next_index < count)
      fail($sformatf("%s: %0d of %0d samples seen", case_name, next_index, count));
  endtask

  // The loop has taken samples 0 to m-1 in the middle of frame m.
  task automatic check_k_in_frame(int frame);
    wait_bits(longint'(FRAME) * frame + 1024);
    read_register(ADDR_DC_K, 16'(step_exponent(frame)), 16'h001F);
  endtask

  task automatic run_case(string name, int extra_samples = 0);
    start_case(name);
    wait_samples(sample_total + extra_samples);
    stop_case();
    wait_responses();
  endtask

  // Bench's own figures

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real magnitude(int m);
    return $sqrt(real'(sample_i[m]) * real'(sample_i[m]) + real'(sample_q[m]) * real'(sample_q[m]));
  endfunction

  function automatic real mean_magnitude(int first, int last);
    real sum;
    sum = 0.0;
    for (int m = first; m <= last; m++)
      sum += magnitude(m) * magnitude(m);
    return $sqrt(sum / real'(last - first + 1));
  endfunction

  // Tone 1 through the mixer: each element adds 255/2 * AMP1/32768 at its own
  // phase, and the CIC gain after narrowing is 2^10.
  function automatic real tone_magnitude();
    real sum_re;
    real sum_im;
    real angle;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int e = 0; e < ELEMENTS; e++) begin
      angle = 2.0 * 3.14159265358979 * (real'(params[8 + e]) / 4294967296.0 -
                                         real'(shadow[ADDR_STEER + 12'(e)][7:0]) / 256.0);
      sum_re += $cos(angle);
      sum_im += $sin(angle);
    end
    return $sqrt(sum_re * sum_re + sum_im * sum_im) * 127.5 * real'(amplitude1) / 32768.0 * 1024.0;
  endfunction

  function automatic real rotation(int m);
    real turn_sine;
    real turn_cosine;
    turn_sine = real'(sample_i[m-1]) * real'(sample_q[m]) - real'(sample_q[m-1]) * real'(sample_i[m]);
    turn_cosine = real'(sample_i[m-1]) * real'(sample_i[m]) + real'(sample_q[m-1]) * real'(sample_q[m]);
    return $atan2(turn_sine, turn_cosine) * 180.0 / 3.14159265358979;
  endfunction

  function automatic int table_cosine(int address);
    return int'($floor(255.0 * $cos(2.0 * 3.14159265358979 * real'(address) / 256.0) + 0.5));
  endfunction

  function automatic int table_sine(int address);
    return int'($floor(255.0 * $sin(2.0 * 3.14159265358979 * real'(address) / 256.0) + 0.5));
  endfunction

  // Common start of every run

  task automatic start_run(int core_length = 8, int fabric_length = 6);
    load_tables();
    reset_shadows();
    start_resets(core_length, fabric_length);
    check_command_path_back();
    load_coefficients();
  endtask

  // Tests

  task automatic test_workload();
    longint cycles;
    int first;
    int last;
    int per_sample;
    start_run();
    start_case("workload");

    // set 7 is not in use, so its words can change during acquisition
    wait_bits(longint'(FRAME) * 3 + 256);
    for (int a = 8'hE0; a <= 8'hFF; a++) begin
      write_register(12'(a), coefficients[a] ^ 16'h5A5A);
      read_register(12'(a), coefficients[a] ^ 16'h5A5A);
    end
    for (int a = 8'hE0; a <= 8'hFF; a++) begin
      write_register(12'(a), coefficients[a]);
      read_register(12'(a), coefficients[a]);
    end
    check_k_in_frame(6);
    check_k_in_frame(20);
    wait_samples(sample_total);
    stop_case();
    wait_responses();
    first = 1;
    last = sample_total - 1;
    cycles = sample_enabled_at[last] - sample_enabled_at[first];
    per_sample = int'(real'(cycles) / real'(last - first));
    $display("FIGURE cycles_per_sample %0d", per_sample);
    if (per_sample != FRAME)
      fail($sformatf("%0d enabled cycles per sample, expected %0d", per_sample, FRAME));
    $display("workload: %0d samples, %0d of %0d core cycles enabled", last + 1, enabled_cycles, core_cycles);
  endtask

  // Full-scale DC must settle at 8160 * 2^10 once the chain is full.
  task automatic test_full_scale();
    start_run();
    out_ready_mode = READY_RANDOM;
    run_case("full_scale", 6);
    rebuild_loop_input(next_index);
    for (int m = 0; m < next_index; m++)
      if (sample_q[m] != 0)
        fail($sformatf("full_scale sample %0d: Q is %0d, expected 0 with steering 0", m, sample_q[m]));
    for (int m = 15; m < next_index; m++)
      if (absolute(stage5_i[m] - 8355840.0) > 0.5)
        fail($sformatf("full_scale sample %0d: chain output %.2f, expected 8355840", m, stage5_i[m]));
  endtask

  // After the burst the bits alternate, which the CIC cancels exactly, so
  // the chain output is 0 from sample 15 on.
  task automatic test_impulse();
    start_run();
    out_ready_mode = READY_RANDOM;
    run_case("impulse", 6);
    rebuild_loop_input(next_index);
    for (int m = 15; m < next_index; m++)
      if (absolute(stage5_i[m]) > 0.5 || absolute(stage5_q[m]) > 0.5)
        fail($sformatf("impulse sample %0d: chain output (%.2f, %.2f), expected 0", m, stage5_i[m], stage5_q[m]));
  endtask

  task automatic test_tones();
    real pass_level;
    real stop_level;
    real expected_level;
    real expected_turn;
    real turn;
    int unsigned increment;
    start_run();

    run_case("tone_pass", 8);
    increment = {shadow[ADDR_INC_HI], shadow[ADDR_INC_LO]};
    expected_level = tone_magnitude();
    pass_level = mean_magnitude(14, 23);
    expected_turn = real'($signed(tone1_step - increment)) * real'(FRAME) / 4294967296.0 * 360.0;
    turn = 0.0;
    for (int m = 14; m <= 23; m++)
      turn += rotation(m) / 10.0;
    $display("tone_pass: level %.0f (ideal %.0f), turn %.2f degrees a sample (ideal %.2f)",
             pass_level, expected_level, turn, expected_turn);
    if (pass_level < 0.95 * expected_level || pass_level > 1.05 * expected_level)
      fail($sformatf("tone_pass level %.0f, expected %.0f within 5%%", pass_level, expected_level));
    if (absolute(turn - expected_turn) > 2.0)
      fail($sformatf("tone_pass turns %.2f degrees a sample, expected %.2f (sign of Q)", turn, expected_turn));

    pulse_core_reset(4);
    check_command_path_back();
    run_case("tone_stop", 8);
    stop_level = mean_magnitude(14, 23);
    $display("tone_stop: level %.0f, %.1f dB below tone_pass", stop_level,
             20.0 * $log10(pass_level / (stop_level + 1.0)));
    if (stop_level * 56.23 > pass_level)
      fail($sformatf("tone_stop level %.0f is less than 35 dB below %.0f", stop_level, pass_level));
  endtask

  // One boundary with the enable low after bit 2046 of frame 0. An INC_HI
  // write of frame 0 gives sample 1 its marker, and a CTRL write is sent in the
  // pause, which ends delay core cycles after its last word is taken. The input
  // is all ones from a core reset, so whichever boundary takes the new set, the
  // samples before its marker must equal those of a run that keeps set 0.
  longint reference_i [3];
  longint reference_q [3];

  task automatic paused_boundary(int delay, logic [2:0] set, output bit split);
    int last;
    pulse_core_reset(4);
    check_command_path_back();
    case_name = $sformatf("paused boundary, delay %0d, set %0d", delay, set);
    clear_expectations();
    sample_total = 0;
    next_index = 0;
    drop_first = -1;
    drop_count = 0;
    all_ones = 1'b1;
    low_share = 0;
    bits_offered = 0;
    markers_recorded = 1'b1;
    acquisition_started = 1'b1;
    stimulus_running = 1'b1;

    wait_bits(1024);
    write_register(ADDR_INC_HI, 16'h0000);
    wait_bits(2047);
    hold_enable_low = 1'b1;

    // At 7 and 20 ns the two clocks repeat their phases every 20 core cycles,
    // so each delay moves the end of the pause by exactly one cycle against
    // the decoding of the write.
    while (core_cycles % 20 != 0)
      @(posedge core_clk);
    write_register(ADDR_CTRL, 16'(set));
    wait_commands_taken();
    wait_core(delay);
    hold_enable_low = 1'b0;
    wait_samples(3);
    stop_case();
    markers_recorded = 1'b0;

    if (set == 3'd0)
      for (int m = 0; m < 3; m++) begin
        reference_i[m] = sample_i[m];
        reference_q[m] = sample_q[m];
      end
    if (marker_seen[0])
      fail($sformatf("%s: marker before sample 0 with no write before the first bit", case_name));
    if (!marker_seen[1])
      fail($sformatf("%s: no marker before sample 1 for the INC_HI write of frame 0", case_name));
    split = marker_seen[2];
    last = split ? 2 : 1;
    for (int m = 0; m < 3; m++)
      if (sample_q[m] != 0)
        fail($sformatf("%s: sample %0d has Q %0d at increment 0 and steering 0", case_name, m, sample_q[m]));
    for (int m = 0; m < last; m++)
      if (sample_i[m] != reference_i[m])
        fail($sformatf("%s: sample %0d has I %0d before the marker of the new set, %0d with set 0", case_name,
                       m, sample_i[m], reference_i[m]));
    if (set != 3'd0 && sample_i[2] == reference_i[2])
      fail($sformatf("%s: sample 2 has I %0d with set 0 and with set %0d", case_name, sample_i[2], set));
    $display("%s: marker before sample %0d, I %0d %0d %0d", case_name, last, sample_i[0], sample_i[1],
             sample_i[2]);
  endtask

  // The delays take the end of the pause across the cycles in which the
  // write is decoded, so one of them ends it on the edge that stages the write.
  task automatic paused_boundaries();
    bit split;
    int splits;
    splits = 0;
    paused_boundary(0, 3'd0, split);
    for (int delay = 0; delay < 7; delay++) begin
      paused_boundary(delay, 3'd7, split);
      splits += split;
    end
    if (splits == 0)
      fail("paused boundary: the CTRL write never waited for the next boundary");
  endtask

  task automatic test_config();
    start_run();
    out_ready_mode = READY_RANDOM;

    // reset values, unknown and read-only addresses
    read_register(ADDR_CTRL, 16'h0000);
    read_register(ADDR_INC_LO, 16'h0000);
    read_register(ADDR_INC_HI, 16'h0000);
    read_register(ADDR_DC_CFG, 16'h0C04);
    read_register(ADDR_DC_CLEAR, 16'h0000);
    read_register(ADDR_STATUS, 16'h0000);
    read_register(ADDR_LEVEL, 16'h0000);
    read_register(ADDR_DC_K, 16'h0004);
    read_register(ADDR_STEER + 12'd31, 16'h0000);
    write_register(ADDR_LEVEL, 16'h01FF);
    write_register(ADDR_DC_K, 16'h001F);
    write_register(12'h108, 16'hFFFF);
    write_register(12'h1FF, 16'hFFFF);
    write_register(12'h220, 16'hFFFF);
    write_register(12'hFFF, 16'hFFFF);
    read_register(ADDR_LEVEL, 16'h0000);
    read_register(ADDR_DC_K, 16'h0004);
    read_register(12'h108, 16'h0000);
    read_register(12'h1FF, 16'h0000);
    read_register(12'h220, 16'h0000);
    read_register(12'h300, 16'h0000);
    read_register(12'h7FF, 16'h0000);
    read_register(12'hFFF, 16'h0000);
    wait_responses();

    // coefficient bank read-back
    for (int a = 0; a < 256; a++)
      read_register(12'(a), coefficients[a]);
    wait_responses();

    // unmapped addresses whose low bits name real registers, enough of them
    // to pass through every FIFO entry
    for (int e = 0; e < 32; e++)
      write_register(ADDR_STEER + 12'(e), 16'(8'h5A ^ 8'(e)));
    write_register(ADDR_INC_LO, 16'h1234);
    for (int e = 0; e < 32; e++) begin
      read_register(12'hA00 | 12'(e), 16'h0000);
      read_register(12'h600 | 12'(e), 16'h0000);
      read_register(12'h800 | 12'(e), 16'h0000);
      read_register(12'h400 | 12'(e), 16'h0000);
      read_register(12'h901, 16'h0000);
      write_register(12'hA00 | 12'(e), 16'h00FF);
    end
    for (int e = 0; e < 32; e++)
      read_register(ADDR_STEER + 12'(e), 16'(8'h5A ^ 8'(e)));
    read_register(ADDR_INC_LO, 16'h1234);
    wait_responses();

    // collisions, aligned on the markers
    start_case("config");
    check_k_in_frame(3);
    check_k_in_frame(7);
    check_k_in_frame(11);
    wait_samples(sample_total);
    stop_case();
    wait_responses();

    // last written values, not the ones in use
    read_shadow(ADDR_CTRL);
    read_shadow(ADDR_INC_LO);
    read_shadow(ADDR_INC_HI);
    read_shadow(ADDR_DC_CFG);
    for (int e = 0; e < ELEMENTS; e++)
      read_shadow(ADDR_STEER + 12'(e));
    wait_responses();

    // fields outside the map read 0
    write_register(ADDR_CTRL, 16'hFFFB);
    write_register(ADDR_DC_CFG, 16'hE5F3);
    write_register(ADDR_STEER + 12'd5, 16'hA5C3);
    write_register(ADDR_INC_LO, 16'h1111);
    write_register(ADDR_INC_LO, 16'h2222);
    read_register(ADDR_CTRL, 16'h0003);
    read_register(ADDR_DC_CFG, 16'h0513);
    read_register(ADDR_STEER + 12'd5, 16'h00C3);
    read_register(ADDR_INC_LO, 16'h2222);
    write_register(ADDR_DC_CLEAR, 16'hFFFF);
    read_register(ADDR_DC_CLEAR, 16'h0000);
    wait_responses();

    // a write decoded while the enable pauses at a boundary
    paused_boundaries();
  endtask

  task automatic test_kbounds();
    start_run();
    out_ready_mode = READY_RANDOM;
    start_case("kbounds");
    check_k_in_frame(2);
    read_register(ADDR_DC_CFG, shadow[ADDR_DC_CFG] & 16'h1F1F);
    check_k_in_frame(6);
    read_register(ADDR_DC_CFG, shadow[ADDR_DC_CFG] & 16'h1F1F);
    check_k_in_frame(9);

    // A clear sent while the enable stays low for a long time is held and
    // applied at the next boundary.
    wait_bits(longint'(FRAME) * 10 + 1024);
    hold_enable_low = 1'b1;
    write_register(ADDR_DC_CLEAR, 16'h0001);
    expect_write_effects(11, ADDR_DC_CLEAR, 16'h0001);
    wait_commands_taken();
    wait_core(5000);
    hold_enable_low = 1'b0;
    check_k_in_frame(13);
    wait_samples(14);
    stop_case();
    wait_responses();
  endtask

  // The buffer holds 256 samples, the one on the output included. With
  // out_ready held low past sample 257, samples 256 and 257 are dropped and
  // 258 is stored again.
  task automatic test_overflow();
    real settled_i;
    real settled_q;
    real limit_i;
    real limit_q;
    int address;
    start_run();
    out_ready_mode = READY_LOW;
    start_case("overflow");
    drop_first = 256;
    drop_count = 2;
    wait_bits(longint'(FRAME) * 258 + 1024);
    if (next_index != 0)
      fail($sformatf("%0d samples left with out_ready low", next_index));
    read_register(ADDR_LEVEL, 16'd256);
    read_register(ADDR_STATUS, 16'h0001);
    write_register(ADDR_STATUS, 16'h0000);
    read_register(ADDR_STATUS, 16'h0001);
    wait_core(400);
    out_ready_mode = READY_HIGH;
    wait_samples(sample_total);
    stop_case();
    wait_responses();
    if (first_response_word != 2)
      fail($sformatf("first response was word %0d, expected word 2 right after the marker of sample 0",
                     first_response_word));

    write_register(ADDR_STATUS, 16'h0001);
    read_register(ADDR_STATUS, 16'h0000);
    read_register(ADDR_LEVEL, 16'h0000);
    wait_responses();

    // constant input settles at DC/32768 * C * 32 * 2^10, and -S for Q
    rebuild_loop_input(256);
    address = shadow[ADDR_STEER][7:0];
    settled_i = real'(dc_level) / 32768.0 * real'(table_cosine(address)) * 32.0 * 1024.0;
    settled_q = -real'(dc_level) / 32768.0 * real'(table_sine(address)) * 32.0 * 1024.0;
    limit_i = absolute(settled_i) / 1000.0 + 64.0;
    limit_q = absolute(settled_q) / 1000.0 + 64.0;
    for (int m = 16; m < 256; m++)
      if (absolute(stage5_i[m] - settled_i) > limit_i || absolute(stage5_q[m] - settled_q) > limit_q)
        fail($sformatf("overflow sample %0d: chain output (%.1f, %.1f), settled value (%.1f, %.1f)",
                       m, stage5_i[m], stage5_q[m], settled_i, settled_q));
  endtask

  // The buffer is full from sample 255 on, and out_ready stays low until
  // sample 257 has been dropped too. The DC clear of frame 256 changes the
  // samples after it, so its marker must pass over both dropped samples and
  // come out right before sample 258. The read in the stall is decoded
  // before the first drop, so it must find OVERFLOW still clear.
  task automatic test_marker_drop();
    start_run();
    out_ready_mode = READY_LOW;
    start_case("marker_drop");
    drop_first = 256;
    drop_count = 2;
    wait_bits(longint'(FRAME) * 256 + 1024);
    read_register(ADDR_STATUS, 16'h0000);
    wait_bits(longint'(FRAME) * 258 + 1024);
    if (next_index != 0)
      fail($sformatf("%0d samples left with out_ready low", next_index));
    marker_expected[256] = 1'b0;
    marker_expected[258] = 1'b1;
    out_ready_mode = READY_HIGH;
    wait_samples(sample_total);
    stop_case();
    wait_responses();

    read_register(ADDR_STATUS, 16'h0001);
    read_register(ADDR_LEVEL, 16'h0000);
    write_register(ADDR_STATUS, 16'h0001);
    read_register(ADDR_STATUS, 16'h0000);
    wait_responses();
  endtask

  // A write whose words straddle a reset, and the register read back after.
  // Words offered during a core reset may be taken in the three fabric cycles
  // before cmd_ready falls and are then discarded, so the first read after a
  // core reset may go unanswered. It reads another register than the second,
  // required read, so that the answers cannot be confused.
  task automatic interrupted_write(logic [11:0] address, logic [15:0] old_value, logic [15:0] new_value,
                                   int words_before, bit fabric_side, int delay);
    longint start;
    bit complete;
    start = words_taken;
    write_register(address, new_value);
    shadow[address] = old_value;
    while (words_taken < start + words_before)
      @(posedge fabric_clk);
    complete = words_before >= 3;
    if (fabric_side) begin
      repeat (delay) @(posedge fabric_clk);
      pulse_fabric_reset(4);
    end else begin
      repeat (delay) @(posedge core_clk);
      pulse_core_reset(4);
    end
    if (!fabric_side)
      read_maybe(ADDR_DC_CFG, 16'h0C04);
    else
      expect_read(address, old_value, complete ? new_value : old_value, 16'hFFFF, 1'b0);
    check_command_path_back();
    wait_commands_taken();
    if (!fabric_side)
      read_register(address, 16'h0000);
    wait_responses();
    if (fabric_side && complete)
      shadow[address] = last_response_data;
    read_shadow(ADDR_CTRL);
    read_shadow(ADDR_DC_CFG);
    read_register(12'h021, coefficients[8'h21]);
    wait_responses();
  endtask

  task automatic test_resets();
    logic [15:0] value;

    // both at their minimum length from the start state
    load_tables();
    reset_shadows();
    read_register(ADDR_DC_CFG, 16'h0C04);
    start_resets(4, 4);
    check_command_path_back();
    wait_responses();
    load_coefficients();

    // a fabric reset after each word of a write packet
    $display("%0t resets: fabric reset after each word of a packet", $realtime);
    value = 16'h3A5C;
    write_register(ADDR_INC_LO, value);
    wait_decoded();
    for (int k = 1; k <= 3; k++) begin
      interrupted_write(ADDR_INC_LO, shadow[ADDR_INC_LO], 16'(16'h1000 * k + 16'h0123), k, 1'b1, 0);
    end

    // a fabric reset in each cycle of a FIFO transfer
    $display("%0t resets: fabric reset in each cycle of a transfer", $realtime);
    for (int d = 0; d < 8; d++)
      interrupted_write(ADDR_INC_LO, shadow[ADDR_INC_LO], 16'(16'h4000 + d), 3, 1'b1, d);

    // a core reset in mid-packet: the leftover payload must be discarded
    $display("%0t resets: core reset in mid-packet", $realtime);
    write_register(ADDR_CTRL, 16'h0006);
    wait_decoded();
    interrupted_write(ADDR_INC_LO, shadow[ADDR_INC_LO], 16'h5A5A, 2, 1'b0, 0);
    read_register(ADDR_INC_LO, 16'h0000);
    read_register(ADDR_CTRL, 16'h0000);
    wait_responses();

    // a core reset in each cycle of a FIFO transfer
    $display("%0t resets: core reset in each cycle of a transfer", $realtime);
    for (int d = 0; d < 16; d++)
      interrupted_write(ADDR_INC_LO, 16'h0000, 16'(16'h6000 + d), 3, 1'b0, d);

    // a core reset while the clear after a fabric reset is under way
    $display("%0t resets: core reset during the clear", $realtime);
    for (int d = 0; d < 8; d++) begin
      fork
        pulse_fabric_reset(4);
        begin
          repeat (4 + d) @(posedge fabric_clk);
          pulse_core_reset(4);
        end
      join
      read_maybe(ADDR_LEVEL, 16'h0000);
      check_command_path_back();
      read_register(ADDR_DC_CFG, 16'h0C04);
      wait_responses();
    end

    // a fabric reset in mid-stream leaves the samples alone
    $display("%0t resets: fabric reset in mid-stream", $realtime);
    out_ready_mode = READY_RANDOM;
    start_case("full_scale");
    wait_samples(3);
    read_maybe(ADDR_CTRL, 16'h0000);
    read_maybe(ADDR_DC_K, 16'h0010);
    wait_fabric(2);
    pulse_fabric_reset(4);
    read_register(ADDR_DC_CFG, 16'h1010);
    check_command_path_back();
    wait_samples(sample_total);

    // a core reset in mid-stream, then the same case from sample 0
    $display("%0t resets: core reset in mid-stream", $realtime);
    read_maybe(ADDR_CTRL, 16'h0000);
    wait_core(int'(longint'(FRAME) / 3));
    pulse_core_reset(4);
    check_command_path_back();
    run_case("full_scale");

    // the enable held high through a core reset: the reset ends two core
    // edges after the port rises, and no bit sampled before that is taken
    $display("%0t resets: enable high through a core reset", $realtime);
    hold_enable_high = 1'b1;
    pulse_core_reset(6);
    @(posedge core_clk);
    @(posedge core_clk);
    #1;
    hold_enable_high = 1'b0;
    check_command_path_back();
    run_case("full_scale");

    // coefficients survive the core resets
    for (int a = 0; a < 256; a += 17)
      read_register(12'(a), coefficients[a]);
    wait_responses();
  endtask

  // Watchdog

  initial begin
    realtime limit;
    #1;
    case (test_name)
      "overflow", "marker_drop": limit = 800_000.0 * period_ns;
      "tones": limit = 200_000.0 * period_ns;
      default: limit = 150_000.0 * period_ns;
    endcase
    #(limit);
    fail($sformatf("watchdog: %s still running after %0t", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  end

  // Clocks and test selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    stimulus_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    fabric_random = 32'h85EB_CA6B ^ (seed * 32'h0001_0003);
    ready_random = 32'hC2B2_AE35 ^ (seed * 32'h0003_0001);
    if (stimulus_random == 0) stimulus_random = 32'h1;
    if (fabric_random == 0) fabric_random = 32'h2;
    if (ready_random == 0) ready_random = 32'h3;
    fabric_phase_ns = 1.0 + real'(seed % 17);
    $display("test %s, seed %0d, core period %.3f ns, fabric period %.1f ns", test_name, seed, period_ns,
             fabric_period_ns);

    fork
      forever begin
        #(period_ns / 2.0) core_clk = ~core_clk;
      end
      begin
        #(fabric_phase_ns);
        forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "full_scale": test_full_scale();
      "impulse": test_impulse();
      "tones": test_tones();
      "config": test_config();
      "kbounds": test_kbounds();
      "overflow": test_overflow();
      "marker_drop": test_marker_drop();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(100);
    if (expected_reads.size() > 0)
      fail($sformatf("%0d read responses never came", expected_reads.size()));
    $display("%s: %0d samples, %0d responses, %0d words on the output, %0d errors", test_name, samples_seen,
             responses_seen, words_seen, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
