// Continuous-wave Doppler receive path, top level
module cwd_rx #(
  parameter int ELEMENTS = 32
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                fabric_clk,
  input  logic                fabric_rst_n,
  input  logic [ELEMENTS-1:0] afe_bit,
  input  logic                afe_enable,
  output logic [47:0]         out_data,
  output logic                out_tag,
  output logic                out_valid,
  input  logic                out_ready,
  input  logic [15:0]         cmd_data,
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int GROUPS = (ELEMENTS + 7) / 8;
  localparam int HALF = (ELEMENTS + 1) / 2;

  // Lanes sit on the south edge in the AFE's interleaved order
  // (0, HALF, 1, HALF + 1, ...), so position and channel differ.
  function automatic int lane_at(input int position);
    return (position % 2 == 0) ? position / 2 : HALF + position / 2;
  endfunction

  function automatic int position_of(input int lane);
    return (lane < HALF) ? 2 * lane : 2 * (lane - HALF) + 1;
  endfunction

  // Resets
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;

  cwd_reset_sync #(.SYNC_ASSERT(1)) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // The fabric side of the command path is reset by either port, at once, so
  // that cmd_ready falls with core_rst_n, before the core domain enters reset.
  cwd_reset_sync #(.SYNC_ASSERT(0)) u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_n_sync)
  );

  // Enable capture
  logic [3:0] dp_en;

  cwd_enable u_enable (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .afe_enable (afe_enable),
    .dp_en      (dp_en)
  );

  // Configuration from the command block
  logic [31:0] cfg_inc;
  logic [2:0]  cfg_set;
  logic [4:0]  cfg_k_min;
  logic [4:0]  cfg_k_max;
  logic        cfg_write;
  logic        cfg_dc_clear;
  logic        steer_valid;
  logic [4:0]  steer_lane;
  logic [7:0]  steer_value;

  // NCO and steering bus
  logic [GROUPS-1:0][7:0] group_phase;
  logic [GROUPS-1:0]      group_steer_load;
  logic [GROUPS-1:0]      group_steer_valid;
  logic [GROUPS-1:0][4:0] group_steer_lane;
  logic [GROUPS-1:0][7:0] group_steer_value;
  logic [2:0]             tag_set;
  logic [4:0]             tag_k_min;
  logic [4:0]             tag_k_max;
  logic                   tag_marker;
  logic                   tag_dc_clear;

  cwd_nco #(.GROUPS(GROUPS)) u_nco (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .dp_en             (dp_en[0]),
    .cfg_inc           (cfg_inc),
    .cfg_set           (cfg_set),
    .cfg_k_min         (cfg_k_min),
    .cfg_k_max         (cfg_k_max),
    .cfg_write         (cfg_write),
    .cfg_dc_clear      (cfg_dc_clear),
    .steer_valid       (steer_valid),
    .steer_lane        (steer_lane),
    .steer_value       (steer_value),
    .group_phase       (group_phase),
    .group_steer_load  (group_steer_load),
    .group_steer_valid (group_steer_valid),
    .group_steer_lane  (group_steer_lane),
    .group_steer_value (group_steer_value),
    .tag_set           (tag_set),
    .tag_k_min         (tag_k_min),
    .tag_k_max         (tag_k_max),
    .tag_marker        (tag_marker),
    .tag_dc_clear      (tag_dc_clear)
  );

  // Lanes, by channel
  logic [ELEMENTS-1:0][8:0] product_i;
  logic [ELEMENTS-1:0][8:0] product_q;
  logic [ELEMENTS-1:0][8:0] mix_i;
  logic [ELEMENTS-1:0][8:0] mix_q;

  for (genvar lane = 0; lane < ELEMENTS; lane++) begin : g_lane
    localparam int GROUP = position_of(lane) / 8;

    cwd_lane #(.LANE(lane)) u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_n_sync),
      .scan_en     (scan_en),
      .dp_en       (dp_en[0]),
      .afe_bit     (afe_bit[lane]),
      .phase       (group_phase[GROUP]),
      .steer_load  (group_steer_load[GROUP]),
      .steer_valid (group_steer_valid[GROUP]),
      .steer_lane  (group_steer_lane[GROUP]),
      .steer_value (group_steer_value[GROUP]),
      .product_i   (product_i[lane]),
      .product_q   (product_q[lane]),
      .mix_i       (mix_i[lane]),
      .mix_q       (mix_q[lane])
    );
  end

  // Adder trees, fed in pin order
  logic [ELEMENTS-1:0][8:0] tree_in_i;
  logic [ELEMENTS-1:0][8:0] tree_in_q;
  logic [13:0]              sum_i;
  logic [13:0]              sum_q;

  for (genvar position = 0; position < ELEMENTS; position++) begin : g_order
    assign tree_in_i[position] = product_i[lane_at(position)];
    assign tree_in_q[position] = product_q[lane_at(position)];
  end

  cwd_adder_tree #(.ELEMENTS(ELEMENTS)) u_tree_i (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .scan_en  (scan_en),
    .dp_en    (dp_en[1]),
    .products (tree_in_i),
    .sum      (sum_i)
  );

  cwd_adder_tree #(.ELEMENTS(ELEMENTS)) u_tree_q (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .scan_en  (scan_en),
    .dp_en    (dp_en[1]),
    .products (tree_in_q),
    .sum      (sum_q)
  );

  // CIC filters
  logic        cic_valid;
  logic [23:0] cic_i;
  logic [23:0] cic_q;
  logic        cic_marker;
  logic        cic_dc_clear;
  logic [2:0]  cic_set;
  logic [4:0]  cic_k_min;
  logic [4:0]  cic_k_max;

  // The Q filter carries the same tag and valid as the I filter. Only the
  // check below reads them, and synthesis removes their registers.
  logic        cic_q_valid;
  logic        cic_q_marker;
  logic        cic_q_dc_clear;
  logic [2:0]  cic_q_set;
  logic [4:0]  cic_q_k_min;
  logic [4:0]  cic_q_k_max;

  cwd_cic u_cic_i (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .dp_en        (dp_en[1]),
    .in_data      (sum_i),
    .tag_set      (tag_set),
    .tag_k_min    (tag_k_min),
    .tag_k_max    (tag_k_max),
    .tag_marker   (tag_marker),
    .tag_dc_clear (tag_dc_clear),
    .out_valid    (cic_valid),
    .out_data     (cic_i),
    .out_set      (cic_set),
    .out_k_min    (cic_k_min),
    .out_k_max    (cic_k_max),
    .out_marker   (cic_marker),
    .out_dc_clear (cic_dc_clear)
  );

  cwd_cic u_cic_q (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .dp_en        (dp_en[1]),
    .in_data      (sum_q),
    .tag_set      (tag_set),
    .tag_k_min    (tag_k_min),
    .tag_k_max    (tag_k_max),
    .tag_marker   (tag_marker),
    .tag_dc_clear (tag_dc_clear),
    .out_valid    (cic_q_valid),
    .out_data     (cic_q),
    .out_set      (cic_q_set),
    .out_k_min    (cic_q_k_min),
    .out_k_max    (cic_q_k_max),
    .out_marker   (cic_q_marker),
    .out_dc_clear (cic_q_dc_clear)
  );

  // Coefficient bank port
  logic        coef_cmd_req;
  logic        coef_cmd_write;
  logic [7:0]  coef_cmd_addr;
  logic [15:0] coef_cmd_wdata;
  logic        coef_cmd_ack;
  logic [15:0] coef_cmd_rdata;

  // Half-band engine
  logic        hb_valid;
  logic [23:0] hb_i;
  logic [23:0] hb_q;
  logic        hb_marker;
  logic        hb_dc_clear;
  logic [4:0]  hb_k_min;
  logic [4:0]  hb_k_max;

  cwd_halfband u_halfband (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .dp_en          (dp_en[2]),
    .cic_valid      (cic_valid),
    .cic_i          (cic_i),
    .cic_q          (cic_q),
    .cic_marker     (cic_marker),
    .cic_dc_clear   (cic_dc_clear),
    .cic_set        (cic_set),
    .cic_k_min      (cic_k_min),
    .cic_k_max      (cic_k_max),
    .coef_cmd_req   (coef_cmd_req),
    .coef_cmd_write (coef_cmd_write),
    .coef_cmd_addr  (coef_cmd_addr),
    .coef_cmd_wdata (coef_cmd_wdata),
    .coef_cmd_ack   (coef_cmd_ack),
    .coef_cmd_rdata (coef_cmd_rdata),
    .hb_valid       (hb_valid),
    .hb_i           (hb_i),
    .hb_q           (hb_q),
    .hb_marker      (hb_marker),
    .hb_dc_clear    (hb_dc_clear),
    .hb_k_min       (hb_k_min),
    .hb_k_max       (hb_k_max)
  );

  // DC canceller
  logic        dc_valid;
  logic [23:0] dc_i;
  logic [23:0] dc_q;
  logic        dc_marker;
  logic [4:0]  dc_k;

  cwd_dc_canceller u_dc (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .dp_en       (dp_en[2]),
    .hb_valid    (hb_valid),
    .hb_i        (hb_i),
    .hb_q        (hb_q),
    .hb_marker   (hb_marker),
    .hb_dc_clear (hb_dc_clear),
    .hb_k_min    (hb_k_min),
    .hb_k_max    (hb_k_max),
    .dc_valid    (dc_valid),
    .dc_i        (dc_i),
    .dc_q        (dc_q),
    .dc_marker   (dc_marker),
    .dc_k        (dc_k)
  );

  // Output stage
  logic        resp_valid;
  logic [11:0] resp_addr;
  logic [15:0] resp_data;
  logic        resp_ready;
  logic        overflow;
  logic        overflow_clear;
  logic [15:0] dropped;
  logic        dropped_read;
  logic [9:0]  level;

  cwd_output u_output (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .dp_en          (dp_en[3]),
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

  // Command block
  cwd_command u_command (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n_sync),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .scan_en        (scan_en),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cfg_inc        (cfg_inc),
    .cfg_set        (cfg_set),
    .cfg_k_min      (cfg_k_min),
    .cfg_k_max      (cfg_k_max),
    .cfg_write      (cfg_write),
    .cfg_dc_clear   (cfg_dc_clear),
    .steer_valid    (steer_valid),
    .steer_lane     (steer_lane),
    .steer_value    (steer_value),
    .coef_cmd_req   (coef_cmd_req),
    .coef_cmd_write (coef_cmd_write),
    .coef_cmd_addr  (coef_cmd_addr),
    .coef_cmd_wdata (coef_cmd_wdata),
    .coef_cmd_ack   (coef_cmd_ack),
    .coef_cmd_rdata (coef_cmd_rdata),
    .resp_valid     (resp_valid),
    .resp_addr      (resp_addr),
    .resp_data      (resp_data),
    .resp_ready     (resp_ready),
    .overflow       (overflow),
    .overflow_clear (overflow_clear),
    .dropped        (dropped),
    .dropped_read   (dropped_read),
    .level          (level),
    .dc_k           (dc_k)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Port to CIC latency check
  function automatic logic [13:0] mixed_sum(
    input logic [ELEMENTS-1:0]      bits,
    input logic [ELEMENTS-1:0][8:0] mix
  );
    logic [13:0] total;
    total = '0;
    for (int lane = 0; lane < ELEMENTS; lane++) begin
      if (bits[lane]) begin
        total = total + {{5{mix[lane][8]}}, mix[lane]};
      end else begin
        total = total - {{5{mix[lane][8]}}, mix[lane]};
      end
    end
    return total;
  endfunction

  // A bit sampled at edge k is mixed with the table values of the cycle
  // after k and must sit in the CIC input register after edge k + 4, which
  // the check samples at edge k + 5. The synchronized reset follows the port
  // by two edges, so the port must have been high for eight edges. Scan mode
  // opens every clock gate, so the check is off there.
  property port_to_cic(logic [ELEMENTS-1:0][8:0] mix, logic [13:0] sum);
    @(posedge core_clk) disable iff (scan_mode)
      ($past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3) && $past(core_rst_n, 4)
       && $past(core_rst_n, 5) && $past(core_rst_n, 6) && $past(core_rst_n, 7) && $past(core_rst_n, 8)
       && $past(afe_enable, 5) && $past(afe_enable, 4) && $past(afe_enable, 3) && $past(afe_enable, 2))
      |-> (sum == $past(mixed_sum($past(afe_bit), mix), 4));
  endproperty

  assert property (port_to_cic(mix_i, sum_i))
    else $error("I sum at the CIC input is not the sum of the bits sampled 4 edges earlier");

  assert property (port_to_cic(mix_q, sum_q))
    else $error("Q sum at the CIC input is not the sum of the bits sampled 4 edges earlier");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    {cic_q_valid, cic_q_marker, cic_q_dc_clear, cic_q_set, cic_q_k_min, cic_q_k_max}
      == {cic_valid, cic_marker, cic_dc_clear, cic_set, cic_k_min, cic_k_max})
    else $error("I and Q filters out of step");

endmodule
