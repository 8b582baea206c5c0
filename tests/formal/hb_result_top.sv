// Half-band engine as the top level connects it, with the CIC that feeds it
module hb_result_top (
  input  logic        core_rst_n,
  input  logic        afe_enable,
  input  logic [13:0] sum_i,
  input  logic [23:0] cic_q,
  input  logic [2:0]  tag_set,
  input  logic [4:0]  tag_k_min,
  input  logic [4:0]  tag_k_max,
  input  logic        tag_marker,
  input  logic        tag_dc_clear,
  input  logic        coef_cmd_req,
  input  logic        coef_cmd_write,
  input  logic [7:0]  coef_cmd_addr,
  input  logic [15:0] coef_cmd_wdata
);

  logic core_clk;

  formal_clock u_clock (
    .clk (core_clk)
  );

  logic core_rst_n_sync;

  cwd_reset_sync #(.SYNC_ASSERT(1)) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  logic [3:0] dp_en;

  cwd_enable u_enable (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .afe_enable (afe_enable),
    .dp_en      (dp_en)
  );

  logic        cic_valid;
  logic [23:0] cic_i;
  logic        cic_marker;
  logic        cic_dc_clear;
  logic [2:0]  cic_set;
  logic [4:0]  cic_k_min;
  logic [4:0]  cic_k_max;

  cwd_cic u_cic_i (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (1'b0),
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

  logic        coef_cmd_ack;
  logic [15:0] coef_cmd_rdata;
  logic        hb_valid;
  logic [23:0] hb_i;
  logic [23:0] hb_q;
  logic        hb_marker;
  logic        hb_dc_clear;
  logic [4:0]  hb_k_min;
  logic [4:0]  hb_k_max;

  // Functional mode only
  cwd_halfband u_halfband (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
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

  hb_result_props u_props (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .dp_en        (dp_en[2]),
    .cic_valid    (cic_valid),
    .cic_count    (u_cic_i.count),
    .cic_primed   (u_cic_i.primed),
    .hb_valid     (hb_valid),
    .control_load (u_halfband.control_load),
    .odd_next     ({u_halfband.odd_next[4], u_halfband.odd_next[3], u_halfband.odd_next[2],
                    u_halfband.odd_next[1], u_halfband.odd_next[0]}),
    .pending      (u_halfband.pending),
    .seq_busy     (u_halfband.seq_busy),
    .seq_stage    (u_halfband.seq_stage),
    .seq_term     (u_halfband.seq_term),
    .issue        ({u_halfband.issue_valid, u_halfband.issue_last, u_halfband.issue_stage}),
    .access       ({u_halfband.access_valid, u_halfband.access_last, u_halfband.access_stage}),
    .fetch        ({u_halfband.fetch_valid, u_halfband.fetch_last, u_halfband.fetch_stage}),
    .preadd       ({u_halfband.preadd_valid, u_halfband.preadd_last, u_halfband.preadd_stage}),
    .product      ({u_halfband.product_valid, u_halfband.product_last, u_halfband.product_stage}),
    .sum          ({u_halfband.sum_valid, u_halfband.sum_last, u_halfband.sum_stage}),
    .accum_done   (u_halfband.accum_done),
    .accum_stage  (u_halfband.accum_stage),
    .result_valid (u_halfband.result_valid),
    .result_stage (u_halfband.result_stage)
  );

endmodule
