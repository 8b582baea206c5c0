// Top-level testbench of cwd_rx for the command path across core and fabric resets
`timescale 1ns/1ps

module cwd_rx_command_tb;

  localparam int ELEMENTS = 32;
  localparam int FIFO_DEPTH = 8;
  localparam int COEFFICIENTS = 256;
  localparam int CLEAR_LIMIT = 16;
  localparam int PRINTED_ERRORS = 4;

  // Ports

  logic                core_clk = 1'b0;
  logic                fabric_clk = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                fabric_rst_n = 1'b1;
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

  string       test_name = "core_reset_ready";
  int unsigned seed = 1;
  real         period_ns = 6.25;
  real         fabric_period_ns = 20.0;
  int          error_count = 0;
  int          group_errors = 0;

  typedef enum int {
    OTHER,
    READY_IN_CORE_RESET,
    READY_IN_FABRIC_RESET,
    READY_DROPPED,
    CLEAR_LATE,
    WRITE_LOST,
    NEVER_SENT,
    UNASKED_RESPONSE
  } rule_t;

  int rule_errors [rule_t];

  // Each sweep prints only the first few errors of each rule, because a
  // broken rule tends to repeat at every step.
  function automatic void fail(string message, rule_t rule = OTHER);
    error_count++;
    group_errors++;
    rule_errors[rule]++;
    if (rule_errors[rule] <= PRINTED_ERRORS)
      $error("%s", message);
    else if (rule_errors[rule] == PRINTED_ERRORS + 1)
      $display("further errors of rule %s in this sweep are counted but not shown", rule.name());
  endfunction

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  logic [31:0] fabric_random = 32'h2;

  // Core domain reset seen at the ports
  // The core domain is in reset from the second core edge that sees
  // core_rst_n low until the second edge that sees it high again.

  longint core_edges = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     core_in_reset = 1'b1;

  // Output monitor

  logic [11:0] pending_reads [$];
  logic [11:0] answered_addresses [$];
  logic [15:0] answered_values [$];

  always @(posedge core_clk) begin
    core_edges++;

    if (!core_in_reset && out_valid === 1'b1 && out_ready && out_tag === 1'b1 && out_data[47:40] == 8'h01) begin
      if (pending_reads.size() == 0) begin
        fail($sformatf("response %h from address %h that no read asked for", out_data[15:0], out_data[27:16]),
             UNASKED_RESPONSE);
      end else if (pending_reads[0] != out_data[27:16]) begin
        fail($sformatf("response from address %h where the read of %h was due, so no read asked for it",
                       out_data[27:16], pending_reads[0]), UNASKED_RESPONSE);
      end else begin
        void'(pending_reads.pop_front());
        answered_addresses.push_back(out_data[27:16]);
        answered_values.push_back(out_data[15:0]);
      end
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

  // Command words and packets

  typedef struct {
    logic [11:0] address;
    logic [15:0] value;
    int          words_taken;
    longint      header_epoch;
    realtime     header_time;
  } packet_t;

  typedef struct {
    logic [15:0] data;
    int          packet;
  } word_t;

  packet_t packets [$];
  word_t   word_queue [$];
  word_t   current_word;
  bit      word_taken = 1'b0;
  bit      streaming = 1'b0;
  int      stream_count = 0;
  int      stream_base = 12'h040;
  int      stream_span = 16;
  bit      payload_read_flag = 1'b0;

  task automatic queue_write(logic [11:0] address, logic [15:0] value);
    logic [31:0] draw;
    packet_t     packet;
    draw = xorshift(fabric_random);
    packet.address = address;
    packet.value = value;
    packet.words_taken = 0;
    packet.header_epoch = -1;
    packet.header_time = 0.0;
    packets.push_back(packet);
    word_queue.push_back('{{2'b10, draw[1:0], address}, packets.size() - 1});
    word_queue.push_back('{{1'b0, payload_read_flag | draw[2], draw[8:3], value[15:8]}, packets.size() - 1});
    word_queue.push_back('{{1'b0, payload_read_flag | draw[9], draw[15:10], value[7:0]}, packets.size() - 1});
  endtask

  task automatic queue_read(logic [11:0] address);
    logic [31:0] draw;
    draw = xorshift(fabric_random);
    word_queue.push_back('{{2'b11, draw[1:0], address}, -1});
  endtask

  // Each streamed packet carries a value never sent before in the run.
  task automatic queue_stream_packet();
    logic [11:0] address;
    address = 12'(stream_base + stream_count % stream_span);
    stream_count++;
    queue_write(address, 16'(stream_count * 16'h9E37 + seed));
  endtask

  always @(negedge fabric_clk) begin
    if (word_taken || !cmd_valid) begin
      word_taken = 1'b0;
      if (word_queue.size() == 0 && streaming)
        queue_stream_packet();
      if (word_queue.size() > 0) begin
        current_word = word_queue.pop_front();
        cmd_data <= current_word.data;
        cmd_valid <= 1'b1;
      end else begin
        cmd_data <= 16'(xorshift(fabric_random));
        cmd_valid <= 1'b0;
      end
    end
  end

  // Command path monitor
  // Either reset opens a clear, and the first fabric edge that finds
  // cmd_ready at 1 with both domains out of reset closes it. Each closed
  // clear starts a new epoch, and a packet whose header is taken in the
  // current epoch must land.

  longint  fabric_edges = 0;
  int      fabric_high_edges = 0;
  bit      clearing = 1'b1;
  longint  clear_epoch = 0;
  int      edges_since_rise = 0;
  int      clear_cycles = 0;
  int      clear_cycles_longest = 0;
  realtime clear_time_longest = 0.0;
  int      clears = 0;
  bit      clear_late_reported = 1'b0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime fabric_fall_time = 0.0;
  realtime later_rise_time = 0.0;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    clearing = 1'b1;
    edges_since_rise = 0;
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
    later_rise_time = $realtime;
  end

  always @(posedge fabric_rst_n)
    later_rise_time = $realtime;

  always @(negedge fabric_rst_n) begin
    fabric_fall_time = $realtime;
    clearing = 1'b1;
    edges_since_rise = 0;
  end

  function automatic void check_ready(bit fabric_in_reset);
    if ($isunknown(cmd_ready)) begin
      fail($sformatf("cmd_ready unknown at the fabric edge at %0t", $realtime));
    end else if (cmd_ready) begin
      if (!core_rst_n) begin
        fail($sformatf("cmd_ready 1 at a fabric edge %.2f ns after core_rst_n fell, with core_rst_n still low",
                       $realtime - core_fall_time), READY_IN_CORE_RESET);
      end else if (core_in_reset) begin
        fail($sformatf("cmd_ready 1 at a fabric edge while the core domain is in reset, %.2f ns after core_rst_n rose",
                       $realtime - core_rise_time), READY_IN_CORE_RESET);
      end else if (fabric_in_reset) begin
        fail($sformatf("cmd_ready 1 at a fabric edge in the fabric reset, %.2f ns after fabric_rst_n fell",
                       $realtime - fabric_fall_time), READY_IN_FABRIC_RESET);
      end else if (clearing) begin
        clearing = 1'b0;
        clear_epoch++;
        clears++;
        clear_cycles = edges_since_rise;
        if (clear_cycles > clear_cycles_longest)
          clear_cycles_longest = clear_cycles;
        if ($realtime - later_rise_time > clear_time_longest)
          clear_time_longest = $realtime - later_rise_time;
        clear_late_reported = 1'b0;
      end
    end else if (!clearing && streaming && core_rst_n && fabric_rst_n) begin
      // A stream of writes with the enable low never makes the decoder wait,
      // so at most two words are in the FIFO and it cannot be full. Reads do
      // wait for the output, and a run of them can fill it.
      fail($sformatf("cmd_ready fell to 0 at %0t, after it had risen from the clear and with no reset since",
                     $realtime), READY_DROPPED);
    end else if (clearing && core_rst_n && fabric_rst_n && edges_since_rise > CLEAR_LIMIT && !clear_late_reported) begin
      fail($sformatf("the clear has not completed %0d fabric cycles after the later reset rose", CLEAR_LIMIT),
           CLEAR_LATE);
      clear_late_reported = 1'b1;
    end
  endfunction

  always @(posedge fabric_clk) begin
    bit fabric_in_reset;
    fabric_edges++;
    if (!fabric_rst_n)
      fabric_high_edges = 0;
    else if (fabric_high_edges < 1000)
      fabric_high_edges++;
    fabric_in_reset = !fabric_rst_n || fabric_high_edges <= 2;
    if (core_rst_n && fabric_rst_n && edges_since_rise < 1000)
      edges_since_rise++;

    // The rules start at the third edge. From a random start the reset net
    // of a flop can be low from time 0, and the simulator then clears the
    // flop only at its first clock edge.
    if (fabric_edges > 2)
      check_ready(fabric_in_reset);

    if (cmd_valid && cmd_ready === 1'b1) begin
      word_taken = 1'b1;
      if (current_word.packet < 0) begin
        pending_reads.push_back(current_word.data[11:0]);
      end else begin
        if (packets[current_word.packet].words_taken == 0) begin
          packets[current_word.packet].header_epoch = clearing ? -1 : clear_epoch;
          packets[current_word.packet].header_time = $realtime;
        end
        packets[current_word.packet].words_taken++;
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

  task automatic wait_taken(int limit = 5000);
    int guard;
    guard = 0;
    while ((word_queue.size() > 0 || cmd_valid) && guard < limit) begin
      after_fabric_edge();
      guard++;
    end
    if (guard >= limit)
      fail($sformatf("command stream stalled with %0d words left", word_queue.size()));
  endtask

  task automatic wait_clear(string label);
    int guard;
    guard = 0;
    while (clearing && guard < 200) begin
      after_fabric_edge();
      guard++;
    end
    if (clearing)
      fail($sformatf("%s: cmd_ready still 0 200 fabric cycles after the resets", label));
  endtask

  task automatic fetch_response(logic [11:0] address, output logic [15:0] value);
    int guard;
    guard = 0;
    while (answered_addresses.size() == 0 && guard < 2000) begin
      after_core_edge();
      guard++;
    end
    if (answered_addresses.size() == 0) begin
      fail($sformatf("no response from address %h", address));
      value = 'x;
    end else begin
      void'(answered_addresses.pop_front());
      value = answered_values.pop_front();
    end
  endtask

  // Coefficient model and check
  // model holds what each coefficient read at its last check. A coefficient
  // may read its old value or any value sent to it since, and it must read
  // the last packet to it that was taken whole after the latest clear.

  logic [15:0] model [COEFFICIENTS];

  function automatic logic [15:0] initial_value(int address);
    return 16'(address * 16'h0107) ^ 16'h5A00 ^ 16'(seed * 16'h0031);
  endfunction

  function automatic void judge(string label, logic [11:0] address, logic [15:0] value);
    int  last_whole;
    bit  sent;
    last_whole = -1;
    sent = 1'b0;
    foreach (packets[i]) begin
      if (packets[i].address == address) begin
        if (packets[i].value == value)
          sent = 1'b1;
        if (packets[i].header_epoch == clear_epoch && packets[i].words_taken == 3)
          last_whole = i;
      end
    end
    if ($isunknown(value))
      fail($sformatf("%s: coefficient %h reads %h", label, address, value));
    else if (last_whole >= 0 && value != packets[last_whole].value)
      fail($sformatf("%s: coefficient %h reads %h, but its write of %h was taken after the clear and is lost",
                     label, address, value, packets[last_whole].value), WRITE_LOST);
    else if (last_whole < 0 && value != model[address] && !sent)
      fail($sformatf("%s: coefficient %h reads %h, a value never sent to it (old value %h)",
                     label, address, value, model[address]), NEVER_SENT);
    model[address] = value;
  endfunction

  // Reads back every coefficient that a packet of the list addressed.
  task automatic check_packets(string label);
    logic [11:0] addresses [$];
    bit          listed [COEFFICIENTS];
    logic [15:0] value;

    wait_taken();
    wait_core(40);
    foreach (packets[i])
      if (packets[i].address < COEFFICIENTS && !listed[packets[i].address]) begin
        listed[packets[i].address] = 1'b1;
        addresses.push_back(packets[i].address);
      end
    foreach (addresses[i])
      queue_read(addresses[i]);
    foreach (addresses[i]) begin
      fetch_response(addresses[i], value);
      judge(label, addresses[i], value);
    end
    packets.delete();
  endtask

  task automatic check_all(string label);
    logic [15:0] value;
    wait_taken();
    wait_core(40);
    for (int a = 0; a < COEFFICIENTS; a++)
      queue_read(12'(a));
    for (int a = 0; a < COEFFICIENTS; a++) begin
      fetch_response(12'(a), value);
      if (value !== model[a])
        fail($sformatf("%s: coefficient %h reads %h, %h expected", label, a, value, model[a]));
    end
  endtask

  // Both resets fall shortly after time 0, so that every asynchronous clear
  // is already waiting for the edge. The design's assertions wait until the
  // core reset has taken effect, because a random start state means nothing
  // before that.
  task automatic power_up();
    $assertoff(0, dut);
    #0.5;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_core(8);
    $asserton(0, dut);
    repeat (4) after_fabric_edge();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_clear("power-up");
    for (int a = 0; a < COEFFICIENTS; a++) begin
      model[a] = 'x;
      queue_write(12'(a), initial_value(a));
    end
    check_packets("load");
  endtask

  // Reset cases
  // A case is a list of port pulses, timed from a fabric edge while the
  // sender streams writes at full rate. The stream goes on until four
  // packets have been taken whole after the clear, and the coefficients they
  // address are then read back.

  typedef struct {
    bit  core;
    real fall;
    real length;
  } pulse_t;

  int  cases_run = 0;
  real phase_start;

  // Moves a port change at least 0.02 ns away from every rising edge of both
  // clocks, because a change at the very instant of an edge leaves the order
  // in which the bench and the design sample the port to the simulator.
  function automatic real away_from_edges(real at);
    real core_phase;
    real fabric_phase;
    for (int tries = 0; tries < 8; tries++) begin
      core_phase = at - period_ns / 2.0;
      core_phase -= period_ns * $floor(core_phase / period_ns);
      fabric_phase = at - fabric_period_ns / 2.0;
      fabric_phase -= fabric_period_ns * $floor(fabric_phase / fabric_period_ns);
      if (core_phase < 0.02 || core_phase > period_ns - 0.02 || fabric_phase < 0.02 ||
          fabric_phase > fabric_period_ns - 0.02)
        at += 0.03;
    end
    return at;
  endfunction

  task automatic drive_reset(bit core, logic level);
    if (core)
      core_rst_n = level;
    else
      fabric_rst_n = level;
  endtask

  task automatic reset_case(string label, pulse_t pulses [$]);
    real    times [$];
    bit     ports [$];
    logic   levels [$];
    real    reference;
    real    target;
    real    shift;
    int     guard;
    int     whole;

    // A fall before the reference edge moves the case on by whole fabric
    // periods, which keeps its phase.
    shift = 0.0;
    foreach (pulses[i])
      while (pulses[i].fall + shift < 0.0)
        shift += fabric_period_ns;

    // port changes in time order
    foreach (pulses[i]) begin
      times.push_back(pulses[i].fall + shift);
      ports.push_back(pulses[i].core);
      levels.push_back(1'b0);
      times.push_back(pulses[i].fall + shift + pulses[i].length);
      ports.push_back(pulses[i].core);
      levels.push_back(1'b1);
    end
    for (int i = 1; i < times.size(); i++)
      for (int j = i; j > 0 && times[j] < times[j - 1]; j--) begin
        real  time_swap;
        bit   port_swap;
        logic level_swap;
        time_swap = times[j];
        times[j] = times[j - 1];
        times[j - 1] = time_swap;
        port_swap = ports[j];
        ports[j] = ports[j - 1];
        ports[j - 1] = port_swap;
        level_swap = levels[j];
        levels[j] = levels[j - 1];
        levels[j - 1] = level_swap;
      end

    streaming = 1'b1;
    repeat (6) after_fabric_edge();
    @(posedge fabric_clk);
    reference = $realtime;
    foreach (times[i]) begin
      target = away_from_edges(reference + times[i]);
      if (target > $realtime)
        #(target - $realtime);
      drive_reset(ports[i], levels[i]);
    end
    wait_clear(label);

    guard = 0;
    whole = 0;
    while (whole < 4 && guard < 200) begin
      after_fabric_edge();
      guard++;
      whole = 0;
      foreach (packets[i])
        if (packets[i].header_epoch == clear_epoch && packets[i].words_taken == 3)
          whole++;
    end
    if (whole < 4)
      fail($sformatf("%s: only %0d packets taken in 200 fabric cycles after the clear", label, whole));
    streaming = 1'b0;
    check_packets(label);
    cases_run++;
  endtask

  function automatic string port_name(bit core);
    if (core)
      return "core";
    return "fabric";
  endfunction

  function automatic real minimum_length(bit core);
    return core ? 4.0 * period_ns : 4.0 * fabric_period_ns;
  endfunction

  // One reset, its fall swept over a fabric period in half-nanosecond steps,
  // so that its fall and rise meet every phase of both clocks.
  task automatic sweep_alone(bit core, real length);
    pulse_t pulses [$];
    real    fall;
    for (int step = 0; step < 40; step++) begin
      fall = phase_start + 0.5 * step;
      pulses = '{'{core, fall, length}};
      reset_case($sformatf("%s reset of %.2f ns at %.2f ns", port_name(core), length, fall), pulses);
    end
  endtask

  task automatic sweep_both(real core_length, real fabric_offset, real fabric_length);
    pulse_t pulses [$];
    real    fall;
    for (int step = 0; step < 40; step++) begin
      fall = phase_start + 0.5 * step;
      pulses = '{'{1'b1, fall, core_length}, '{1'b0, fall + fabric_offset, fabric_length}};
      reset_case($sformatf("core reset of %.2f ns at %.2f ns, fabric reset of %.2f ns at %.2f ns", core_length,
                           fall, fabric_length, fall + fabric_offset), pulses);
    end
  endtask

  // A second reset falls while the clear after the first one runs, at a
  // delay swept from the first one's rise to past the clear's bound.
  task automatic sweep_during_clear(bit first_core, bit second_core, real step_ns);
    pulse_t pulses [$];
    real    first_length;
    real    second_fall;
    first_length = minimum_length(first_core);
    for (real delay = step_ns / 2.0; delay < (CLEAR_LIMIT + 2) * fabric_period_ns; delay += step_ns) begin
      second_fall = phase_start + first_length + delay;
      pulses = '{'{first_core, phase_start, first_length}, '{second_core, second_fall, minimum_length(second_core)}};
      reset_case($sformatf("%s reset %.2f ns after the %s reset rose", port_name(second_core), delay,
                           port_name(first_core)), pulses);
    end
  endtask

  int      longest_cycles_all = 0;
  realtime longest_time_all = 0.0;

  function automatic void start_group();
    cases_run = 0;
    clears = 0;
    clear_cycles_longest = 0;
    clear_time_longest = 0.0;
    group_errors = 0;
    rule_errors.delete();
  endfunction

  function automatic void report_group(string label);
    $display("%s: %0d cases, %0d clears, longest %0d fabric cycles (%.2f ns) from the later rise, %0d errors",
             label, cases_run, clears, clear_cycles_longest, clear_time_longest, group_errors);
    if (clear_cycles_longest > longest_cycles_all)
      longest_cycles_all = clear_cycles_longest;
    if (clear_time_longest > longest_time_all)
      longest_time_all = clear_time_longest;
    start_group();
  endfunction

  function automatic void report_longest(string label);
    $display("%s: longest clear %0d fabric cycles (%.2f ns) after the later reset rose, limit %0d cycles",
             label, longest_cycles_all, longest_time_all, CLEAR_LIMIT);
  endfunction

  // cmd_ready around a core reset
  // Case a: a core reset alone while the sender streams. Case b: a core reset
  // that falls while the clear after a fabric reset runs.

  task automatic test_core_reset_ready();
    power_up();
    start_group();

    sweep_alone(1'b1, minimum_length(1'b1));
    report_group("core reset of minimum length");
    sweep_alone(1'b1, 12.0 * fabric_period_ns + 3.3);
    report_group("core reset of 12 fabric cycles");
    sweep_during_clear(1'b0, 1'b1, 2.3);
    report_group("core reset during the clear after a fabric reset");

    check_all("after the core resets");
    report_longest("core_reset_ready");
  endtask

  // Both resets, alone and together, and resets during a clear

  task automatic test_reset_phases();
    power_up();
    start_group();

    sweep_alone(1'b0, minimum_length(1'b0));
    report_group("fabric reset of minimum length");
    sweep_alone(1'b0, 7.0 * fabric_period_ns + 13.1);
    report_group("fabric reset of 7.7 fabric cycles");

    sweep_both(minimum_length(1'b1), 0.0, minimum_length(1'b0));
    report_group("both resets falling together");
    sweep_both(minimum_length(1'b1), 70.3, minimum_length(1'b0));
    report_group("fabric reset falling as the core reset rises");
    sweep_both(30.0 * period_ns + 1.1, -9.7, minimum_length(1'b0));
    report_group("long core reset around a fabric reset");
    sweep_both(minimum_length(1'b1), -61.9, minimum_length(1'b0) + 17.3);
    report_group("core reset inside a fabric reset");

    sweep_during_clear(1'b1, 1'b0, 4.7);
    report_group("fabric reset during the clear after a core reset");
    sweep_during_clear(1'b1, 1'b1, 4.7);
    report_group("core reset during the clear after a core reset");
    sweep_during_clear(1'b0, 1'b0, 4.7);
    report_group("fabric reset during the clear after a fabric reset");

    check_all("after the resets");
    report_longest("reset_phases");
  endtask

  // Fabric reset under the core's read
  // The bench cannot see when the core takes a FIFO word, so the fall of
  // fabric_rst_n sweeps, in quarter-nanosecond steps, from the transfer of a
  // write's header to several core cycles past the transfer of its low byte.
  // At every fall one part of each FIFO word keeps its old value for 1 ns,
  // as a late clear of that part would. The payload words carry bit 14 set,
  // so a word that takes bit 13 early becomes a read header.

  localparam logic [11:0] SKEW_TARGET = 12'h023;
  localparam logic [15:0] SKEW_VALUE = 16'h1234;

  int          skew_mode = 0;
  logic [13:0] storage_before [FIFO_DEPTH];
  logic [13:0] storage_skewed [FIFO_DEPTH];
  event        skew_begin;

  // The sign-off's mutant runs see the design as one flattened module, so
  // they build the bench with NO_STORAGE_FORCE and leave this test out.
`ifndef NO_STORAGE_FORCE
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_skew
    always @(skew_begin) begin
      logic [13:0] settled;
      #0.001;
      settled = dut.u_command.u_fifo.storage[entry];
      if (skew_mode == 1)
        storage_skewed[entry] = {storage_before[entry][13], settled[12:0]};
      else
        storage_skewed[entry] = {settled[13], storage_before[entry][12:0]};
      force dut.u_command.u_fifo.storage[entry] = storage_skewed[entry];
      #0.999;
      release dut.u_command.u_fifo.storage[entry];
    end
  end

  task automatic skewed_fabric_reset(int mode);
    for (int e = 0; e < FIFO_DEPTH; e++)
      storage_before[e] = dut.u_command.u_fifo.storage[e];
    skew_mode = mode;
    fabric_rst_n = 1'b0;
    -> skew_begin;
  endtask
