// Output stage. Samples from the DC canceller wait in the output buffer, two
// SRAM banks of 256 samples, and leave on the valid/ready stream, with read
// responses and configuration markers merged in front of them. A five-entry
// prefetch queue ahead of the output register keeps one word per cycle going
// out while out_ready stays high. out_ready only enables the output register,
// so the rest of the stage learns what was taken from the counters that load
// together with that register. Samples that arrive at a full buffer are
// dropped and counted in dropped_count.
module cwd_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        dp_en,
  input  logic        dc_valid,
  input  logic [23:0] dc_i,
  input  logic [23:0] dc_q,
  input  logic        dc_marker,
  input  logic        resp_valid,
  input  logic [11:0] resp_addr,
  input  logic [15:0] resp_data,
  output logic        resp_ready,
  output logic [47:0] out_data,
  output logic        out_tag,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        overflow,
  input  logic        overflow_clear,
  output logic [15:0] dropped,
  input  logic        dropped_read,
  output logic [9:0]  level
);

  localparam int QUEUE_DEPTH = 5;
  localparam logic [9:0] CAPACITY = 10'd512;
  localparam logic [9:0] SLOTS = 10'd512;
  localparam logic [7:0] TAG_RESPONSE = 8'h01;
  localparam logic [7:0] TAG_MARKER = 8'h02;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // Sample counters, modulo 1024. Sample n sits in bank n[8] at address n[7:0].
  logic [9:0]  stored_count;
  logic [9:0]  issued_count;
  logic [9:0]  popped_count;
  logic [9:0]  queued_count;

  // Write holding register
  logic        hold_full;
  logic [47:0] hold_sample;
  logic        hold_marker;
  logic        marker_carry;

  // Read pipeline
  logic        fetch_valid;
  logic        fetch_bank;
  logic        fetch_marker;
  logic [47:0] read_data_0;
  logic [47:0] read_data_1;
  logic        read_valid;
  logic        read_bank;
  logic        read_marker;
  logic [47:0] queue_data [QUEUE_DEPTH];
  logic        queue_marker [QUEUE_DEPTH];
  logic [2:0]  queue_tail;
  logic [2:0]  queue_head;

  // Response register
  logic        response_stored;
  logic        response_taken;
  logic [11:0] response_addr;
  logic [15:0] response_data;

  // Output register group
  logic        marker_sent;

  // Occupancy
  // A sample counts from its write into the holding register until its transfer,
  // so the one in the output register is included even while it is being taken.
  logic [9:0]  held;
  logic        buffer_full;
  logic        arrival;
  logic        accept;
  logic        drop;

  assign held = (stored_count - popped_count)
              + {9'd0, hold_full}
              + {9'd0, out_valid && !out_tag};
  assign buffer_full = held == CAPACITY;
  assign level = held;

  assign arrival = dc_valid && dp_en;
  assign accept = arrival && !buffer_full;
  assign drop = arrival && buffer_full;

  // Buffer port
  // A read reaches the output register three cycles after it is issued, and a
  // drain from a full queue keeps four reads outstanding, one more than it
  // needs. Reads win the port of both banks, and the held sample is written
  // in a cycle without a read, even when the two go to different banks. The
  // spare read in flight covers that cycle, so a sample written during a
  // drain leaves no gap at the output.
  logic [9:0]  outstanding;
  logic        read_wanted;
  logic        write_now;
  logic        read_now;
  logic        sram_enable;
  logic        sram_bank;
  logic [7:0]  sram_addr;
  logic [1:0]  bank_enable;
  logic [47:0] bank_rdata_0;
  logic [47:0] bank_rdata_1;

  assign outstanding = issued_count - popped_count;
  assign read_wanted = (issued_count != stored_count) && (outstanding < QUEUE_DEPTH[9:0]);
  assign write_now = hold_full && (!read_wanted || accept);
  assign read_now = read_wanted && !write_now;
  assign sram_enable = write_now || read_now;
  assign sram_bank = write_now ? stored_count[8] : issued_count[8];
  assign sram_addr = write_now ? stored_count[7:0] : issued_count[7:0];
  assign bank_enable = {sram_enable && sram_bank, sram_enable && !sram_bank};

  cwd_sram_256x48 u_buffer_0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[0]),
    .write     (write_now),
    .addr      (sram_addr),
    .wdata     (hold_sample),
    .rdata     (bank_rdata_0)
  );

  cwd_sram_256x48 u_buffer_1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[1]),
    .write     (write_now),
    .addr      (sram_addr),
    .wdata     (hold_sample),
    .rdata     (bank_rdata_1)
  );

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    read_now |-> issued_count != stored_count)
    else $error("output buffer read issued at the slot of the held sample");

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    write_now |-> 10'(stored_count - issued_count) < SLOTS)
    else $error("output buffer write over a sample not yet read");

  // Write side clock
  // hold_full stands in for write_now, and arrival for accept and drop, so the
  // buffer level compare stays out of the enable.
  logic write_load;
  logic write_clk;

  assign write_load = arrival || hold_full || overflow_clear || dropped_read;

  cwd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Write side
  // A drop at the edge of a read of DROPPED is left out of the value read
  // and starts the next count.
  logic        hold_full_next;
  logic [47:0] hold_sample_next;
  logic        hold_marker_next;
  logic        marker_carry_next;
  logic [9:0]  stored_next;
  logic        overflow_next;
  logic [15:0] dropped_count;
  logic [15:0] dropped_next;

  assign dropped = dropped_count;

  always_comb begin
    hold_full_next = hold_full;
    hold_sample_next = hold_sample;
    hold_marker_next = hold_marker;
    if (accept) begin
      hold_full_next = 1'b1;
      hold_sample_next = {dc_i, dc_q};
      hold_marker_next = dc_marker || marker_carry;
    end else if (write_now) begin
      hold_full_next = 1'b0;
    end

    marker_carry_next = marker_carry;
    if (drop && dc_marker) begin
      marker_carry_next = 1'b1;
    end else if (accept) begin
      marker_carry_next = 1'b0;
    end

    dropped_next = dropped_count;
    if (dropped_read) begin
      dropped_next = {15'd0, drop};
    end else if (drop && (dropped_count != 16'hFFFF)) begin
      dropped_next = dropped_count + 16'd1;
    end
  end

  assign stored_next = write_now ? stored_count + 10'd1 : stored_count;
  assign overflow_next = drop || (overflow && !overflow_clear);

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      hold_sample <= 48'd0;
      hold_marker <= 1'b0;
      marker_carry <= 1'b0;
      stored_count <= 10'd0;
      overflow <= 1'b0;
      dropped_count <= 16'd0;
    end else begin
      hold_full <= hold_full_next;
      hold_sample <= hold_sample_next;
      hold_marker <= hold_marker_next;
      marker_carry <= marker_carry_next;
      stored_count <= stored_next;
      overflow <= overflow_next;
      dropped_count <= dropped_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !write_load |-> {hold_full_next, hold_sample_next, hold_marker_next, marker_carry_next, stored_next,
                     overflow_next, dropped_next}
                    == {hold_full, hold_sample, hold_marker, marker_carry, stored_count, overflow,
                        dropped_count})
    else $error("output write side changes while its gate is closed");

  // Marker flags
  // The macro word has no spare bit, so each entry's marker sits in a flop
  // beside it. The flags are clocked only in cycles that write a bank.
  logic       flag_clk;
  logic [511:0] marker_flags;

  cwd_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_flags <= '0;
    end else if (write_now) begin
      marker_flags[stored_count[8:0]] <= hold_marker;
    end
  end

  // Read pipeline clock
  // The fetch and read stages load every cycle, so the gate opens while the
  // stage before them or their own stage is valid. A stage's value is only
  // used while it is valid.
  logic read_load;
  logic read_clk;

  assign read_load = read_wanted || fetch_valid || read_valid;

  cwd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Bank read data clocks
  // Each bank's read register opens only in the cycle after a read of that
  // bank, so it takes nothing but read data and holds still otherwise.
  logic [1:0] read_data_load;
  logic       read_data_clk_0;
  logic       read_data_clk_1;

  assign read_data_load = {fetch_valid && fetch_bank, fetch_valid && !fetch_bank};

  cwd_clock_gate u_read_data_gate_0 (
    .clk         (clk),
    .enable      (read_data_load[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk_0)
  );

  cwd_clock_gate u_read_data_gate_1 (
    .clk         (clk),
    .enable      (read_data_load[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk_1)
  );

  // A bank's output holds from one read of it to the next, but is unknown
  // before the first and survives a reset, so each check compares the
  // register with it only where the queue takes the word.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !read_data_load[0] && read_valid && !read_bank |-> read_data_0 == bank_rdata_0)
    else $error("output bank 0 read data differs from the bank while its gate is closed");

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !read_data_load[1] && read_valid && read_bank |-> read_data_1 == bank_rdata_1)
    else $error("output bank 1 read data differs from the bank while its gate is closed");

  // Bank read data
  // These are the registers at the macro pins, with no logic in front,
  // because the read data arrives 5.3 ns into the cycle. The bank select
  // follows them, at the queue.
  always_ff @(posedge read_data_clk_0 or negedge rst_n) begin
    if (!rst_n) begin
      read_data_0 <= 48'd0;
    end else begin
      read_data_0 <= bank_rdata_0;
    end
  end

  always_ff @(posedge read_data_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      read_data_1 <= 48'd0;
    end else begin
      read_data_1 <= bank_rdata_1;
    end
  end

  // Read pipeline
  logic [9:0]  issued_next;
  logic        fetch_marker_next;
  logic [9:0]  queued_next;
  logic [2:0]  queue_tail_next;
  logic [47:0] queue_data_next [QUEUE_DEPTH];
  logic        queue_marker_next [QUEUE_DEPTH];

  assign issued_next = read_now ? issued_count + 10'd1 : issued_count;
  assign fetch_marker_next = marker_flags[issued_count[8:0]];

  always_comb begin
    queue_data_next = queue_data;
    queue_marker_next = queue_marker;
    queued_next = queued_count;
    queue_tail_next = queue_tail;
    if (read_valid) begin
      queue_data_next[queue_tail] = read_bank ? read_data_1 : read_data_0;
      queue_marker_next[queue_tail] = read_marker;
      queued_next = queued_count + 10'd1;
      queue_tail_next = next_index(queue_tail);
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_count <= 10'd0;
      fetch_valid <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_marker <= 1'b0;
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      read_marker <= 1'b0;
      queued_count <= 10'd0;
      queue_tail <= 3'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_data[i] <= 48'd0;
        queue_marker[i] <= 1'b0;
      end
    end else begin
      issued_count <= issued_next;
      fetch_valid <= read_now;
      fetch_bank <= issued_count[8];
      fetch_marker <= fetch_marker_next;

      read_valid <= fetch_valid;
      read_bank <= fetch_bank;
      read_marker <= fetch_marker;

      queue_data <= queue_data_next;
      queue_marker <= queue_marker_next;
      queued_count <= queued_next;
      queue_tail <= queue_tail_next;
    end
  end

  // The bank and marker of a stage are read only while it is valid, so they
  // are compared only where the stage would be valid after the edge.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !read_load |-> {issued_next, read_now, fetch_valid, queued_next, queue_tail_next}
                   == {issued_count, fetch_valid, read_valid, queued_count, queue_tail}
                   && queue_data_next[queue_tail] == queue_data[queue_tail]
                   && queue_marker_next[queue_tail] == queue_marker[queue_tail]
                   && (!read_now || {issued_count[8], fetch_marker_next} == {fetch_bank, fetch_marker})
                   && (!fetch_valid || {fetch_bank, fetch_marker} == {read_bank, read_marker}))
    else $error("output read pipeline changes while its gate is closed");

  // Response register
  logic response_pending;

  assign response_pending = response_stored != response_taken;
  assign resp_ready = !response_pending;

  // Next word
  logic        head_valid;
  logic        head_marker;
  logic [47:0] head_data;
  logic        send_response;
  logic        send_marker;
  logic        send_sample;
  logic        load;

  assign head_valid = queued_count != popped_count;

  // Response and queue head clock
  // The words that may be sent stand in for load, which holds out_ready, so
  // out_ready still reaches no gate enable.
  logic response_load;
  logic response_clk;

  assign response_load = resp_valid || response_pending || head_valid;

  cwd_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  logic [28:0] response_next;

  assign response_next = (resp_valid && resp_ready) ? {!response_stored, resp_addr, resp_data}
                                                    : {response_stored, response_addr, response_data};

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_stored <= 1'b0;
      response_addr <= 12'd0;
      response_data <= 16'd0;
    end else begin
      {response_stored, response_addr, response_data} <= response_next;
    end
  end

  // Head of the queue
  // The index is three bits wide and never passes 4. The select names every
  // entry, so head values 5 to 7 read entry 0 instead of an unknown.
  always_comb begin
    head_data = queue_data[0];
    head_marker = queue_marker[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_head == 3'(i)) begin
        head_data = queue_data[i];
        head_marker = queue_marker[i];
      end
    end
  end

  assign send_response = response_pending;
  assign send_marker = !send_response && head_valid && head_marker && !marker_sent;
  assign send_sample = !send_response && !send_marker && head_valid;

  // Output register group
  // out_ready reaches nothing but load, and load is the last select in front
  // of every register of the group. Their values after a send come from
  // registers alone, because out_ready arrives late in the cycle. The port
  // registers stay on the free clock, and the counters that load with them
  // sit behind the response gate.
  logic        out_valid_next;
  logic        out_tag_next;
  logic [47:0] out_data_next;
  logic [9:0]  popped_next;
  logic [2:0]  queue_head_next;
  logic        response_taken_next;
  logic        marker_sent_next;

  assign load = !out_valid || out_ready;

  always_comb begin
    out_valid_next = send_response || send_marker || send_sample;
    out_tag_next = out_tag;
    out_data_next = out_data;
    if (send_response) begin
      out_data_next = {TAG_RESPONSE, 12'd0, response_addr, response_data};
      out_tag_next = 1'b1;
    end else if (send_marker) begin
      out_data_next = {TAG_MARKER, 40'd0};
      out_tag_next = 1'b1;
    end else if (send_sample) begin
      out_data_next = head_data;
      out_tag_next = 1'b0;
    end
  end

  assign popped_next = send_sample ? popped_count + 10'd1 : popped_count;
  assign queue_head_next = send_sample ? next_index(queue_head) : queue_head;
  assign response_taken_next = send_response ? !response_taken : response_taken;
  assign marker_sent_next = send_marker || (marker_sent && !send_sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 48'd0;
      out_tag <= 1'b0;
      out_valid <= 1'b0;
    end else if (load) begin
      out_data <= out_data_next;
      out_tag <= out_tag_next;
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_count <= 10'd0;
      queue_head <= 3'd0;
      response_taken <= 1'b0;
      marker_sent <= 1'b0;
    end else if (load) begin
      popped_count <= popped_next;
      queue_head <= queue_head_next;
      response_taken <= response_taken_next;
      marker_sent <= marker_sent_next;
    end
  end

  // The counters load only with the output register, so their next values
  // are taken under load.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !response_load |-> response_next == {response_stored, response_addr, response_data}
                       && (!load || {popped_next, queue_head_next, response_taken_next, marker_sent_next}
                                    == {popped_count, queue_head, response_taken, marker_sent}))
    else $error("output response group changes while its gate is closed");

endmodule
