// Four-state check that no control output of cwd_rx is unknown after reset.
`timescale 1ns/1ps

module cwd_rx_xcheck_tb;

  localparam int ELEMENTS = 32;

  logic                core_clk = 1'b0;
  logic                fabric_clk = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                fabric_rst_n = 1'b1;
  logic [ELEMENTS-1:0] afe_bit = '0;
  logic                afe_enable = 1'b0;
  wire  [47:0]         out_data;
  wire                 out_tag;
  wire                 out_valid;
  logic                out_ready = 1'b0;
  logic [15:0]         cmd_data = '0;
  logic                cmd_valid = 1'b0;
  wire                 cmd_ready;
  logic                scan_en = 1'b0;
  logic                scan_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  wire  [7:0]          scan_out;

  cwd_rx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .afe_bit      (afe_bit),
    .afe_enable   (afe_enable),
    .out_data     (out_data),
    .out_tag      (out_tag),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .cmd_data     (cmd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both resets fall at 1 ns. A reset that is low from time zero gives the
  // asynchronous clears no edge, which no power-on sequence does.
  initial begin
    #1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
  end

  always #3.5 core_clk = ~core_clk;

  initial begin
    #4.2;
    forever #10 fabric_clk = ~fabric_clk;
  end

  int errors = 0;
  int core_edges_after_reset = 0;
  int fabric_edges_after_reset = 0;
  int words = 0;
  logic [31:0] noise = 32'h1234_5678;

  // Stimulus

  always @(negedge core_clk) begin
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    afe_bit <= {noise[15:0], noise[31:16]};
    afe_enable <= core_rst_n && noise[3:0] != 4'd0;
    out_ready <= noise[6:4] != 3'd0;
  end

  logic [15:0] packets [0:11] = '{
    16'h8103, 16'h0010, 16'h0008,
    16'h8101, 16'h0012, 16'h0034,
    16'h8102, 16'h0004, 16'h007A,
    16'hC105, 16'hC106, 16'hC107
  };

  initial begin
    repeat (6) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (40) @(negedge fabric_clk);
    for (int i = 0; i < 12; i++) begin
      cmd_data = packets[i];
      cmd_valid = 1'b1;
      @(posedge fabric_clk);
      while (cmd_ready !== 1'b1)
        @(posedge fabric_clk);
      @(negedge fabric_clk);
      cmd_valid = 1'b0;
    end
  end

  // Checks

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_edges_after_reset = 0;
    else if (core_edges_after_reset < 1000000)
      core_edges_after_reset++;
    if (core_edges_after_reset > 3) begin
      if ($isunknown({out_valid, out_tag, scan_out})) begin
        errors++;
        $error("unknown control output: out_valid %b out_tag %b scan_out %b", out_valid, out_tag, scan_out);
      end
      if (out_valid === 1'b1 && out_ready)
        words++;
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      fabric_edges_after_reset = 0;
    else if (fabric_edges_after_reset < 1000000)
      fabric_edges_after_reset++;
    // The fabric reset acts at once, so cmd_ready must be known from the
    // first edge, before the release too.
    if ($isunknown(cmd_ready)) begin
      errors++;
      $error("cmd_ready is unknown %s the fabric reset", fabric_rst_n ? "after" : "during");
    end
  end

  initial begin
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (9000) @(posedge core_clk);
    $display("%0d words taken from the output, %0d errors", words, errors);
    if (errors == 0 && words >= 5)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
