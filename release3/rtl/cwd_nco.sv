// Phase accumulator, phase broadcast, configuration apply and frame tag
//
// The accumulator counts accepted bits and runs one bit ahead of the lanes,
// because its top byte reaches them through one register per group of 8 lanes.
// Configuration writes are held pending, the decision to apply them is taken
// with the second-to-last bit of a frame, and the lanes' steering load travels
// beside the phase copies so that the new increment, steering and tag all
// start with the first bit of the next frame. Before the first accepted bit
// after reset, pending changes are loaded at once and the accumulator is
// preset to the increment, which gives it its lead from bit 0. The staged
// configuration with the steering bus, and the configuration in force with
// the frame tag, sit behind two gates that open only for their loads.
module cwd_nco #(
  parameter int GROUPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   dp_en,
  input  logic [31:0]            cfg_inc,
  input  logic [2:0]             cfg_set,
  input  logic [4:0]             cfg_k_min,
  input  logic [4:0]             cfg_k_max,
  input  logic                   cfg_write,
  input  logic                   cfg_dc_clear,
  input  logic                   steer_valid,
  input  logic [4:0]             steer_lane,
  input  logic [7:0]             steer_value,
  output logic [GROUPS-1:0][7:0] group_phase,
  output logic [GROUPS-1:0]      group_steer_load,
  output logic [GROUPS-1:0]      group_steer_valid,
  output logic [GROUPS-1:0][4:0] group_steer_lane,
  output logic [GROUPS-1:0][7:0] group_steer_value,
  output logic [2:0]             tag_set,
  output logic [4:0]             tag_k_min,
  output logic [4:0]             tag_k_max,
  output logic                   tag_marker,
  output logic                   tag_dc_clear
);

  // DC_CFG resets to K_MIN 4 and K_MAX 12
  localparam logic [4:0] RESET_K_MIN = 5'd4;
  localparam logic [4:0] RESET_K_MAX = 5'd12;

  // Pending changes
  // A write counts as pending only once its steering value has reached the
  // lane shadow registers, which is one edge after the bus stage. The other
  // values are staged on that same edge, so a boundary applies exactly the
  // writes that it clears from pending.
  logic write_delayed;
  logic clear_delayed;
  logic pending;
  logic clear_pending;
  logic pending_next;
  logic consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_delayed <= 1'b0;
      clear_delayed <= 1'b0;
    end else begin
      write_delayed <= cfg_write;
      clear_delayed <= cfg_write & cfg_dc_clear;
    end
  end

  assign pending_next = write_delayed | (pending & ~consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      pending <= pending_next;
      clear_pending <= clear_delayed | (clear_pending & ~consume);
    end
  end

  // Staged configuration and steering bus gate
  // The bus copies load every cycle, but the command block changes
  // steer_lane and steer_value only with a steer_valid pulse. The gate opens
  // for the pulse and for the edge after it, where the copied valid falls
  // again, so a closed gate holds only values that a load would copy
  // unchanged. A steering write also raises cfg_write, so write_delayed
  // covers that second edge today, but the bus keeps its own term.
  logic staged_loads;
  logic staged_clk;

  assign staged_loads = write_delayed || steer_valid || (|group_steer_valid);

  cwd_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_loads | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  // Steering bus, one stage per group
  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_steer_valid <= '0;
      group_steer_lane <= '0;
      group_steer_value <= '0;
    end else begin
      group_steer_valid <= {GROUPS{steer_valid}};
      group_steer_lane <= {GROUPS{steer_lane}};
      group_steer_value <= {GROUPS{steer_value}};
    end
  end

  // Staged configuration
  logic [31:0] staged_inc;
  logic [2:0]  staged_set;
  logic [4:0]  staged_k_min;
  logic [4:0]  staged_k_max;
  logic [44:0] staged_next;

  assign staged_next = write_delayed ? {cfg_inc, cfg_set, cfg_k_min, cfg_k_max}
                                     : {staged_inc, staged_set, staged_k_min, staged_k_max};

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_inc <= '0;
      staged_set <= '0;
      staged_k_min <= RESET_K_MIN;
      staged_k_max <= RESET_K_MAX;
    end else begin
      {staged_inc, staged_set, staged_k_min, staged_k_max} <= staged_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !staged_loads |-> staged_next == {staged_inc, staged_set, staged_k_min, staged_k_max}
                      && group_steer_valid == {GROUPS{steer_valid}}
                      && group_steer_lane == {GROUPS{steer_lane}}
                      && group_steer_value == {GROUPS{steer_value}})
    else $error("NCO staged configuration or steering bus changes while its gate is closed");

  // Start of acquisition
  logic                started;
  logic                idle_arm;
  logic [GROUPS-1:0]   group_idle;
  logic                idle_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      idle_arm <= 1'b0;
      group_idle <= '0;
    end else begin
      started <= started | dp_en;
      idle_arm <= pending_next & ~started;
      group_idle <= {GROUPS{pending_next & ~started}};
    end
  end

  // The load is dropped if the first bit is accepted on the same edge, and the
  // change then waits for the end of frame 0.
  assign idle_load = idle_arm & ~started & ~dp_en;

  // Frame position and boundary decision
  logic [10:0]       count;
  logic              arm;
  logic              arm_next;
  logic              boundary_apply;
  logic              frame_end;
  logic              first_segment;
  logic              segment_end;
  logic [GROUPS-1:0] group_apply;

  assign arm_next = pending & (count == 11'd2046);
  assign boundary_apply = dp_en & arm;
  assign consume = boundary_apply | idle_load;
  assign frame_end = count == 11'd2047;
  assign first_segment = count[10:6] == 5'd0;
  assign segment_end = count[5:0] == 6'd63;

  // Clock gates
  // The gates stay open during reset. In two-state simulation the
  // synchronized reset can start low and never fall, and the gated registers
  // would then miss it.
  logic pipe_clk;
  logic phase_clk;

  cwd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (dp_en | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  cwd_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (dp_en | idle_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // Accumulator
  logic [31:0] phase;
  logic [31:0] inc_active;

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (dp_en) begin
      phase <= phase + (arm ? staged_inc : inc_active);
    end else begin
      phase <= staged_inc;
    end
  end

  // Configuration in force and tag gate
  // Off the freeze gates, these registers carry dp_en and idle_load in their
  // own conditions. arm and frame_end rise only on the last bit of a frame,
  // where segment_end is high as well.
  logic config_loads;
  logic config_clk;

  assign config_loads = (dp_en && arm) || (dp_en && frame_end) || idle_load || (dp_en && segment_end);

  cwd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_loads | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Configuration in force
  logic [2:0]  current_set;
  logic [4:0]  current_k_min;
  logic [4:0]  current_k_max;
  logic        current_marker;
  logic        current_clear;

  logic [31:0] inc_active_next;
  logic [2:0]  current_set_next;
  logic [4:0]  current_k_min_next;
  logic [4:0]  current_k_max_next;
  logic        current_marker_next;
  logic        current_clear_next;

  always_comb begin
    inc_active_next = inc_active;
    current_set_next = current_set;
    current_k_min_next = current_k_min;
    current_k_max_next = current_k_max;
    current_marker_next = current_marker;
    current_clear_next = current_clear;
    if (dp_en) begin
      if (arm) begin
        inc_active_next = staged_inc;
        current_set_next = staged_set;
        current_k_min_next = staged_k_min;
        current_k_max_next = staged_k_max;
      end
      if (frame_end) begin
        current_marker_next = arm;
        current_clear_next = arm & clear_pending;
      end
    end else if (idle_load) begin
      inc_active_next = staged_inc;
      current_set_next = staged_set;
      current_k_min_next = staged_k_min;
      current_k_max_next = staged_k_max;
      current_marker_next = 1'b1;
      current_clear_next = current_clear | clear_pending;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_active <= '0;
      current_set <= '0;
      current_k_min <= RESET_K_MIN;
      current_k_max <= RESET_K_MAX;
      current_marker <= 1'b0;
      current_clear <= 1'b0;
    end else begin
      inc_active <= inc_active_next;
      current_set <= current_set_next;
      current_k_min <= current_k_min_next;
      current_k_max <= current_k_max_next;
      current_marker <= current_marker_next;
      current_clear <= current_clear_next;
    end
  end

  // Broadcast pipeline
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      arm <= 1'b0;
      group_apply <= '0;
      group_phase <= '0;
    end else begin
      count <= count + 11'd1;
      arm <= arm_next;
      group_apply <= {GROUPS{arm_next}};
      group_phase <= {GROUPS{phase[31:24]}};
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_load
    assign group_steer_load[group] = dp_en ? group_apply[group] : group_idle[group] & ~started;
  end

  // Tag for the CIC output that ends with this bit
  logic [14:0] tag_next;

  assign tag_next = (dp_en && segment_end)
                  ? {current_set, current_k_min, current_k_max, current_marker & first_segment,
                     current_clear & first_segment}
                  : {tag_set, tag_k_min, tag_k_max, tag_marker, tag_dc_clear};

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_set <= '0;
      tag_k_min <= RESET_K_MIN;
      tag_k_max <= RESET_K_MAX;
      tag_marker <= 1'b0;
      tag_dc_clear <= 1'b0;
    end else begin
      {tag_set, tag_k_min, tag_k_max, tag_marker, tag_dc_clear} <= tag_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !config_loads |-> {inc_active_next, current_set_next, current_k_min_next, current_k_max_next,
                       current_marker_next, current_clear_next, tag_next}
                      == {inc_active, current_set, current_k_min, current_k_max, current_marker,
                          current_clear, {tag_set, tag_k_min, tag_k_max, tag_marker, tag_dc_clear}})
    else $error("NCO configuration in force or tag changes while its gate is closed");

endmodule
