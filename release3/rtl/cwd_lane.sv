// One receive element: port register, steering, quarter-wave table and mixer
//
// The lane adds its own steering phase to the broadcast phase byte and
// registers that table address with its bit. After the register it folds the
// address into a 65-entry quarter wave and mixes the bit with exp(-j phase):
// the product is (C, -S) for a 1 bit and (-C, S) for a 0 bit, and goes to the
// adder trees unregistered. Steering writes land in a shadow register from the
// pipelined bus and move to the active register when the NCO signals a frame
// boundary. The address and bit registers sit behind the freeze gate and the
// steering registers behind a gate that opens only for their loads.
module cwd_lane #(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       dp_en,
  input  logic       afe_bit,
  input  logic [7:0] phase,
  input  logic       steer_load,
  input  logic       steer_valid,
  input  logic [4:0] steer_lane,
  input  logic [7:0] steer_value,
  output logic [8:0] product_i,
  output logic [8:0] product_q,
  output logic [8:0] mix_i,
  output logic [8:0] mix_q
);

  // round(255 sin(2 pi i / 256)) for i = 0 to 64
  localparam logic [7:0] QUARTER_SINE [65] = '{
    8'd0, 8'd6, 8'd13, 8'd19, 8'd25, 8'd31, 8'd37, 8'd44,
    8'd50, 8'd56, 8'd62, 8'd68, 8'd74, 8'd80, 8'd86, 8'd92,
    8'd98, 8'd103, 8'd109, 8'd115, 8'd120, 8'd126, 8'd131, 8'd136,
    8'd142, 8'd147, 8'd152, 8'd157, 8'd162, 8'd167, 8'd171, 8'd176,
    8'd180, 8'd185, 8'd189, 8'd193, 8'd197, 8'd201, 8'd205, 8'd208,
    8'd212, 8'd215, 8'd219, 8'd222, 8'd225, 8'd228, 8'd231, 8'd233,
    8'd236, 8'd238, 8'd240, 8'd242, 8'd244, 8'd246, 8'd247, 8'd249,
    8'd250, 8'd251, 8'd252, 8'd253, 8'd254, 8'd254, 8'd255, 8'd255,
    8'd255
  };

  function automatic logic [7:0] quarter_sine(input logic [6:0] index);
    return index <= 7'd64 ? QUARTER_SINE[index] : 8'd0;
  endfunction

  // Port register
  logic bit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_q <= 1'b0;
    end else begin
      bit_q <= afe_bit;
    end
  end

  // Steering registers and their gate
  logic [7:0] steer_shadow;
  logic [7:0] steer_active;
  logic       steer_loads;
  logic       steer_clk;

  assign steer_loads = (steer_valid && steer_lane == 5'(LANE)) || steer_load;

  cwd_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (steer_loads | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  logic [7:0] steer_shadow_next;
  logic [7:0] steer_active_next;

  assign steer_shadow_next = (steer_valid && steer_lane == 5'(LANE)) ? steer_value : steer_shadow;
  assign steer_active_next = steer_load ? steer_shadow : steer_active;

  assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !steer_loads |-> {steer_shadow_next, steer_active_next} == {steer_shadow, steer_active})
    else $error("lane %0d: steering register changes while its gate is closed", LANE);

  always_ff @(posedge steer_clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_shadow <= '0;
      steer_active <= '0;
    end else begin
      steer_shadow <= steer_shadow_next;
      steer_active <= steer_active_next;
    end
  end

  // Table address
  logic [7:0] address;

  assign address = phase + steer_active;

  // Mixer registers
  // The gate stays open during reset. In two-state simulation the
  // synchronized reset can start low and never fall, and the registers
  // would then miss it.
  logic       gated_clk;
  logic [7:0] mixer_address;
  logic       mixer_bit;

  cwd_clock_gate u_gate (
    .clk         (clk),
    .enable      (dp_en | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mixer_address <= '0;
      mixer_bit <= 1'b0;
    end else begin
      mixer_address <= address;
      mixer_bit <= bit_q;
    end
  end

  // Folded lookup
  logic [1:0] quadrant;
  logic [5:0] offset;
  logic [7:0] near_value;
  logic [7:0] far_value;
  logic [7:0] cos_magnitude;
  logic [7:0] sin_magnitude;
  logic       cos_negative;
  logic       sin_negative;

  assign quadrant = mixer_address[7:6];
  assign offset = mixer_address[5:0];
  assign near_value = quarter_sine({1'b0, offset});
  assign far_value = quarter_sine(7'd64 - {1'b0, offset});
  assign sin_magnitude = quadrant[0] ? far_value : near_value;
  assign cos_magnitude = quadrant[0] ? near_value : far_value;
  assign sin_negative = quadrant[1];
  assign cos_negative = quadrant[1] ^ quadrant[0];

  // Mixing
  logic i_negative;
  logic q_negative;

  assign i_negative = cos_negative ^ ~mixer_bit;
  assign q_negative = sin_negative ^ mixer_bit;
  assign product_i = i_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  assign product_q = q_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};

  // What a 1 bit would give, for the latency check in the top
  logic [1:0] mix_quadrant;
  logic [5:0] mix_offset;
  logic [7:0] mix_near_value;
  logic [7:0] mix_far_value;
  logic [7:0] mix_cos_magnitude;
  logic [7:0] mix_sin_magnitude;

  assign mix_quadrant = address[7:6];
  assign mix_offset = address[5:0];
  assign mix_near_value = quarter_sine({1'b0, mix_offset});
  assign mix_far_value = quarter_sine(7'd64 - {1'b0, mix_offset});
  assign mix_sin_magnitude = mix_quadrant[0] ? mix_far_value : mix_near_value;
  assign mix_cos_magnitude = mix_quadrant[0] ? mix_near_value : mix_far_value;
  assign mix_i = (mix_quadrant[1] ^ mix_quadrant[0]) ? -{1'b0, mix_cos_magnitude} : {1'b0, mix_cos_magnitude};
  assign mix_q = mix_quadrant[1] ? {1'b0, mix_sin_magnitude} : -{1'b0, mix_sin_magnitude};

endmodule
