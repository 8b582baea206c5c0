// Scan shift through the cwd_rx netlist, then a read-back of the coefficient bank
`timescale 1ns/1ps

module cwd_rx_scan_tb;

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam int MARGIN = 64;
  localparam int WRITES = 6;
  localparam int BANK_WORDS = 256;
  localparam real PERIOD_NS = 40.0;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic [31:0] afe_bit = '0;
  logic        afe_enable = 1'b0;
  wire  [47:0] out_data;
  wire         out_tag;
  wire         out_valid;
  logic        out_ready = 1'b1;
  logic [15:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  wire         cmd_ready;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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

  // Clocks
  // The fabric clock lags by a quarter period, which keeps its edges apart
  // from those of the core clock.
  initial forever #(PERIOD_NS / 2) core_clk = ~core_clk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.0f ns: %s", $realtime, message);
  endfunction

  logic [31:0] random_state;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Chain file
  logic [31:0] chain_words [0:CHAINS];
  int          chain_length [CHAINS];
  logic [7:0]  inverting;

  task automatic read_chains();
    string path;
    if (!$value$plusargs("chains=%s", path))
      path = "build/scan/chains.txt";
    for (int chain = 0; chain <= CHAINS; chain++)
      chain_words[chain] = 'x;
    $readmemh(path, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = int'(chain_words[chain]);
      if ($isunknown(chain_words[chain]) || chain_length[chain] < 1)
        fail($sformatf("no length for chain %0d in %s", chain, path));
    end
    inverting = chain_words[CHAINS][7:0];
  endtask

  // Command port
  // Words change on the falling edge and cmd_ready is looked at shortly
  // after it, so the transfer edge is known without racing the netlist.
  task automatic send(logic [15:0] word);
    bit taken;
    @(negedge fabric_clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    do begin
      #1;
      taken = cmd_ready === 1'b1;
      @(negedge fabric_clk);
    end while (!taken);
    cmd_valid = 1'b0;
  endtask

  task automatic write_word(logic [11:0] address, logic [15:0] value);
    send({4'b1000, address});
    send({8'h00, value[15:8]});
    send({8'h00, value[7:0]});
  endtask

  // Read responses
  // out_ready stays high, so every falling edge with out_valid high shows
  // a new word. The output holds shifted or random state outside the reads,
  // so it is only looked at while a read runs.
  logic [11:0] response_address [$];
  logic [15:0] response_data [$];
  int          other_words = 0;
  bit          reading = 1'b0;

  always @(negedge core_clk) begin
    if (reading && out_valid === 1'b1) begin
      if (out_tag === 1'b1 && out_data[47:40] === 8'h01) begin
        response_address.push_back(out_data[27:16]);
        response_data.push_back(out_data[15:0]);
      end else begin
        other_words++;
      end
    end
  end

  task automatic read_bank(output logic [15:0] bank [BANK_WORDS]);
    int guard;
    response_address.delete();
    response_data.delete();
    reading = 1'b1;
    for (int address = 0; address < BANK_WORDS; address++)
      send({4'b1100, 12'(address)});
    guard = 0;
    while (response_data.size() < BANK_WORDS && guard < 2000) begin
      @(negedge core_clk);
      guard++;
    end
    repeat (8) @(negedge core_clk);
    reading = 1'b0;
    if (response_data.size() != BANK_WORDS)
      fail($sformatf("%0d of %0d read responses came back", response_data.size(), BANK_WORDS));
    for (int index = 0; index < BANK_WORDS; index++) begin
      bank[index] = 'x;
      if (index < response_data.size()) begin
        if (response_address[index] !== 12'(index))
          fail($sformatf("response %0d is for address 0x%03h", index, response_address[index]));
        bank[index] = response_data[index];
      end
    end
  endtask

  // Resets
  // Both resets are asserted while scan_mode still routes the ports to the
  // flops, and scan_mode falls only once the synchronizers hold reset too.
  // The reset nets then never release while the shifted state is still in
  // the flops.
  task automatic functional_reset();
    int guard;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    scan_mode = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    guard = 0;
    while (cmd_ready !== 1'b1 && guard < 40) begin
      @(negedge fabric_clk);
      guard++;
    end
    if (cmd_ready !== 1'b1)
      fail("cmd_ready did not rise after the reset");
  endtask

  // Shift
  // The bit driven before rising edge k leaves scan_out after edge
  // k + length - 1, so it is checked at the falling edge before edge
  // k + length. Every bit of the first length + MARGIN is checked.
  task automatic shift_chain(int chain);
    int   length;
    int   cycles;
    int   mismatches;
    bit   pattern [];
    logic expected;
    length = chain_length[chain];
    cycles = 2 * length + MARGIN;
    pattern = new[cycles];
    mismatches = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain == FABRIC_CHAIN)
        @(negedge fabric_clk);
      else
        @(negedge core_clk);
      if (cycle >= length) begin
        expected = pattern[cycle - length] ^ inverting[chain];
        if (scan_out[chain] !== expected) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("chain %0d, shift %0d: scan_out %b, expected %b",
                           chain, cycle, scan_out[chain], expected));
        end
      end
      pattern[cycle] = 1'(draw() >> 7);
      scan_in[chain] = pattern[cycle];
    end
    $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length,
             length + MARGIN, mismatches);
    if (mismatches > 4)
      fail($sformatf("chain %0d: %0d mismatches in all", chain, mismatches));
  endtask

  // Test
  logic [11:0] written_address [WRITES];
  logic [15:0] written_value [WRITES];
  logic [15:0] bank_before [BANK_WORDS];
  logic [15:0] bank_after [BANK_WORDS];

  initial begin
    int seed;
    int changed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    read_chains();

    // Functional writes
    // The resets fall after time zero, so that the asynchronous clears see
    // an edge.
    #1;
    functional_reset();
    written_address[0] = 12'h000;
    written_address[WRITES - 1] = 12'h0FF;
    for (int index = 1; index < WRITES - 1; index++)
      written_address[index] = 12'h020 * index + 12'(draw() % 32);
    for (int index = 0; index < WRITES; index++) begin
      written_value[index] = draw() >> 8;
      write_word(written_address[index], written_value[index]);
    end
    read_bank(bank_before);
    for (int index = 0; index < WRITES; index++)
      if (bank_before[written_address[index]] !== written_value[index])
        fail($sformatf("before the shift, 0x%03h reads 0x%04h, written 0x%04h",
                       written_address[index], bank_before[written_address[index]],
                       written_value[index]));
    $display("bank written and read, %0d words set", WRITES);

    // Shift through every chain
    @(negedge core_clk);
    scan_mode = 1'b1;
    repeat (2) @(negedge core_clk);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;
    scan_in = '0;

    // Functional read-back with no writes
    functional_reset();
    read_bank(bank_after);
    changed = 0;
    for (int address = 0; address < BANK_WORDS; address++)
      if (bank_after[address] !== bank_before[address]) begin
        changed++;
        if (changed <= 4)
          fail($sformatf("after the shift, 0x%03h reads 0x%04h, before 0x%04h",
                         address, bank_after[address], bank_before[address]));
      end
    $display("bank read after the shift, %0d of %0d words changed", changed, BANK_WORDS);
    if (other_words)
      fail($sformatf("%0d output words that were no read response", other_words));

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  initial begin
    #(PERIOD_NS * 20000);
    fail("watchdog");
    $display("SCAN FAIL");
    $finish;
  end

endmodule

`ifdef LIBERTY_CELLS
// Clock gate model
// Cell models built from Liberty leave this cell out, because its function
// is a state table. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enabled;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enabled <= GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
`endif
