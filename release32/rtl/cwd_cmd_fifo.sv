// Eight-word command FIFO from fabric_clk to core_clk. Pointers cross in Gray
// code through two-stage synchronizers, and the core reads a word only after
// the synchronized write pointer shows it. A reset of either domain starts a
// four-phase clear: the fabric side raises clear_request with cmd_ready low and
// its write pointer at zero, the core side empties the FIFO, tells the decoder
// to drop its packet and raises clear_acknowledge, and traffic resumes once both
// have fallen again. fabric_rst_n is asserted by a reset of either port, so the
// fabric side stops taking words as soon as core_rst_n falls.
module cwd_cmd_fifo (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic        word_valid,
  output logic [13:0] word_data,
  input  logic        word_ready,
  output logic        clear
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // Fabric domain
  logic [13:0] storage [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic        clear_request;
  logic        clear_release;

  // Core domain
  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic        core_awake;
  logic        clear_acknowledge;
  logic        running;

  // Synchronized copies
  logic        core_awake_fabric;
  logic        acknowledge_fabric;
  logic [3:0]  read_gray_fabric;
  logic        request_core;
  logic [3:0]  write_gray_core;
  logic [3:0]  write_gray_seen;

  // Core to fabric
  cwd_sync #(.WIDTH(1)) u_awake_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_awake),
    .q     (core_awake_fabric)
  );

  cwd_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (clear_acknowledge),
    .q     (acknowledge_fabric)
  );

  cwd_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (read_gray),
    .q     (read_gray_fabric)
  );

  // Fabric to core
  cwd_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (clear_request),
    .q     (request_core)
  );

  cwd_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // Fabric side clear states
  logic       request_next;
  logic       release_next;
  logic       push;
  logic [3:0] write_next;
  logic [3:0] read_fabric;
  logic       full_next;

  always_comb begin
    request_next = clear_request;
    release_next = clear_release;
    if (!core_awake_fabric) begin
      request_next = 1'b1;
      release_next = 1'b0;
    end else if (clear_request && acknowledge_fabric) begin
      request_next = 1'b0;
      release_next = 1'b1;
    end else if (clear_release && !acknowledge_fabric) begin
      release_next = 1'b0;
    end
  end

  // Fabric side pointers
  assign push = cmd_valid & cmd_ready;
  assign write_next = request_next ? 4'd0 : write_pointer + {3'd0, push};
  assign read_fabric = from_gray(read_gray_fabric);
  assign full_next = (write_next[3] != read_fabric[3]) && (write_next[2:0] == read_fabric[2:0]);

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      clear_request <= 1'b1;
      clear_release <= 1'b0;
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
      cmd_ready <= 1'b0;
    end else begin
      clear_request <= request_next;
      clear_release <= release_next;
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
      cmd_ready <= !request_next && !release_next && !full_next;
    end
  end

  // Storage
  // No reset, so that a reset never changes a word under the core's read. The
  // pointers empty the FIFO, and an entry is written again only after the
  // core has read it or after the clear that follows a reset.
  always_ff @(posedge fabric_clk) begin
    if (push) begin
      storage[write_pointer[2:0]] <= {cmd_data[15:14], cmd_data[11:0]};
    end
  end

  // Core side clear states
  // core_awake stays low after a core reset until the core has seen a clear
  // request, so the fabric side cannot miss a short reset and leave the core
  // waiting for a request that never comes.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_awake <= 1'b0;
      clear_acknowledge <= 1'b0;
      running <= 1'b0;
    end else begin
      if (request_core) begin
        core_awake <= 1'b1;
        clear_acknowledge <= 1'b1;
        running <= 1'b0;
      end else if (clear_acknowledge) begin
        clear_acknowledge <= 1'b0;
        running <= 1'b1;
      end
    end
  end

  // Core side read
  // The write pointer takes one more register than the request, so after a
  // fabric reset the request always arrives before the cleared pointer does.
  logic       pop;
  logic [3:0] read_next;

  assign clear = request_core || !running;
  assign pop = !clear && (write_gray_seen != read_gray) && (!word_valid || word_ready);
  assign read_next = clear ? 4'd0 : read_pointer + {3'd0, pop};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_seen <= 4'd0;
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      word_valid <= 1'b0;
      word_data <= '0;
    end else begin
      write_gray_seen <= write_gray_core;
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
      if (clear) begin
        word_valid <= 1'b0;
      end else if (pop) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
      if (pop) begin
        word_data <= storage[read_pointer[2:0]];
      end
    end
  end

endmodule
