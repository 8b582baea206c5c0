// Unit testbench of the output stage (cwd_output) against a queue model

`define WAIT_UNTIL(condition, limit, what) \
  for (int waited = 0; !(condition); waited++) begin \
    if (waited == (limit)) begin \
      error_count++; \
      $error("edge %0d: timed out after %0d cycles waiting for %s", edge_count, waited, what); \
      finish_run(); \
    end \
    @(negedge clk); \
  end

module cwd_output_tb;

  parameter int CAPACITY = 512;
  localparam int LEVEL_WIDTH = $clog2(CAPACITY) + 1;
  localparam int WRAP = 1 << LEVEL_WIDTH;
  localparam int BANK_WORDS = 256;
  localparam int ERRORS_SHOWN = 20;

  localparam logic [11:0] ADDRESS_STATUS = 12'h105;
  localparam logic [11:0] ADDRESS_LEVEL = 12'h106;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h108;

  typedef struct packed {
    logic [47:0] data;
    logic        marker;
  } sample_entry;

  typedef struct packed {
    logic [11:0] address;
    logic [15:0] data;
    longint      taken_edge;
  } response_entry;

  typedef enum int {WORD_SAMPLE, WORD_RESPONSE, WORD_MARKER, WORD_UNKNOWN} word_kind;
  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM, READY_PATTERN} ready_kind;
  typedef enum int {DIRECT_NONE, DIRECT_DROP_TRANSFER, DIRECT_DROP_CLEAR, DIRECT_DROP_READ} direct_kind;

  // Ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   dp_en = 1'b0;
  logic                   dc_valid = 1'b0;
  logic [23:0]            dc_i = '0;
  logic [23:0]            dc_q = '0;
  logic                   dc_marker = 1'b0;
  logic                   resp_valid = 1'b0;
  logic [11:0]            resp_addr = '0;
  logic [15:0]            resp_data = '0;
  logic                   resp_ready;
  logic [47:0]            out_data;
  logic                   out_tag;
  logic                   out_valid;
  logic                   out_ready = 1'b0;
  logic                   overflow;
  logic                   overflow_clear = 1'b0;
  logic [15:0]            dropped;
  logic                   dropped_read = 1'b0;
  logic [LEVEL_WIDTH-1:0] level;

  cwd_output dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .dp_en          (dp_en),
    .dc_valid       (dc_valid),
    .dc_i           (dc_i),
    .dc_q           (dc_q),
    .dc_marker      (dc_marker),
    .resp_valid     (resp_valid),
    .resp_addr      (resp_addr),
    .resp_data      (resp_data),
    .resp_ready     (resp_ready),
    .out_data       (out_data),
    .out_tag        (out_tag),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .overflow       (overflow),
    .overflow_clear (overflow_clear),
    .dropped        (dropped),
    .dropped_read   (dropped_read),
    .level          (level)
  );

  always #5 clk = ~clk;

  // Random numbers of our own, so that both simulators see one stimulus
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic int random_below(int limit);
    return random_word() % limit;
  endfunction

  // Stimulus settings, changed by the sequence at falling edges
  int        arrivals_left = 0;
  int        arrive_percent = 0;
  ready_kind ready_mode = READY_LOW;
  int        ready_percent = 50;
  bit [15:0] ready_pattern = 16'b1;
  int        ready_pattern_length = 1;
  int        freeze_percent = 0;
  int        response_percent = 0;
  int        dropped_read_percent = 25;
  int        marker_percent = 10;
  int        clear_percent = 0;
  bit        respond_at_marker = 1'b0;
  direct_kind direct_request = DIRECT_NONE;
  bit        clear_request = 1'b0;
  bit        reset_request = 1'b1;

  // Queue model
  sample_entry   samples[$];
  response_entry responses[$];
  bit            marker_sent;
  bit            marker_carry;
  bit            model_overflow;
  logic [15:0]   model_dropped;
  longint        stored_total;
  longint        popped_total;
  longint        edge_count;

  // Totals kept across a core reset
  longint        stored_total_all;
  longint        popped_total_all;
  longint        cover_stored_wraps_all;
  longint        cover_popped_wraps_all;

  // Values before the edge, which a read started in this cycle takes
  logic [15:0]   model_dropped_before;
  int            level_before;
  bit            overflow_before;

  // Driver state
  int            freeze_run;
  int            ready_phase;
  bit            read_pending;
  logic [11:0]   read_address;
  logic [15:0]   response_expected;
  int            stalled_cycles;
  int            transfer_streak;

  // Port values at the last edge
  bit            last_valid;
  bit            last_ready;
  bit            last_transfer;
  logic          last_tag;
  logic [47:0]   last_data;

  // Internal counters at the last edge, and the edges of their last steps
  logic [LEVEL_WIDTH-1:0] last_stored_count;
  logic [LEVEL_WIDTH-1:0] last_issued_count;
  logic [LEVEL_WIDTH-1:0] last_queued_count;
  logic [LEVEL_WIDTH-1:0] last_popped_count;
  longint        last_write_edge = -100;
  longint        last_read_edge = -100;
  longint        write_step_edge = -100;
  longint        read_step_edge = -100;

  // Coverage
  longint cover_drops;
  longint cover_drop_with_transfer;
  longint cover_drop_at_read;
  longint cover_drop_with_clear;
  longint cover_saturated_drops;
  longint cover_saturated_reads;
  longint cover_marker_carried;
  longint cover_at_capacity;
  longint cover_stored_wraps;
  longint cover_popped_wraps;
  longint cover_counter_wraps[4];
  longint cover_write_steps;
  longint cover_read_steps;
  longint cover_write_step_by_read;
  longint cover_read_step_by_write;
  longint cover_response_in_marker;
  longint cover_response_first;
  longint cover_frozen_arrivals;
  longint cover_streaming;
  longint cover_bank_writes[2];
  longint cover_bank_reads[2];
  longint cover_resets;

  int error_count;

  task automatic fail(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $error("edge %0d: %s", edge_count, message);
    end
  endtask

  function automatic word_kind classify(logic tag, logic [47:0] data);
    if (!tag) begin
      return WORD_SAMPLE;
    end
    if (data[47:40] == 8'h01) begin
      return WORD_RESPONSE;
    end
    if (data[47:40] == 8'h02) begin
      return WORD_MARKER;
    end
    return WORD_UNKNOWN;
  endfunction

  // Model state after a core reset
  task automatic clear_model();
    samples.delete();
    responses.delete();
    marker_sent = 1'b0;
    marker_carry = 1'b0;
    model_overflow = 1'b0;
    model_dropped = '0;
    stored_total = 0;
    popped_total = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_transfer = 1'b0;
    transfer_streak = 0;
    last_stored_count = '0;
    last_issued_count = '0;
    last_queued_count = '0;
    last_popped_count = '0;
  endtask

  // Port checks, on the values that the last edge left
  task automatic check_ports();
    word_kind kind;

    if ($isunknown({out_valid, resp_ready, overflow, level, dropped})) begin
      fail("unknown control output");
    end
    if (out_valid && $isunknown({out_tag, out_data})) begin
      fail("unknown output word");
    end

    if (int'(level) != samples.size()) begin
      fail($sformatf("LEVEL %0d, model holds %0d", level, samples.size()));
    end
    if (int'(level) > CAPACITY) begin
      fail($sformatf("LEVEL %0d above the capacity", level));
    end
    if (overflow != model_overflow) begin
      fail($sformatf("OVERFLOW %0b, model %0b", overflow, model_overflow));
    end
    if (dropped != model_dropped) begin
      fail($sformatf("DROPPED %04h, model %04h", dropped, model_dropped));
    end

    if (last_valid && !last_ready && (!out_valid || out_tag != last_tag || out_data != last_data)) begin
      fail("output word changed while out_ready was low");
    end

    // One word a cycle while the uplink takes every word and samples wait
    if (last_ready && transfer_streak >= 4 && samples.size() >= 8) begin
      cover_streaming++;
      if (!out_valid) begin
        fail($sformatf("no word on the output after %0d in a row, with %0d samples held",
                       transfer_streak, samples.size()));
      end
    end

    if (out_valid && (!last_valid || last_transfer)) begin
      kind = classify(out_tag, out_data);
      if (kind != WORD_RESPONSE && responses.size() > 0 && responses[0].taken_edge < edge_count - 1) begin
        fail($sformatf("a response taken at edge %0d waits while a %s goes out",
                       responses[0].taken_edge, kind == WORD_MARKER ? "marker" : "sample"));
      end
      case (kind)
        WORD_RESPONSE: begin
          if (responses.size() == 0) begin
            fail($sformatf("response %h with none taken", out_data));
          end else if (out_data[39:0] != {12'h000, responses[0].address, responses[0].data}) begin
            fail($sformatf("response %h, expected address %03h data %04h",
                           out_data, responses[0].address, responses[0].data));
          end else if (samples.size() > 0 && !(samples[0].marker && !marker_sent)) begin
            cover_response_first++;
          end
        end
        WORD_MARKER: begin
          if (out_data[39:0] != '0) begin
            fail($sformatf("marker word %h", out_data));
          end
          if (samples.size() == 0 || !samples[0].marker || marker_sent) begin
            fail("marker with no marked sample next");
          end
        end
        WORD_SAMPLE: begin
          if (samples.size() == 0) begin
            fail($sformatf("sample %h with none stored", out_data));
          end else begin
            if (out_data != samples[0].data) begin
              fail($sformatf("sample %0d is %h, expected %h", popped_total, out_data, samples[0].data));
            end
            if (samples[0].marker && !marker_sent) begin
              fail($sformatf("sample %0d without its marker", popped_total));
            end
          end
        end
        default: fail($sformatf("unknown word %h with tag 1", out_data));
      endcase
    end
  endtask

  // The four counters run modulo twice the capacity. None may pass the one
  // ahead of it, and a read never reaches the slot of a held sample.
  task automatic check_counters();
    logic [LEVEL_WIDTH-1:0] stored_count;
    logic [LEVEL_WIDTH-1:0] issued_count;
    logic [LEVEL_WIDTH-1:0] queued_count;
    logic [LEVEL_WIDTH-1:0] popped_count;
    logic [LEVEL_WIDTH-1:0] model_stored;
    logic [LEVEL_WIDTH-1:0] model_popped;
    bit wrote;
    bit read;

    stored_count = dut.stored_count;
    issued_count = dut.issued_count;
    queued_count = dut.queued_count;
    popped_count = dut.popped_count;
    model_stored = LEVEL_WIDTH'(stored_total);
    model_popped = LEVEL_WIDTH'(popped_total);

    if (LEVEL_WIDTH'(stored_count - issued_count) > CAPACITY
        || LEVEL_WIDTH'(issued_count - queued_count) > CAPACITY
        || LEVEL_WIDTH'(queued_count - popped_count) > CAPACITY
        || LEVEL_WIDTH'(stored_count - popped_count) > CAPACITY) begin
      fail($sformatf("counters out of order: stored %0d issued %0d queued %0d popped %0d",
                     stored_count, issued_count, queued_count, popped_count));
    end
    if (LEVEL_WIDTH'(popped_count - model_popped) > 1) begin
      fail($sformatf("popped_count %0d, model has sent %0d", popped_count, model_popped));
    end
    if (LEVEL_WIDTH'(model_stored - stored_count) > 1) begin
      fail($sformatf("stored_count %0d, model has stored %0d", stored_count, model_stored));
    end

    wrote = stored_count != last_stored_count;
    read = issued_count != last_issued_count;
    if (wrote && read) begin
      fail("a read and a write in one cycle");
    end
    if (stored_count == '0 && last_stored_count == '1) cover_counter_wraps[0]++;
    if (issued_count == '0 && last_issued_count == '1) cover_counter_wraps[1]++;
    if (queued_count == '0 && last_queued_count == '1) cover_counter_wraps[2]++;
    if (popped_count == '0 && last_popped_count == '1) cover_counter_wraps[3]++;

    // Bank steps, and the nearest access of the other kind
    if (wrote) begin
      last_write_edge = edge_count;
      if (edge_count - read_step_edge <= 2) begin
        cover_read_step_by_write++;
        read_step_edge = -100;
      end
      if (stored_count % BANK_WORDS == 0) begin
        cover_write_steps++;
        if (edge_count - last_read_edge <= 2) begin
          cover_write_step_by_read++;
        end else begin
          write_step_edge = edge_count;
        end
      end
    end
    if (read) begin
      last_read_edge = edge_count;
      if (edge_count - write_step_edge <= 2) begin
        cover_write_step_by_read++;
        write_step_edge = -100;
      end
      if (issued_count % BANK_WORDS == 0) begin
        cover_read_steps++;
        if (edge_count - last_write_edge <= 2) begin
          cover_read_step_by_write++;
        end else begin
          read_step_edge = edge_count;
        end
      end
    end

    last_stored_count = stored_count;
    last_issued_count = issued_count;
    last_queued_count = queued_count;
    last_popped_count = popped_count;
  endtask

  // Model step for the edge, from the values before it
  task automatic update_model();
    bit arrival;
    bit transfer;
    bit drop;
    int count_before;
    word_kind kind;

    arrival = dc_valid && dp_en;
    transfer = out_valid && out_ready;
    count_before = samples.size();
    drop = arrival && count_before == CAPACITY;

    if (transfer) begin
      kind = classify(out_tag, out_data);
      case (kind)
        WORD_RESPONSE: begin
          if (responses.size() > 0) begin
            void'(responses.pop_front());
          end
          if (marker_sent) begin
            cover_response_in_marker++;
          end
        end
        WORD_MARKER: marker_sent = 1'b1;
        WORD_SAMPLE: begin
          if (samples.size() > 0) begin
            void'(samples.pop_front());
          end
          marker_sent = 1'b0;
          popped_total++;
          if (popped_total % WRAP == 0) begin
            cover_popped_wraps++;
          end
        end
        default: ;
      endcase
    end

    if (resp_valid && resp_ready) begin
      responses.push_back('{address: resp_addr, data: response_expected, taken_edge: edge_count});
    end

    if (drop) begin
      cover_drops++;
      marker_carry |= dc_marker;
      if (transfer && !out_tag) cover_drop_with_transfer++;
      if (dropped_read) cover_drop_at_read++;
      if (overflow_clear) cover_drop_with_clear++;
      if (model_dropped == 16'hffff) cover_saturated_drops++;
    end else if (arrival) begin
      if (marker_carry) begin
        cover_marker_carried++;
      end
      samples.push_back('{data: {dc_i, dc_q}, marker: dc_marker | marker_carry});
      marker_carry = 1'b0;
      stored_total++;
      if (stored_total % WRAP == 0) begin
        cover_stored_wraps++;
      end
      if (samples.size() == CAPACITY) begin
        cover_at_capacity++;
      end
    end

    if (dropped_read) begin
      if (model_dropped == 16'hffff) cover_saturated_reads++;
      model_dropped = {15'd0, drop};
    end else if (drop && model_dropped != 16'hffff) begin
      model_dropped = model_dropped + 16'd1;
    end

    if (drop) begin
      model_overflow = 1'b1;
    end else if (overflow_clear) begin
      model_overflow = 1'b0;
    end

    if (transfer || !out_ready || !dp_en || (samples.size() == 0 && responses.size() == 0 && !resp_valid)) begin
      stalled_cycles = 0;
    end else begin
      stalled_cycles++;
      if (stalled_cycles == 64) begin
        fail("no word leaves in 64 ready cycles while words wait");
      end
    end

    transfer_streak = transfer ? transfer_streak + 1 : 0;
    last_valid = out_valid;
    last_ready = out_ready;
    last_transfer = transfer;
    last_tag = out_tag;
    last_data = out_data;
  endtask

  // Inputs for the next cycle, as the DC canceller and the command block
  // would drive them
  task automatic drive();
    bit          next_enable;
    bit          next_ready;
    bit          next_clear;
    bit          response_busy;
    bit          start_read;
    logic [11:0] start_address;
    bit          arrive;
    bit          written;
    direct_kind  directed;

    if (freeze_run > 0) begin
      freeze_run--;
      next_enable = 1'b0;
    end else if (chance(freeze_percent)) begin
      freeze_run = random_below(12);
      next_enable = 1'b0;
    end else begin
      next_enable = 1'b1;
    end

    case (ready_mode)
      READY_LOW: next_ready = 1'b0;
      READY_HIGH: next_ready = 1'b1;
      READY_RANDOM: next_ready = chance(ready_percent);
      default: begin
        next_ready = ready_pattern[ready_phase];
        ready_phase = (ready_phase + 1) % ready_pattern_length;
      end
    endcase

    next_clear = clear_request || chance(clear_percent);
    clear_request = 1'b0;

    // Response register of the command block
    if (read_pending) begin
      case (read_address)
        ADDRESS_DROPPED: begin
          resp_data <= dropped;
          response_expected = model_dropped_before;
        end
        ADDRESS_LEVEL: begin
          resp_data <= 16'(level);
          response_expected = 16'(level_before);
        end
        ADDRESS_STATUS: begin
          resp_data <= {15'd0, overflow};
          response_expected = {15'd0, overflow_before};
        end
        default: begin
          response_expected = 16'(random_word());
          resp_data <= response_expected;
        end
      endcase
      resp_addr <= read_address;
      resp_valid <= 1'b1;
      response_busy = 1'b1;
    end else if (resp_valid && resp_ready) begin
      resp_valid <= 1'b0;
      response_busy = 1'b0;
    end else begin
      response_busy = resp_valid;
    end

    start_read = 1'b0;
    start_address = 12'(random_word());
    if (!response_busy) begin
      if (chance(response_percent)) begin
        start_read = 1'b1;
        if (chance(dropped_read_percent)) begin
          start_address = ADDRESS_DROPPED;
        end else if (chance(30)) begin
          start_address = ADDRESS_LEVEL;
        end else if (chance(30)) begin
          start_address = ADDRESS_STATUS;
        end
      end else if (respond_at_marker && out_valid && classify(out_tag, out_data) == WORD_MARKER) begin
        start_read = 1'b1;
      end
    end

    // Sample from the DC canceller, whose valid and data load only in an
    // enabled cycle and otherwise hold. A sample arrives only after the
    // stage has written the one before it into the buffer. The chip's 2,048
    // cycles a sample always allow that, and the specification does not ask
    // the stage to hold two. A directed drop against a transfer waits for a
    // sample on the output and sends a marker ahead of it.
    written = dut.stored_count == LEVEL_WIDTH'(stored_total);
    directed = DIRECT_NONE;
    arrive = 1'b0;
    if (direct_request == DIRECT_DROP_TRANSFER && out_valid && out_tag && !out_ready) begin
      next_ready = 1'b1;
    end else if (dp_en) begin
      if (direct_request != DIRECT_NONE) begin
        if (samples.size() == CAPACITY && written
            && (direct_request != DIRECT_DROP_TRANSFER || (out_valid && !out_tag && !out_ready))
            && (direct_request != DIRECT_DROP_READ || !response_busy)) begin
          directed = direct_request;
          direct_request = DIRECT_NONE;
          arrive = 1'b1;
        end
      end else begin
        arrive = arrivals_left != 0 && written && chance(arrive_percent);
      end
    end

    case (directed)
      DIRECT_DROP_TRANSFER: next_ready = 1'b1;
      DIRECT_DROP_CLEAR: next_clear = 1'b1;
      DIRECT_DROP_READ: begin
        start_read = 1'b1;
        start_address = ADDRESS_DROPPED;
      end
      default: ;
    endcase
    if (directed != DIRECT_NONE) begin
      start_read = start_read && directed == DIRECT_DROP_READ;
      next_enable = 1'b1;
      freeze_run = 0;
    end

    if (dp_en) begin
      if (arrive) begin
        dc_valid <= 1'b1;
        dc_i <= 24'(random_word());
        dc_q <= 24'(random_word());
        dc_marker <= chance(marker_percent);
        if (arrivals_left > 0) begin
          arrivals_left--;
        end
      end else begin
        dc_valid <= 1'b0;
        dc_i <= 24'(random_word());
        dc_q <= 24'(random_word());
        dc_marker <= random_word() % 2;
      end
    end else if (dc_valid && next_enable) begin
      cover_frozen_arrivals++;
    end

    read_pending <= start_read;
    read_address <= start_address;
    dropped_read <= start_read && start_address == ADDRESS_DROPPED;
    overflow_clear <= next_clear;
    out_ready <= next_ready;
    dp_en <= next_enable;
  endtask

  // Bank ports of the two-bank buffer, as the macros will take them at the
  // next edge. Sample n is in bank n[8] at address n[7:0], and one bank at
  // most is enabled. Verilator resolves the bank names even where a generate
  // condition is false, so the block needs TWO_BANKS defined as well.
`ifdef TWO_BANKS
  if (CAPACITY > BANK_WORDS) begin : two_banks
    task automatic check_bank(int bank, logic enable, logic write, logic [7:0] address);
      logic [LEVEL_WIDTH-1:0] index;

      if (enable) begin
        index = write ? dut.stored_count : dut.issued_count;
        if (index[8] != bank || index[7:0] != address) begin
          fail($sformatf("%s of sample %0d at bank %0d address %0d",
                         write ? "write" : "read", index, bank, address));
        end
        if (write) begin
          cover_bank_writes[bank]++;
        end else begin
          cover_bank_reads[bank]++;
        end
      end
    endtask

    always @(negedge clk) begin
      if (rst_n) begin
        if (dut.u_buffer_0.enable && dut.u_buffer_1.enable) begin
          fail("both banks enabled");
        end
        check_bank(0, dut.u_buffer_0.enable, dut.u_buffer_0.write, dut.u_buffer_0.addr);
        check_bank(1, dut.u_buffer_1.enable, dut.u_buffer_1.write, dut.u_buffer_1.addr);
      end
    end
  end
