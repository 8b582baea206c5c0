// Coefficient bank pins, shared by the engine and the never-frozen command port.
// Engine reads have priority. The command waits for a cycle without an engine
// access, frozen cycles included, and captures its read data in its own
// register. Engine read data is caught in a two-entry queue right at the pins,
// so a read in flight survives a freeze even when command reads follow it.
module cwd_hb_coef_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_en,
  input  logic        engine_request,
  input  logic [7:0]  engine_request_addr,
  input  logic        engine_pop,
  output logic [15:0] coef,
  input  logic        coef_cmd_req,
  input  logic        coef_cmd_write,
  input  logic [7:0]  coef_cmd_addr,
  input  logic [15:0] coef_cmd_wdata,
  output logic        coef_cmd_ack,
  output logic [15:0] coef_cmd_rdata,
  output logic        macro_enable,
  output logic        macro_write,
  output logic [7:0]  macro_addr,
  output logic [15:0] macro_wdata,
  input  logic [15:0] macro_rdata
);

  logic engine_clk;
  logic pop_clk;
  logic entry0_clk;
  logic entry1_clk;
  logic command_clk;

  logic        engine_read;
  logic [7:0]  engine_addr;
  logic        engine_access;
  logic        engine_read_done;
  logic        write_ptr;
  logic        read_ptr;
  logic [15:0] entry0;
  logic [15:0] entry1;

  logic        command_pending;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [15:0] command_wdata;
  logic        command_access;
  logic        command_done;
  logic        command_read_done;
  logic        accept;

  cwd_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (dp_en | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Engine pin registers
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_read <= 1'b0;
    end else begin
      engine_read <= engine_request;
    end
  end

  // No reset on address, data and write, so a reset can cancel an access but
  // never move it to another word.
  always_ff @(posedge engine_clk) begin
    if (engine_request) begin
      engine_addr <= engine_request_addr;
    end
  end

  // Bank arbitration
  assign engine_access = engine_read & dp_en;
  assign command_access = command_pending & ~engine_access;

  assign macro_enable = engine_access | command_access;
  assign macro_write = command_access & command_write;
  assign macro_addr = engine_access ? engine_addr : command_addr;
  assign macro_wdata = command_wdata;

  // Handshake clock
  // The pulse registers clear themselves, so each one holds the gate open with
  // its own value.
  logic handshake_load;
  logic handshake_clk;

  assign handshake_load = coef_cmd_req
                       || command_pending
                       || command_done
                       || command_read_done
                       || coef_cmd_ack
                       || engine_access
                       || engine_read_done;

  cwd_clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (handshake_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  // Engine read queue
  logic write_ptr_next;

  assign write_ptr_next = engine_read_done ? ~write_ptr : write_ptr;

  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_read_done <= 1'b0;
      write_ptr <= 1'b0;
    end else begin
      engine_read_done <= engine_access;
      write_ptr <= write_ptr_next;
    end
  end

  cwd_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      ((engine_read_done & ~write_ptr) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  cwd_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      ((engine_read_done & write_ptr) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= '0;
    end else begin
      entry0 <= macro_rdata;
    end
  end

  always_ff @(posedge entry1_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1 <= '0;
    end else begin
      entry1 <= macro_rdata;
    end
  end

  cwd_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      ((dp_en & engine_pop) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= 1'b0;
      coef <= '0;
    end else begin
      read_ptr <= ~read_ptr;
      coef <= read_ptr ? entry1 : entry0;
    end
  end

  // Command port
  logic        command_pending_next;
  logic        command_read_done_next;
  logic [24:0] command_next;

  assign accept = coef_cmd_req & ~command_pending & ~command_done & ~coef_cmd_ack;
  assign command_pending_next = accept | (command_pending & ~command_access);
  assign command_read_done_next = command_access & ~command_write;
  assign command_next = accept ? {coef_cmd_write, coef_cmd_addr, coef_cmd_wdata}
                               : {command_write, command_addr, command_wdata};

  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_done <= 1'b0;
      command_read_done <= 1'b0;
      coef_cmd_ack <= 1'b0;
    end else begin
      command_pending <= command_pending_next;
      command_done <= command_access;
      command_read_done <= command_read_done_next;
      coef_cmd_ack <= command_done;
    end
  end

  always_ff @(posedge handshake_clk) begin
    {command_write, command_addr, command_wdata} <= command_next;
  end

  // The command fields have no reset, so they are compared with their
  // unknowns. The port has no scan_mode, so scan_en turns the check off in
  // shift.
  assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !handshake_load |-> {engine_access, write_ptr_next, command_pending_next, command_access,
                         command_read_done_next, command_done}
                        == {engine_read_done, write_ptr, command_pending, command_done,
                            command_read_done, coef_cmd_ack}
                        && command_next === {command_write, command_addr, command_wdata})
    else $error("coefficient port handshake changes while its gate is closed");

  cwd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_read_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_cmd_rdata <= '0;
    end else begin
      coef_cmd_rdata <= macro_rdata;
    end
  end

endmodule
