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
  function automatic logic [7:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0 : quarter_sine = 8'd0;
      7'd1 : quarter_sine = 8'd6;
      7'd2 : quarter_sine = 8'd13;
      7'd3 : quarter_sine = 8'd19;
      7'd4 : quarter_sine = 8'd25;
      7'd5 : quarter_sine = 8'd31;
      7'd6 : quarter_sine = 8'd37;
      7'd7 : quarter_sine = 8'd44;
      7'd8 : quarter_sine = 8'd50;
      7'd9 : quarter_sine = 8'd56;
      7'd10: quarter_sine = 8'd62;
      7'd11: quarter_sine = 8'd68;
      7'd12: quarter_sine = 8'd74;
      7'd13: quarter_sine = 8'd80;
      7'd14: quarter_sine = 8'd86;
      7'd15: quarter_sine = 8'd92;
      7'd16: quarter_sine = 8'd98;
      7'd17: quarter_sine = 8'd103;
      7'd18: quarter_sine = 8'd109;
      7'd19: quarter_sine = 8'd115;
      7'd20: quarter_sine = 8'd120;
      7'd21: quarter_sine = 8'd126;
      7'd22: quarter_sine = 8'd131;
      7'd23: quarter_sine = 8'd136;
      7'd24: quarter_sine = 8'd142;
      7'd25: quarter_sine = 8'd147;
      7'd26: quarter_sine = 8'd152;
      7'd27: quarter_sine = 8'd157;
      7'd28: quarter_sine = 8'd162;
      7'd29: quarter_sine = 8'd167;
      7'd30: quarter_sine = 8'd171;
      7'd31: quarter_sine = 8'd176;
      7'd32: quarter_sine = 8'd180;
      7'd33: quarter_sine = 8'd185;
      7'd34: quarter_sine = 8'd189;
      7'd35: quarter_sine = 8'd193;
      7'd36: quarter_sine = 8'd197;
      7'd37: quarter_sine = 8'd201;
      7'd38: quarter_sine = 8'd205;
      7'd39: quarter_sine = 8'd208;
      7'd40: quarter_sine = 8'd212;
      7'd41: quarter_sine = 8'd215;
      7'd42: quarter_sine = 8'd219;
      7'd43: quarter_sine = 8'd222;
      7'd44: quarter_sine = 8'd225;
      7'd45: quarter_sine = 8'd228;
      7'd46: quarter_sine = 8'd231;
      7'd47: quarter_sine = 8'd233;
      7'd48: quarter_sine = 8'd236;
      7'd49: quarter_sine = 8'd238;
      7'd50: quarter_sine = 8'd240;
      7'd51: quarter_sine = 8'd242;
      7'd52: quarter_sine = 8'd244;
      7'd53: quarter_sine = 8'd246;
      7'd54: quarter_sine = 8'd247;
      7'd55: quarter_sine = 8'd249;
      7'd56: quarter_sine = 8'd250;
      7'd57: quarter_sine = 8'd251;
      7'd58: quarter_sine = 8'd252;
      7'd59: quarter_sine = 8'd253;
      7'd60: quarter_sine = 8'd254;
      7'd61: quarter_sine = 8'd254;
      7'd62: quarter_sine = 8'd255;
      7'd63: quarter_sine = 8'd255;
      7'd64: quarter_sine = 8'd255;
      default: quarter_sine = 8'd0;
    endcase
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

  assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !steer_loads |-> !((steer_valid && steer_lane == 5'(LANE)) || steer_load))
    else $error("lane %0d: steering register loads while its gate is closed", LANE);

  always_ff @(posedge steer_clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_shadow <= '0;
    end else if (steer_valid && steer_lane == 5'(LANE)) begin
      steer_shadow <= steer_value;
    end
  end

  always_ff @(posedge steer_clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_active <= '0;
    end else if (steer_load) begin
      steer_active <= steer_shadow;
    end
  end

  // Folded lookup, giving the signs and magnitudes of cosine and sine
  function automatic logic [17:0] fold(input logic [7:0] address);
    logic [1:0] quadrant;
    logic [5:0] offset;
    logic [7:0] near_value;
    logic [7:0] far_value;

    quadrant = address[7:6];
    offset = address[5:0];
    near_value = quarter_sine({1'b0, offset});
    far_value = quarter_sine(7'd64 - {1'b0, offset});
    return {quadrant[1] ^ quadrant[0], quadrant[1],
            quadrant[0] ? near_value : far_value,
            quadrant[0] ? far_value : near_value};
  endfunction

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

  // Mixing
  logic       cos_negative;
  logic       sin_negative;
  logic [7:0] cos_magnitude;
  logic [7:0] sin_magnitude;
  logic       i_negative;
  logic       q_negative;

  assign {cos_negative, sin_negative, cos_magnitude, sin_magnitude} = fold(mixer_address);
  assign i_negative = cos_negative ^ ~mixer_bit;
  assign q_negative = sin_negative ^ mixer_bit;
  assign product_i = i_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  assign product_q = q_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};

  // What a 1 bit would give, for the latency check in the top
  logic       mix_cos_negative;
  logic       mix_sin_negative;
  logic [7:0] mix_cos_magnitude;
  logic [7:0] mix_sin_magnitude;

  assign {mix_cos_negative, mix_sin_negative, mix_cos_magnitude, mix_sin_magnitude} = fold(address);
  assign mix_i = mix_cos_negative ? -{1'b0, mix_cos_magnitude} : {1'b0, mix_cos_magnitude};
  assign mix_q = mix_sin_negative ? {1'b0, mix_sin_magnitude} : -{1'b0, mix_sin_magnitude};

endmodule
