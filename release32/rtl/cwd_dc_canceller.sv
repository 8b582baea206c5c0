// DC-offset loop on the stage 5 output. Each sample has the tracked offset d
// subtracted (y = sat24(rne(2^16 x - d, 16))), and d then moves by 2^(16-k) y,
// held inside its 40 bits, for I and Q with one shared k. A clear or a change
// of the bounds in the sample's tag acts before the sample, and k steps up
// every 16 samples until it reaches K_MAX.
module cwd_dc_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_en,
  input  logic        hb_valid,
  input  logic [23:0] hb_i,
  input  logic [23:0] hb_q,
  input  logic        hb_marker,
  input  logic        hb_dc_clear,
  input  logic [4:0]  hb_k_min,
  input  logic [4:0]  hb_k_max,
  output logic        dc_valid,
  output logic [23:0] dc_i,
  output logic [23:0] dc_q,
  output logic        dc_marker,
  output logic [4:0]  dc_k
);

  // DC_CFG reset value
  localparam logic [4:0] RESET_K_MIN = 5'd4;
  localparam logic [4:0] RESET_K_MAX = 5'd12;

  function automatic logic [25:0] round_step(input logic [23:0] sample, input logic [39:0] offset);
    logic [40:0] difference;
    logic        round_up;
    difference = {sample[23], sample, 16'd0} - {offset[39], offset};
    round_up = difference[15] & ((|difference[14:0]) | difference[16]);
    round_step = 26'($signed(difference[40:16])) + 26'(round_up);
  endfunction

  function automatic logic [23:0] saturate(input logic [25:0] value);
    if (value[25:23] == 3'b000 || value[25:23] == 3'b111) begin
      saturate = value[23:0];
    end else if (value[25]) begin
      saturate = 24'h800000;
    end else begin
      saturate = 24'h7FFFFF;
    end
  endfunction

  // Offset update, d := sat40(d + 2^shift y). At k = 0 a rounded y can take d
  // past x by up to half a unit, so d is held at -2^39 and 2^39 - 1.
  function automatic logic [39:0] offset_step(input logic [39:0] offset, input logic [23:0] step,
                                              input logic [4:0] shift);
    logic [40:0] sum;
    sum = {offset[39], offset} + (41'($signed(step)) << shift);
    if (sum[40] == sum[39]) begin
      offset_step = sum[39:0];
    end else if (sum[40]) begin
      offset_step = 40'h80_0000_0000;
    end else begin
      offset_step = 40'h7F_FFFF_FFFF;
    end
  endfunction

  logic control_clk;
  logic sample_clk;
  logic round_clk;
  logic output_clk;

  logic        sample_valid;
  logic [23:0] sample_i;
  logic [23:0] sample_q;
  logic        sample_marker;
  logic [4:0]  k_min;
  logic [4:0]  k_max;
  logic [4:0]  k;
  logic [3:0]  count;
  logic [39:0] offset_i;
  logic [39:0] offset_q;

  logic        round_valid;
  logic        round_marker;
  logic [25:0] rounded_i;
  logic [25:0] rounded_q;
  logic [23:0] output_i;
  logic [23:0] output_q;
  logic [4:0]  shift;

  // One gate for the loop state, one for each data step
  cwd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((dp_en & (hb_valid | sample_valid | round_valid | dc_valid)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  cwd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      ((dp_en & hb_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  cwd_clock_gate u_round_gate (
    .clk         (clk),
    .enable      ((dp_en & sample_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  cwd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((dp_en & round_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Take the sample and its bounds
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_marker <= 1'b0;
      k_min <= RESET_K_MIN;
      k_max <= RESET_K_MAX;
    end else begin
      sample_i <= hb_i;
      sample_q <= hb_q;
      sample_marker <= hb_marker;
      k_min <= hb_k_min;
      k_max <= hb_k_max;
    end
  end

  // Subtract and round
  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i <= '0;
      rounded_q <= '0;
      round_marker <= 1'b0;
    end else begin
      rounded_i <= round_step(sample_i, offset_i);
      rounded_q <= round_step(sample_q, offset_q);
      round_marker <= sample_marker;
    end
  end

  assign output_i = saturate(rounded_i);
  assign output_q = saturate(rounded_q);
  assign shift = 5'd16 - k;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_i <= '0;
      dc_q <= '0;
      dc_marker <= 1'b0;
    end else begin
      dc_i <= output_i;
      dc_q <= output_q;
      dc_marker <= round_marker;
    end
  end

  // Loop state. A clear or new bounds act when the sample is taken, and the
  // offset update and the step of k follow once the sample is out.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      round_valid <= 1'b0;
      dc_valid <= 1'b0;
      k <= RESET_K_MIN;
      count <= '0;
      offset_i <= '0;
      offset_q <= '0;
    end else begin
      sample_valid <= hb_valid;
      round_valid <= sample_valid;
      dc_valid <= round_valid;

      if (hb_valid && hb_dc_clear) begin
        offset_i <= '0;
        offset_q <= '0;
        k <= hb_k_min;
        count <= '0;
      end else if (hb_valid && (hb_k_min != k_min || hb_k_max != k_max)) begin
        count <= '0;
        if (k < hb_k_min) begin
          k <= hb_k_min;
        end else if (k > hb_k_max) begin
          k <= hb_k_max;
        end
      end

      if (round_valid) begin
        offset_i <= offset_step(offset_i, output_i, shift);
        offset_q <= offset_step(offset_q, output_q, shift);
        if (count != 4'd15) begin
          count <= count + 4'd1;
        end else if (k < k_max) begin
          k <= k + 5'd1;
          count <= '0;
        end
      end
    end
  end

  assign dc_k = k;

endmodule