`else
  task automatic skewed_fabric_reset(int mode);
    fail("fabric_reset_skew needs the force on the FIFO words, which NO_STORAGE_FORCE leaves out");
    fabric_rst_n = 1'b0;
  endtask
`endif

  function automatic string late_bits(int mode);
    if (mode == 1)
      return "bit 13";
    return "bits 12:0";
  endfunction

  task automatic test_fabric_reset_skew();
    logic [15:0] old_value;
    int          landed [3];
    int          dropped [3];
    int          mixed [3];
    real         window;
    realtime     header_edge;
    int          packet;
    string       label;

    power_up();
    old_value = model[SKEW_TARGET];
    payload_read_flag = 1'b1;
    window = 2.0 * fabric_period_ns + 8.0 * period_ns;

    for (int mode = 1; mode <= 2; mode++) begin
      start_group();
      landed[mode] = 0;
      dropped[mode] = 0;
      mixed[mode] = 0;
      for (real offset = phase_start; offset < window; offset += 0.25) begin
        label = $sformatf("fabric reset %.2f ns after the header of %h to %h, %s 1 ns late", offset, SKEW_VALUE,
                          SKEW_TARGET, late_bits(mode));
        if (model[SKEW_TARGET] != old_value) begin
          queue_write(SKEW_TARGET, old_value);
          check_packets($sformatf("%s, restoring %h", label, old_value));
        end

        // header taken at the next fabric edge
        after_fabric_edge();
        queue_write(SKEW_TARGET, SKEW_VALUE);
        packet = packets.size() - 1;
        @(posedge fabric_clk);
        header_edge = $realtime;
        #(away_from_edges(header_edge + offset) - header_edge);
        skewed_fabric_reset(mode);
        #(4.0 * fabric_period_ns);
        fabric_rst_n = 1'b1;
        wait_clear(label);
        if (packets[packet].header_time != header_edge)
          fail($sformatf("%s: header taken at %0t, not at the reference edge", label, packets[packet].header_time));
        check_packets(label);
        if (model[SKEW_TARGET] == SKEW_VALUE)
          landed[mode]++;
        else if (model[SKEW_TARGET] == old_value)
          dropped[mode]++;
        else
          mixed[mode]++;
        cases_run++;
      end
      $display("fabric_reset_skew: %s late, the write landed after %0d falls, dropped after %0d, other after %0d",
               late_bits(mode), landed[mode], dropped[mode], mixed[mode]);
      if (landed[mode] == 0 || dropped[mode] == 0)
        fail("the sweep did not cross the decode of the low byte");
      report_group($sformatf("fabric resets with %s late", late_bits(mode)));
    end
    payload_read_flag = 1'b0;
    check_all("after the skewed fabric resets");
  endtask

  // Watchdog

  initial begin
    #1;
    #(3_000_000.0);
    fail($sformatf("watchdog: %s still running after %0t", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  end

  // Clocks and test selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    fabric_random = 32'h85EB_CA6B ^ (seed * 32'h0001_0003);
    if (fabric_random == 0) fabric_random = 32'h2;
    // Seeds shift the sweeps by a fraction of their step.
    phase_start = 0.13 + 0.07 * (seed % 7);
    $display("test %s, seed %0d, core period %.3f ns, fabric period %.1f ns", test_name, seed, period_ns,
             fabric_period_ns);

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
    join_none

    case (test_name)
      "core_reset_ready": test_core_reset_ready();
      "reset_phases": test_reset_phases();
      "fabric_reset_skew": test_fabric_reset_skew();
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
