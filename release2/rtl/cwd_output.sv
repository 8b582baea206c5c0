// Output stage. Samples from the DC canceller wait in the output buffer SRAM
// and leave on the valid/ready stream, with read responses and configuration
// markers merged in front of them. A five-entry prefetch queue ahead of the
// output register keeps one word per cycle going out while out_ready stays
// high. out_ready only enables the output register, so the rest of the stage
// learns what was taken from the counters that load together with that register.
// Samples that arrive at a full buffer are dropped and counted in dropped_count.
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
  output logic [8:0]  level
);

  localparam int QUEUE_DEPTH = 5;
  localparam logic [8:0] CAPACITY = 9'd256;
  localparam logic [7:0] TAG_RESPONSE = 8'h01;
  localparam logic [7:0] TAG_MARKER = 8'h02;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // Sample counters, modulo 512. The macro holds sample n at address n mod 256.
  logic [8:0]  stored_count;
  logic [8:0]  issued_count;
  logic [8:0]  popped_count;
  logic [8:0]  queued_count;

  // Write holding register
  logic        hold_full;
  logic [47:0] hold_sample;
  logic        hold_marker;
  logic        marker_carry;

  // Read pipeline
  logic        fetch_valid;
  logic        fetch_marker;
  logic [47:0] read_data;
  logic        read_valid;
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
  logic [8:0]  held;
  logic        buffer_full;
  logic        arrival;
  logic        accept;
  logic        drop;

  assign held = (stored_count - popped_count)
              + {8'd0, hold_full}
              + {8'd0, out_valid && !out_tag};
  assign buffer_full = held == CAPACITY;
  assign level = held;

  assign arrival = dc_valid && dp_en;
  assign accept = arrival && !buffer_full;
  assign drop = arrival && buffer_full;

  // Macro port
  // A read reaches the output register three cycles after it is issued, and a
  // drain from a full queue keeps four reads outstanding, one more than it
  // needs. Reads win the single port, and the held sample is written in a
  // cycle without a read. The spare read in flight covers that cycle, so a
  // sample written during a drain leaves no gap at the output.
  logic [8:0]  outstanding;
  logic        read_wanted;
  logic        write_now;
  logic        read_now;
  logic        sram_enable;
  logic [7:0]  sram_addr;
  logic [47:0] sram_rdata;

  assign outstanding = issued_count - popped_count;
  assign read_wanted = (issued_count != stored_count) && (outstanding < QUEUE_DEPTH[8:0]);
  assign write_now = hold_full && (!read_wanted || accept);
  assign read_now = read_wanted && !write_now;
  assign sram_enable = write_now || read_now;
  assign sram_addr = write_now ? stored_count[7:0] : issued_count[7:0];

  cwd_sram_256x48 u_buffer (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (sram_enable),
    .write     (write_now),
    .addr      (sram_addr),
    .wdata     (hold_sample),
    .rdata     (sram_rdata)
  );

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
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      hold_sample <= 48'd0;
      hold_marker <= 1'b0;
      marker_carry <= 1'b0;
      stored_count <= 9'd0;
      overflow <= 1'b0;
    end else begin
      if (accept) begin
        hold_full <= 1'b1;
        hold_sample <= {dc_i, dc_q};
        hold_marker <= dc_marker || marker_carry;
      end else if (write_now) begin
        hold_full <= 1'b0;
      end

      if (drop && dc_marker) begin
        marker_carry <= 1'b1;
      end else if (accept) begin
        marker_carry <= 1'b0;
      end

      if (write_now) begin
        stored_count <= stored_count + 9'd1;
      end

      overflow <= drop || (overflow && !overflow_clear);
    end
  end

  // Dropped-sample count
  // A drop at the edge of a read is left out of the value read and starts
  // the next count.
  logic [15:0] dropped_count;

  assign dropped = dropped_count;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= 16'd0;
    end else if (dropped_read) begin
      dropped_count <= {15'd0, drop};
    end else if (drop && (dropped_count != 16'hFFFF)) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !write_load |-> !(accept
                      || write_now
                      || (drop && dc_marker)
                      || (overflow != (drop || (overflow && !overflow_clear)))
                      || dropped_read
                      || (drop && (dropped_count != 16'hFFFF))))
    else $error("output write side loads while its gate is closed");

  // Marker flags
  // The macro word has no spare bit, so each entry's marker sits in a flop
  // beside it. The bank is clocked only in cycles that write the macro.
  logic       flag_clk;
  logic [255:0] marker_flags;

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
      marker_flags[stored_count[7:0]] <= hold_marker;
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

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !read_load |-> !(read_now
                     || (fetch_valid != read_now)
                     || fetch_valid
                     || (read_valid != fetch_valid)
                     || read_valid))
    else $error("output read pipeline loads while its gate is closed");

  // Read pipeline
  // read_data is the register at the macro pins. It loads every cycle with no
  // logic in front, because the read data arrives 5.3 ns into the cycle.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_count <= 9'd0;
      fetch_valid <= 1'b0;
      fetch_marker <= 1'b0;
      read_data <= 48'd0;
      read_valid <= 1'b0;
      read_marker <= 1'b0;
      queued_count <= 9'd0;
      queue_tail <= 3'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_data[i] <= 48'd0;
        queue_marker[i] <= 1'b0;
      end
    end else begin
      if (read_now) begin
        issued_count <= issued_count + 9'd1;
      end
      fetch_valid <= read_now;
      fetch_marker <= marker_flags[issued_count[7:0]];

      read_data <= sram_rdata;
      read_valid <= fetch_valid;
      read_marker <= fetch_marker;

      if (read_valid) begin
        queue_data[queue_tail] <= read_data;
        queue_marker[queue_tail] <= read_marker;
        queued_count <= queued_count + 9'd1;
        queue_tail <= next_index(queue_tail);
      end
    end
  end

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

  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !response_load |-> !((resp_valid && resp_ready)
                         || (load && (send_response || send_marker || send_sample))))
    else $error("output response group loads while its gate is closed");

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_stored <= 1'b0;
      response_addr <= 12'd0;
      response_data <= 16'd0;
    end else if (resp_valid && resp_ready) begin
      response_stored <= !response_stored;
      response_addr <= resp_addr;
      response_data <= resp_data;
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
  // out_ready reaches nothing but this enable. The port registers stay on the
  // free clock, and the counters that load with them sit behind the response
  // gate, with the same enable.
  assign load = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 48'd0;
      out_tag <= 1'b0;
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= send_response || send_marker || send_sample;
      if (send_response) begin
        out_data <= {TAG_RESPONSE, 12'd0, response_addr, response_data};
        out_tag <= 1'b1;
      end else if (send_marker) begin
        out_data <= {TAG_MARKER, 40'd0};
        out_tag <= 1'b1;
      end else if (send_sample) begin
        out_data <= head_data;
        out_tag <= 1'b0;
      end
    end
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_count <= 9'd0;
      queue_head <= 3'd0;
      response_taken <= 1'b0;
      marker_sent <= 1'b0;
    end else if (load) begin
      if (send_response) begin
        response_taken <= !response_taken;
      end else if (send_marker) begin
        marker_sent <= 1'b1;
      end else if (send_sample) begin
        marker_sent <= 1'b0;
        popped_count <= popped_count + 9'd1;
        queue_head <= next_index(queue_head);
      end
    end
  end

endmodule
