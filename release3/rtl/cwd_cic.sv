// Fifth-order CIC decimator by 64 for one channel
//
// Five 44-bit integrators run on every accepted bit as plain adder loops, and
// the clock gate does the freeze. Every 64 accepted bits the last integrator
// is taken into a work register, and the five combs run one after the other
// through a single subtractor, their delay registers rotating as a ring. The
// result is rounded half to even, saturated to 24 bits and sent with the tag
// that the NCO holds for this output.
module cwd_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_en,
  input  logic [13:0] in_data,
  input  logic [2:0]  tag_set,
  input  logic [4:0]  tag_k_min,
  input  logic [4:0]  tag_k_max,
  input  logic        tag_marker,
  input  logic        tag_dc_clear,
  output logic        out_valid,
  output logic [23:0] out_data,
  output logic [2:0]  out_set,
  output logic [4:0]  out_k_min,
  output logic [4:0]  out_k_max,
  output logic        out_marker,
  output logic        out_dc_clear
);

  // Schedule in accepted bits. The last integrator holds the sum up to the
  // newest bit of an output 8 bits after that bit reached the lanes.
  localparam logic [5:0] TAKE = 6'd8;
  localparam logic [5:0] EMIT = 6'd14;

  // Decimation count
  logic [5:0] count;
  logic       primed;
  logic       comb_step;
  logic       emit;

  assign comb_step = count >= TAKE && count < EMIT;
  assign emit = count == EMIT;

  // Clock gates
  // The gates stay open during reset. In two-state simulation the
  // synchronized reset can start low and never fall, and the gated registers
  // would then miss it.
  logic integrator_clk;
  logic comb_clk;
  logic output_clk;

  cwd_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (dp_en | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  cwd_clock_gate u_comb_gate (
    .clk         (clk),
    .enable      ((dp_en & comb_step) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (comb_clk)
  );

  cwd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((dp_en & emit) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Integrators
  logic [43:0] integrator1;
  logic [43:0] integrator2;
  logic [43:0] integrator3;
  logic [43:0] integrator4;
  logic [43:0] integrator5;

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
      integrator4 <= '0;
      integrator5 <= '0;
    end else begin
      integrator1 <= integrator1 + {{30{in_data[13]}}, in_data};
      integrator2 <= integrator2 + integrator1;
      integrator3 <= integrator3 + integrator2;
      integrator4 <= integrator4 + integrator3;
      integrator5 <= integrator5 + integrator4;
    end
  end

  // Control
  // The round before the first output works on zeros and fills the comb delays
  // with the zero history, so only its result is dropped.
  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      primed <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count <= count + 6'd1;
      if (count == 6'd63) begin
        primed <= 1'b1;
      end
      out_valid <= emit & primed;
    end
  end

  // Combs
  logic [43:0] work;
  logic [43:0] delay [5];

  always_ff @(posedge comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
      delay <= '{default: '0};
    end else if (count == TAKE) begin
      work <= integrator5;
    end else begin
      work <= work - delay[0];
      delay[0] <= delay[1];
      delay[1] <= delay[2];
      delay[2] <= delay[3];
      delay[3] <= delay[4];
      delay[4] <= work;
    end
  end

  // Narrowing, rne(v, 20) then sat24
  logic [23:0] truncated;
  logic [19:0] fraction;
  logic        round_up;
  logic [24:0] rounded;
  logic [23:0] narrowed;

  assign truncated = work[43:20];
  assign fraction = work[19:0];
  assign round_up = fraction[19] && (fraction[18:0] != '0 || truncated[0]);
  assign rounded = {truncated[23], truncated} + 25'(round_up);
  assign narrowed = (rounded[24] != rounded[23]) ? {rounded[24], {23{~rounded[24]}}} : rounded[23:0];

  // Output
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_set <= '0;
      out_k_min <= '0;
      out_k_max <= '0;
      out_marker <= 1'b0;
      out_dc_clear <= 1'b0;
    end else begin
      out_data <= narrowed;
      out_set <= tag_set;
      out_k_min <= tag_k_min;
      out_k_max <= tag_k_max;
      out_marker <= tag_marker;
      out_dc_clear <= tag_dc_clear;
    end
  end

endmodule