`endif

  always @(posedge clk) begin
    edge_count++;
    model_dropped_before = model_dropped;
    level_before = samples.size();
    overflow_before = model_overflow;

    if (!rst_n) begin
      clear_model();
      if (out_valid !== 1'b0 || level !== '0 || overflow !== 1'b0 || dropped !== '0) begin
        fail("outputs not cleared in reset");
      end
      dc_valid <= 1'b0;
      resp_valid <= 1'b0;
      read_pending <= 1'b0;
      dropped_read <= 1'b0;
      overflow_clear <= 1'b0;
      out_ready <= 1'b0;
      dp_en <= 1'b0;
      freeze_run = 0;
      stalled_cycles = 0;
    end else begin
      check_ports();
      check_counters();
      update_model();
      drive();
    end
    rst_n <= !reset_request;
  end

  // Sequence
  task automatic finish_run();
    string verdict;

    $display("Output bench, capacity %0d: %0d samples stored, %0d sent, %0d dropped, %0d edges",
             CAPACITY, stored_total_all + stored_total, popped_total_all + popped_total, cover_drops, edge_count);
    $display("Coverage");
    report("drops", cover_drops);
    report("drops with a sample sent at the same edge", cover_drop_with_transfer);
    report("drops at a DROPPED read", cover_drop_at_read);
    report("drops with an OVERFLOW clear", cover_drop_with_clear);
    report("drops at DROPPED 0xFFFF", cover_saturated_drops);
    report("DROPPED reads at 0xFFFF", cover_saturated_reads);
    report("dropped markers carried", cover_marker_carried);
    report("level reached the capacity", cover_at_capacity);
    report("sample index wraps, stored", cover_stored_wraps_all + cover_stored_wraps);
    report("sample index wraps, sent", cover_popped_wraps_all + cover_popped_wraps);
    report("stored_count wraps", cover_counter_wraps[0]);
    report("issued_count wraps", cover_counter_wraps[1]);
    report("queued_count wraps", cover_counter_wraps[2]);
    report("popped_count wraps", cover_counter_wraps[3]);
    report("bank steps in write", cover_write_steps);
    report("bank steps in read", cover_read_steps);
    report("write bank steps next to a read", cover_write_step_by_read);
    report("read bank steps next to a write", cover_read_step_by_write);
    report("responses between marker and sample", cover_response_in_marker);
    report("responses ahead of a waiting sample", cover_response_first);
    report("arrivals held through a freeze", cover_frozen_arrivals);
    report("cycles of a drain at one word a cycle", cover_streaming);
    report("core resets with samples held", cover_resets);
    if (CAPACITY > BANK_WORDS) begin
      report("writes to bank 0", cover_bank_writes[0]);
      report("writes to bank 1", cover_bank_writes[1]);
      report("reads from bank 0", cover_bank_reads[0]);
      report("reads from bank 1", cover_bank_reads[1]);
    end

    verdict = error_count == 0 ? "PASS" : "FAIL";
    $display("%0d errors", error_count);
    $display("OUTPUT BENCH %s", verdict);
    if (error_count != 0) begin
      $fatal(1, "output bench failed");
    end
    $finish;
  endtask

  task automatic report(string name, longint count);
    string line;

    line = {"  ", name};
    while (line.len() < 48) begin
      line = {line, " "};
    end
    $display("%s%0d", line, count);
    if (count == 0) begin
      fail($sformatf("not covered: %s", name));
    end
  endtask

  task automatic idle_settings();
    arrivals_left = 0;
    arrive_percent = 0;
    ready_mode = READY_HIGH;
    response_percent = 0;
    clear_percent = 0;
    respond_at_marker = 1'b0;
    marker_percent = 10;
  endtask

  task automatic drain();
    @(negedge clk);
    idle_settings();
    `WAIT_UNTIL(samples.size() == 0 && responses.size() == 0 && !resp_valid && !read_pending
                && !dc_valid && !out_valid, 40 * CAPACITY + 2000, "the drain")
  endtask

  // Fill an empty buffer with out_ready low
  task automatic fill(int arrivals);
    drain();
    clear_request = 1'b1;
    ready_mode = READY_LOW;
    arrivals_left = arrivals;
    arrive_percent = 100;
    freeze_percent = 10;
    `WAIT_UNTIL(arrivals_left == 0 && !dc_valid, 40 * CAPACITY, "the fill")
    repeat (16) @(negedge clk);
  endtask

  task automatic direct(direct_kind kind);
    direct_request = kind;
    `WAIT_UNTIL(direct_request == DIRECT_NONE, 4 * CAPACITY + 200, "a directed drop")
    repeat (4) @(negedge clk);
  endtask

  task automatic run_stored(longint count);
    longint target;

    target = stored_total + count;
    `WAIT_UNTIL(stored_total >= target, 400 * count + 20000, "stored samples")
  endtask

  task automatic random_settings();
    arrivals_left = -1;
    arrive_percent = 5 + random_below(96);
    freeze_percent = random_below(3) == 0 ? 0 : 5 + random_below(20);
    response_percent = random_below(6);
    dropped_read_percent = random_below(26);
    marker_percent = random_below(30);
    clear_percent = random_below(2);
    respond_at_marker = random_below(2);
    case (random_below(5))
      0: begin
        ready_mode = READY_RANDOM;
        ready_percent = 1 + random_below(100);
      end
      1: begin
        ready_mode = READY_RANDOM;
        ready_percent = 1 + random_below(10);
      end
      default: begin
        ready_mode = READY_PATTERN;
        ready_pattern_length = 2 + random_below(6);
        ready_pattern = 16'(random_word());
        ready_pattern[0] = 1'b1;
        ready_pattern[1] = 1'b0;
      end
    endcase
  endtask

  int seed;
  int sample_target;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random_word());
    if (!$value$plusargs("samples=%d", sample_target)) begin
      sample_target = 10 * WRAP;
    end
    $display("Output bench: capacity %0d, seed %0d, %0d samples", CAPACITY, seed, sample_target);
    if ($bits(dut.level) != LEVEL_WIDTH || $bits(dut.stored_count) != LEVEL_WIDTH) begin
      fail($sformatf("level and counters are %0d and %0d bits, the capacity needs %0d",
                     $bits(dut.level), $bits(dut.stored_count), LEVEL_WIDTH));
      finish_run();
    end

    // Reset and a short random start. The reset falls after time zero, so
    // that the asynchronous clears see an edge.
    clear_model();
    #1 rst_n = 1'b0;
    repeat (6) @(negedge clk);
    reset_request = 1'b0;
    repeat (4) @(negedge clk);
    idle_settings();
    arrivals_left = -1;
    arrive_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    freeze_percent = 10;
    response_percent = 3;
    clear_percent = 1;
    run_stored(300);

    // Fill to one below, at and one above the capacity
    fill(CAPACITY - 1);
    if (samples.size() != CAPACITY - 1 || model_overflow) begin
      fail("fill to one below the capacity");
    end
    fill(CAPACITY);
    if (samples.size() != CAPACITY || model_overflow) begin
      fail("fill to the capacity");
    end
    fill(CAPACITY + 1);
    if (samples.size() != CAPACITY || !model_overflow || model_dropped == 0) begin
      fail("fill to one above the capacity");
    end

    // Drops against a transfer, an OVERFLOW clear and a DROPPED read
    direct(DIRECT_DROP_TRANSFER);
    arrivals_left = 1;
    `WAIT_UNTIL(samples.size() == CAPACITY, 4 * CAPACITY, "a refill to the capacity")
    direct(DIRECT_DROP_CLEAR);
    direct(DIRECT_DROP_READ);
    clear_request = 1'b1;
    repeat (4) @(negedge clk);

    // Saturation of DROPPED with drops on every enabled edge
    marker_percent = 20;
    freeze_percent = 2;
    arrivals_left = -1;
    arrive_percent = 100;
    `WAIT_UNTIL(cover_saturated_drops >= 20, 3 * 65536, "DROPPED to saturate")
    arrivals_left = 0;
    repeat (4) @(negedge clk);
    direct(DIRECT_DROP_READ);
    marker_percent = 10;

    // Reads and writes around the bank steps under ready patterns
    drain();
    arrivals_left = -1;
    arrive_percent = 100;
    freeze_percent = 5;
    response_percent = 2;
    ready_mode = READY_PATTERN;
    for (int pattern = 0; pattern < 8; pattern++) begin
      ready_phase = 0;
      case (pattern)
        0: begin ready_pattern = 16'b10; ready_pattern_length = 2; end
        1: begin ready_pattern = 16'b0011; ready_pattern_length = 4; end
        2: begin ready_pattern = 16'b0111; ready_pattern_length = 4; end
        3: begin ready_pattern = 16'b001; ready_pattern_length = 3; end
        4: begin ready_pattern = 16'b0000_0001; ready_pattern_length = 8; end
        5: begin ready_pattern = 16'b110; ready_pattern_length = 3; end
        6: begin ready_pattern = 16'b0000_0000_0000_0001; ready_pattern_length = 16; end
        default: begin ready_pattern = 16'b01; ready_pattern_length = 2; end
      endcase
      run_stored(BANK_WORDS + random_below(BANK_WORDS));
    end

    // Deep fill and drain with arrivals going on
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_LOW;
      `WAIT_UNTIL(samples.size() >= CAPACITY - 8, 4 * CAPACITY * (CAPACITY + 16), "a deep fill")
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      `WAIT_UNTIL(samples.size() <= 4, 40 * CAPACITY, "a drain with arrivals")
    end

    // Responses against markers and samples
    marker_percent = 40;
    respond_at_marker = 1'b1;
    response_percent = 4;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    run_stored(600);
    respond_at_marker = 1'b0;
    marker_percent = 10;

    // Random settings until the sample count is reached
    for (int round = 0; round < 6 || stored_total_all + stored_total < sample_target; round++) begin
      random_settings();
      run_stored(CAPACITY / 4 + random_below(2 * CAPACITY));
    end

    // Core reset with samples held and responses waiting
    idle_settings();
    ready_mode = READY_LOW;
    arrivals_left = -1;
    arrive_percent = 100;
    freeze_percent = 5;
    response_percent = 20;
    `WAIT_UNTIL(samples.size() >= 40, 2 * (CAPACITY + 40 * 50), "samples before the reset")
    stored_total_all += stored_total;
    popped_total_all += popped_total;
    cover_stored_wraps_all += cover_stored_wraps;
    cover_popped_wraps_all += cover_popped_wraps;
    cover_stored_wraps = 0;
    cover_popped_wraps = 0;
    cover_resets++;
    reset_request = 1'b1;
    repeat (4) @(negedge clk);
    reset_request = 1'b0;
    random_settings();
    run_stored(200);

    drain();
    if (samples.size() != 0 || responses.size() != 0 || int'(level) != 0) begin
      fail("words left after the last drain");
    end
    finish_run();
  end

endmodule
