// Pipelined sum of the lane products
//
// The products arrive in pin order, so each level adds physical neighbours and
// the tree narrows toward its root instead of folding back to the pins.
// Missing leaves for fewer than 32 elements are zero and vanish at
// elaboration. Levels 1 and 2 add the products as the lanes compute them from
// their address and bit registers, and registers follow levels 2, 4 and 5,
// the last one being the CIC input register.
module cwd_adder_tree #(
  parameter int ELEMENTS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     dp_en,
  input  logic [ELEMENTS-1:0][8:0] products,
  output logic [13:0]              sum
);

  // Leaves, zero padded
  logic signed [8:0] leaf [32];

  for (genvar position = 0; position < 32; position++) begin : g_leaf
    if (position < ELEMENTS) begin : g_used
      assign leaf[position] = products[position];
    end else begin : g_pad
      assign leaf[position] = '0;
    end
  end

  // Levels 1 and 2
  logic signed [9:0]  level1 [16];
  logic signed [10:0] level2 [8];
  logic signed [10:0] level2_q [8];

  for (genvar node = 0; node < 16; node++) begin : g_level1
    assign level1[node] = 10'(leaf[2 * node]) + 10'(leaf[2 * node + 1]);
  end

  for (genvar node = 0; node < 8; node++) begin : g_level2
    assign level2[node] = 11'(level1[2 * node]) + 11'(level1[2 * node + 1]);
  end

  // Levels 3 and 4
  logic signed [11:0] level3 [4];
  logic signed [12:0] level4 [2];
  logic signed [12:0] level4_q [2];

  for (genvar node = 0; node < 4; node++) begin : g_level3
    assign level3[node] = 12'(level2_q[2 * node]) + 12'(level2_q[2 * node + 1]);
  end

  for (genvar node = 0; node < 2; node++) begin : g_level4
    assign level4[node] = 13'(level3[2 * node]) + 13'(level3[2 * node + 1]);
  end

  // Level 5
  logic signed [13:0] level5;

  assign level5 = 14'(level4_q[0]) + 14'(level4_q[1]);

  // Registers
  // The gate stays open during reset. In two-state simulation the
  // synchronized reset can start low and never fall, and the registers would
  // then miss it.
  // The gate also stays closed on the first enabled edge after reset,
  // because the lanes' reset state reads as a nonzero product and the
  // registers must keep their zeros until the lanes hold a sampled bit.
  logic started;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= started | dp_en;
    end
  end

  cwd_clock_gate u_gate (
    .clk         (clk),
    .enable      ((dp_en & started) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_q <= '{default: '0};
      level4_q <= '{default: '0};
      sum <= '0;
    end else begin
      level2_q <= level2;
      level4_q <= level4;
      sum <= level5;
    end
  end

endmodule
