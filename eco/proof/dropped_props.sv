// Properties of the dropped-sample count in cwd_output
module dropped_props (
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
  input  logic        out_ready,
  input  logic        overflow_clear,
  input  logic        dropped_read
);

  logic        resp_ready;
  logic [47:0] out_data;
  logic        out_tag;
  logic        out_valid;
  logic        overflow;
  logic [15:0] dropped;
  logic [8:0]  level;

  cwd_output dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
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

  // A sample is dropped when it arrives with 256 held, as LEVEL shows them.
  logic drop;

  assign drop = dc_valid && dp_en && (level == 9'd256);

  // Previous cycle
  logic        past_valid = 1'b0;
  logic        past_rst_n;
  logic        past_read;
  logic        past_drop;
  logic [15:0] past_count;

  always @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst_n <= rst_n;
    past_read <= dropped_read;
    past_drop <= drop;
    past_count <= dropped;
  end

  always @* begin
    if (!rst_n || (past_valid && !past_rst_n))
      reset_clears: assert (dropped == 16'd0);
    if (past_valid && past_rst_n && rst_n) begin
      if (past_read)
        read_takes_drop: assert (dropped == {15'd0, past_drop});
      else if (past_count == 16'hFFFF)
        saturation: assert (dropped == 16'hFFFF);
      else
        counts_drops: assert (dropped == past_count + {15'd0, past_drop});
    end
  end

endmodule

// The output buffer macro and the flag clock gate are cut out, so their
// outputs are free inputs of the proof.
module cwd_sram_256x48 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);
endmodule

module cwd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
