// Half-band multiply-accumulate pipeline for one channel (I or Q)
module cwd_hb_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_en,
  input  logic        active,
  input  logic [47:0] state_rdata,
  input  logic        next_use_odd,
  input  logic        use_pair,
  input  logic        use_odd,
  input  logic        word_written,
  input  logic        prev_written,
  input  logic [23:0] pair_sample,
  input  logic [15:0] coef,
  input  logic        clear_acc,
  input  logic        round_out,
  output logic [23:0] result
);

  logic gated_clk;
  logic result_clk;

  logic [47:0] word;
  logic [23:0] prev_half;
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [24:0] preadd;
  logic [32:0] partial_low;
  logic [32:0] partial_high;
  logic [40:0] product;
  logic [47:0] acc;
  logic [33:0] rounded;
  logic        round_up;
  logic [23:0] saturated;

  cwd_clock_gate u_gate (
    .clk         (clk),
    .enable      ((dp_en & active) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  cwd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((dp_en & round_out) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // State word at the macro pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= state_rdata;
    end
  end

  // Half of the previous word that the next term pairs with
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_half <= '0;
    end else if (next_use_odd) begin
      prev_half <= word[47:24];
    end else begin
      prev_half <= word[23:0];
    end
  end

  // Symmetric pre-add
  always_comb begin
    if (use_pair) begin
      operand_a = pair_sample;
    end else if (prev_written) begin
      operand_a = prev_half;
    end else begin
      operand_a = '0;
    end

    if (!word_written) begin
      operand_b = '0;
    end else if (use_odd) begin
      operand_b = word[47:24];
    end else begin
      operand_b = word[23:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      preadd <= '0;
    end else begin
      preadd <= $signed(operand_a) + $signed(operand_b);
    end
  end

  // Partial products on the two coefficient bytes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= 33'($signed(preadd) * $signed({1'b0, coef[7:0]}));
      partial_high <= 33'($signed(preadd) * $signed(coef[15:8]));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {partial_high, 8'd0} + 41'($signed(partial_low));
    end
  end

  // Accumulate
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (clear_acc) begin
      acc <= 48'($signed(product));
    end else begin
      acc <= acc + 48'($signed(product));
    end
  end

  // Round half to even at bit 15, then saturate to 24 bits
  assign round_up = acc[14] & ((|acc[13:0]) | acc[15]);
  assign rounded = 34'($signed(acc[47:15])) + 34'(round_up);

  always_comb begin
    if (rounded[33:23] == '0 || rounded[33:23] == '1) begin
      saturated = rounded[23:0];
    end else if (rounded[33]) begin
      saturated = 24'h800000;
    end else begin
      saturated = 24'h7FFFFF;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= saturated;
    end
  end

endmodule
