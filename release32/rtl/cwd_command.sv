// Command block. Words from the fabric cross in cwd_cmd_fifo and are decoded
// here one at a time into register writes, coefficient bank accesses and read
// responses. Configuration leaves as shadow values with a cfg_write pulse in the
// cycle they change. The decoder stops taking words while a coefficient access
// or a read response is outstanding, which backs the FIFO up to cmd_ready.
// A read of DROPPED clears the output stage's count at the edge that loads
// the response. REVISION reads the release number from tie cells. The
// configuration, the steering table and the decoder with its responses sit
// behind three gates that open only for their loads.
module cwd_command (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [15:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [31:0] cfg_inc,
  output logic [2:0]  cfg_set,
  output logic [4:0]  cfg_k_min,
  output logic [4:0]  cfg_k_max,
  output logic        cfg_write,
  output logic        cfg_dc_clear,
  output logic        steer_valid,
  output logic [4:0]  steer_lane,
  output logic [7:0]  steer_value,
  output logic        coef_cmd_req,
  output logic        coef_cmd_write,
  output logic [7:0]  coef_cmd_addr,
  output logic [15:0] coef_cmd_wdata,
  input  logic        coef_cmd_ack,
  input  logic [15:0] coef_cmd_rdata,
  output logic        resp_valid,
  output logic [11:0] resp_addr,
  output logic [15:0] resp_data,
  input  logic        resp_ready,
  input  logic        overflow,
  output logic        overflow_clear,
  input  logic [15:0] dropped,
  output logic        dropped_read,
  input  logic [9:0]  level,
  input  logic [4:0]  dc_k
);

  // Register map
  localparam logic [11:0] ADDR_CTRL     = 12'h100;
  localparam logic [11:0] ADDR_INC_LO   = 12'h101;
  localparam logic [11:0] ADDR_INC_HI   = 12'h102;
  localparam logic [11:0] ADDR_DC_CFG   = 12'h103;
  localparam logic [11:0] ADDR_DC_CLEAR = 12'h104;
  localparam logic [11:0] ADDR_STATUS   = 12'h105;
  localparam logic [11:0] ADDR_LEVEL    = 12'h106;
  localparam logic [11:0] ADDR_DC_K     = 12'h107;
  localparam logic [11:0] ADDR_DROPPED  = 12'h108;
  localparam logic [11:0] ADDR_REVISION = 12'h109;

  // Release number read at REVISION: major in [15:8], minor in [7:0]. Each
  // bit comes from its own tie cell, which synthesis keeps and the layout
  // places beside resp_data of that bit, so that a later metal-only change
  // sets a new value by moving tie connections.
  localparam logic [15:0] REVISION = 16'h0302;

  localparam logic [4:0] K_LIMIT = 5'd16;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_HIGH,
    EXPECT_LOW
  } expect_t;

  // Command FIFO
  logic        word_valid;
  logic [13:0] word_data;
  logic        word_ready;
  logic        clear;

  cwd_cmd_fifo u_fifo (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cmd_data     (cmd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_ready   (word_ready),
    .clear        (clear)
  );

  // Word fields
  logic        word_header;
  logic        word_read;
  logic [11:0] word_address;
  logic [7:0]  word_byte;

  assign word_header = word_data[13];
  assign word_read = word_data[12];
  assign word_address = word_data[11:0];
  assign word_byte = word_data[7:0];

  // Packet decoder
  expect_t     expect_state;
  logic [11:0] packet_address;
  logic [7:0]  high_byte;
  logic        busy;
  logic        take;
  logic        read_start;
  logic        write_commit;
  logic [15:0] write_value;

  assign busy = resp_valid || coef_cmd_req;
  assign word_ready = !busy;
  assign take = word_valid && !clear && !busy;
  assign read_start = take && word_header && word_read;
  assign write_commit = take && !word_header && (expect_state == EXPECT_LOW);
  assign write_value = {high_byte, word_byte};

  // Address decode
  logic read_coef;
  logic write_coef;
  logic read_steer;
  logic write_steer;

  assign read_coef = word_address[11:8] == 4'h0;
  assign write_coef = packet_address[11:8] == 4'h0;
  assign read_steer = word_address[11:5] == 7'b0010000;
  assign write_steer = packet_address[11:5] == 7'b0010000;

  // Decoder and response gate
  // A word taken covers a read start and a write commit. coef_cmd_req and
  // resp_valid stand for the acknowledge and resp_ready terms, so the enable
  // reads no other unit's handshake.
  logic decoder_loads;
  logic decoder_clk;

  assign decoder_loads = clear || take || coef_cmd_req || resp_valid;

  cwd_clock_gate u_decoder_gate (
    .clk         (core_clk),
    .enable      (decoder_loads | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  expect_t     expect_next;
  logic [11:0] packet_address_next;
  logic [7:0]  high_byte_next;

  always_comb begin
    expect_next = expect_state;
    packet_address_next = packet_address;
    high_byte_next = high_byte;
    if (clear) begin
      expect_next = EXPECT_HEADER;
    end else if (take) begin
      if (word_header) begin
        packet_address_next = word_address;
        expect_next = word_read ? EXPECT_HEADER : EXPECT_HIGH;
      end else begin
        case (expect_state)
          EXPECT_HIGH: begin
            high_byte_next = word_byte;
            expect_next = EXPECT_LOW;
          end
          default: expect_next = EXPECT_HEADER;
        endcase
      end
    end
  end

  always_ff @(posedge decoder_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expect_state <= EXPECT_HEADER;
      packet_address <= 12'd0;
      high_byte <= 8'd0;
    end else begin
      expect_state <= expect_next;
      packet_address <= packet_address_next;
      high_byte <= high_byte_next;
    end
  end

  // Register file
  logic [15:0] inc_low;
  logic [4:0]  k_min_written;
  logic [4:0]  k_max_written;
  logic [7:0]  steer_table [32];

  logic [4:0]  k_min_limited;
  logic [4:0]  k_max_limited;
  logic        config_write;

  assign k_min_limited = (write_value[4:0] > K_LIMIT) ? K_LIMIT : write_value[4:0];
  assign k_max_limited = (write_value[12:8] > K_LIMIT) ? K_LIMIT : write_value[12:8];

  always_comb begin
    config_write = 1'b0;
    if (write_commit) begin
      case (packet_address)
        ADDR_CTRL, ADDR_INC_HI, ADDR_DC_CFG, ADDR_DC_CLEAR: config_write = 1'b1;
        default: config_write = write_steer;
      endcase
    end
  end

  // Write pulses
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_write <= 1'b0;
      cfg_dc_clear <= 1'b0;
      overflow_clear <= 1'b0;
      steer_valid <= 1'b0;
    end else begin
      cfg_write <= config_write;
      cfg_dc_clear <= write_commit && (packet_address == ADDR_DC_CLEAR);
      overflow_clear <= write_commit && (packet_address == ADDR_STATUS) && write_value[0];
      steer_valid <= write_commit && write_steer;
    end
  end

  // Configuration gate
  logic config_loads;
  logic config_clk;

  assign config_loads = write_commit && (packet_address == ADDR_CTRL || packet_address == ADDR_INC_LO
                                         || packet_address == ADDR_INC_HI || packet_address == ADDR_DC_CFG);

  cwd_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_loads | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  logic [31:0] cfg_inc_next;
  logic [2:0]  cfg_set_next;
  logic [4:0]  cfg_k_min_next;
  logic [4:0]  cfg_k_max_next;
  logic [15:0] inc_low_next;
  logic [4:0]  k_min_written_next;
  logic [4:0]  k_max_written_next;

  always_comb begin
    cfg_inc_next = cfg_inc;
    cfg_set_next = cfg_set;
    cfg_k_min_next = cfg_k_min;
    cfg_k_max_next = cfg_k_max;
    inc_low_next = inc_low;
    k_min_written_next = k_min_written;
    k_max_written_next = k_max_written;
    if (write_commit) begin
      case (packet_address)
        ADDR_CTRL: cfg_set_next = write_value[2:0];
        ADDR_INC_LO: inc_low_next = write_value;
        ADDR_INC_HI: cfg_inc_next = {write_value, inc_low};
        ADDR_DC_CFG: begin
          k_min_written_next = write_value[4:0];
          k_max_written_next = write_value[12:8];
          cfg_k_min_next = k_min_limited;
          cfg_k_max_next = (k_max_limited < k_min_limited) ? k_min_limited : k_max_limited;
        end
        default: ;
      endcase
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || scan_en)
    !config_loads |-> {cfg_inc_next, cfg_set_next, cfg_k_min_next, cfg_k_max_next, inc_low_next,
                       k_min_written_next, k_max_written_next}
                      == {cfg_inc, cfg_set, cfg_k_min, cfg_k_max, inc_low, k_min_written, k_max_written})
    else $error("command configuration changes while its gate is closed");

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_inc <= 32'd0;
      cfg_set <= 3'd0;
      cfg_k_min <= 5'd4;
      cfg_k_max <= 5'd12;
      inc_low <= 16'd0;
      k_min_written <= 5'd4;
      k_max_written <= 5'd12;
    end else begin
      cfg_inc <= cfg_inc_next;
      cfg_set <= cfg_set_next;
      cfg_k_min <= cfg_k_min_next;
      cfg_k_max <= cfg_k_max_next;
      inc_low <= inc_low_next;
      k_min_written <= k_min_written_next;
      k_max_written <= k_max_written_next;
    end
  end

  // Steering table gate
  logic steer_loads;
  logic steer_clk;

  assign steer_loads = write_commit && write_steer;

  cwd_clock_gate u_steer_gate (
    .clk         (core_clk),
    .enable      (steer_loads | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  logic [7:0] steer_table_next [32];
  logic [4:0] steer_lane_next;
  logic [7:0] steer_value_next;

  always_comb begin
    steer_table_next = steer_table;
    steer_lane_next = steer_lane;
    steer_value_next = steer_value;
    if (write_commit && write_steer) begin
      steer_table_next[packet_address[4:0]] = write_value[7:0];
      steer_lane_next = packet_address[4:0];
      steer_value_next = write_value[7:0];
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || scan_en)
    !steer_loads |-> steer_table_next[packet_address[4:0]] == steer_table[packet_address[4:0]]
                     && steer_lane_next == steer_lane && steer_value_next == steer_value)
    else $error("command steering table changes while its gate is closed");

  always_ff @(posedge steer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      steer_lane <= 5'd0;
      steer_value <= 8'd0;
      for (int i = 0; i < 32; i++) begin
        steer_table[i] <= 8'd0;
      end
    end else begin
      steer_table <= steer_table_next;
      steer_lane <= steer_lane_next;
      steer_value <= steer_value_next;
    end
  end

  // Release number ties
  logic [15:0] revision;

  for (genvar n = 0; n < 16; n++) begin : g_revision
    cwd_tie #(.VALUE(REVISION[n])) u_tie (
      .out (revision[n])
    );
  end

  // Register read
  logic [15:0] read_value;

  always_comb begin
    case (word_address)
      ADDR_CTRL: read_value = {13'd0, cfg_set};
      ADDR_INC_LO: read_value = inc_low;
      ADDR_INC_HI: read_value = cfg_inc[31:16];
      ADDR_DC_CFG: read_value = {3'd0, k_max_written, 3'd0, k_min_written};
      ADDR_STATUS: read_value = {15'd0, overflow};
      ADDR_LEVEL: read_value = {6'd0, level};
      ADDR_DC_K: read_value = {11'd0, dc_k};
      ADDR_DROPPED: read_value = dropped;
      ADDR_REVISION: read_value = revision;
      default: read_value = read_steer ? {8'd0, steer_table[word_address[4:0]]} : 16'd0;
    endcase
  end

  // Coefficient bank port
  logic        coef_cmd_req_next;
  logic        coef_cmd_write_next;
  logic [7:0]  coef_cmd_addr_next;
  logic [15:0] coef_cmd_wdata_next;

  always_comb begin
    coef_cmd_req_next = coef_cmd_req;
    coef_cmd_write_next = coef_cmd_write;
    coef_cmd_addr_next = coef_cmd_addr;
    coef_cmd_wdata_next = coef_cmd_wdata;
    if (coef_cmd_req) begin
      if (coef_cmd_ack) begin
        coef_cmd_req_next = 1'b0;
      end
    end else if (read_start && read_coef) begin
      coef_cmd_req_next = 1'b1;
      coef_cmd_write_next = 1'b0;
      coef_cmd_addr_next = word_address[7:0];
    end else if (write_commit && write_coef) begin
      coef_cmd_req_next = 1'b1;
      coef_cmd_write_next = 1'b1;
      coef_cmd_addr_next = packet_address[7:0];
      coef_cmd_wdata_next = write_value;
    end
  end

  always_ff @(posedge decoder_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_cmd_req <= 1'b0;
      coef_cmd_write <= 1'b0;
      coef_cmd_addr <= 8'd0;
      coef_cmd_wdata <= 16'd0;
    end else begin
      coef_cmd_req <= coef_cmd_req_next;
      coef_cmd_write <= coef_cmd_write_next;
      coef_cmd_addr <= coef_cmd_addr_next;
      coef_cmd_wdata <= coef_cmd_wdata_next;
    end
  end

  // Read responses
  // read_start is only high while resp_valid and coef_cmd_req are low, so a
  // read of DROPPED always takes the last branch below, and resp_data loads
  // at the edge where dropped_read clears the count.
  assign dropped_read = read_start && !read_coef && (word_address == ADDR_DROPPED);

  logic        resp_valid_next;
  logic [11:0] resp_addr_next;
  logic [15:0] resp_data_next;

  always_comb begin
    resp_valid_next = resp_valid;
    resp_addr_next = resp_addr;
    resp_data_next = resp_data;
    if (resp_valid) begin
      if (resp_ready) begin
        resp_valid_next = 1'b0;
      end
    end else if (coef_cmd_req && coef_cmd_ack && !coef_cmd_write) begin
      resp_valid_next = 1'b1;
      resp_addr_next = {4'h0, coef_cmd_addr};
      resp_data_next = coef_cmd_rdata;
    end else if (read_start && !read_coef) begin
      resp_valid_next = 1'b1;
      resp_addr_next = word_address;
      resp_data_next = read_value;
    end
  end

  always_ff @(posedge decoder_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resp_valid <= 1'b0;
      resp_addr <= 12'd0;
      resp_data <= 16'd0;
    end else begin
      resp_valid <= resp_valid_next;
      resp_addr <= resp_addr_next;
      resp_data <= resp_data_next;
    end
  end

  // Decoder and response check
  assert property (@(posedge core_clk) disable iff (!core_rst_n || scan_en)
    !decoder_loads |-> {expect_next, packet_address_next, high_byte_next, coef_cmd_req_next,
                        coef_cmd_write_next, coef_cmd_addr_next, coef_cmd_wdata_next, resp_valid_next,
                        resp_addr_next, resp_data_next}
                       == {expect_state, packet_address, high_byte, coef_cmd_req, coef_cmd_write,
                           coef_cmd_addr, coef_cmd_wdata, resp_valid, resp_addr, resp_data})
    else $error("command decoder or response changes while its gate is closed");

endmodule
