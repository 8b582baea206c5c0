// Acquisition enable port register, replicated
module cwd_enable (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       afe_enable,
  output logic [3:0] dp_en
);

  // Four copies sample the port directly so that each can be placed near the
  // clock gates it drives. Synthesis must not merge them.
  (* keep *) logic [3:0] enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= {4{afe_enable}};
    end
  end

  assign dp_en = enable_q;

endmodule
