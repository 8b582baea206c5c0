// Stage 5 result of the half-band engine against its control gate

module hb_result_props #(
  parameter bit EVERY_STAGE = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dp_en,
  input  logic       cic_valid,
  input  logic [5:0] cic_count,
  input  logic       cic_primed,
  input  logic       hb_valid,
  input  logic       control_load,
  input  logic [4:0] odd_next,
  input  logic [4:0] pending,
  input  logic       seq_busy,
  input  logic [2:0] seq_stage,
  input  logic [3:0] seq_term,
  input  logic [4:0] issue,
  input  logic [4:0] access,
  input  logic [4:0] fetch,
  input  logic [4:0] preadd,
  input  logic [4:0] product,
  input  logic [4:0] sum,
  input  logic       accum_done,
  input  logic [2:0] accum_stage,
  input  logic       result_valid,
  input  logic [2:0] result_stage
);

  initial assume (!rst_n);

  // Stage 5 result
  // The DC canceller takes hb_valid in every enabled cycle, so the result
  // must leave at the edge that ends its first enabled cycle. EVERY_STAGE
  // asks the same of every stage, which the dropped term makes false.
  logic checked;
  logic taken;

  assign checked = EVERY_STAGE ? result_valid : hb_valid;

  initial taken = 1'b0;

  always @(posedge clk) begin
    taken <= rst_n && dp_en && checked;
  end

  always @(posedge clk) begin
    if (rst_n && dp_en && checked) begin
      gate_open: assert (control_load);
    end
    if (rst_n && taken) begin
      taken_once: assert (!checked);
    end
  end

  // Quiet state at the last CIC sample
  logic       sampled;
  logic [4:0] sample_odd;
  logic       sample_held;
  logic [2:0] sample_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      sample_odd <= 5'd0;
      sample_held <= 1'b0;
      sample_stage <= 3'd0;
    end else if (dp_en && cic_valid) begin
      sampled <= 1'b1;
      sample_odd <= odd_next;
      sample_held <= result_valid;
      sample_stage <= result_stage;
    end
  end

  // Results that may wait over a sample. From these states no stage 5 result
  // ever waits, and one sample period leads from one of them to another.
  logic allowed;

  always @* begin
    case (sample_stage)
      3'd0: allowed = !sample_odd[0];
      3'd1: allowed = !sample_odd[1] && (sample_odd[0] || !sample_odd[2]);
      3'd2: allowed = sample_odd[2:0] == 3'b010;
      3'd3: allowed = sample_odd[3:0] == 4'b0011;
      default: allowed = 1'b0;
    endcase
  end

  // Jobs of one sample period
  // The sample completes a stage 1 pair, the held result may complete a pair
  // of the next stage, and a stage 1 result that leaves while that job runs
  // may complete a stage 2 pair. Jobs run back to back from cycle 2.
  function automatic [4:0] job_terms(input [2:0] stage);
    case (stage)
      3'd0, 3'd1: job_terms = 5'd4;
      3'd2, 3'd3: job_terms = 5'd6;
      default: job_terms = 5'd12;
    endcase
  endfunction

  logic [4:0] odd_after;
  logic       first_valid;
  logic [2:0] first_stage;
  logic       second_valid;
  logic [2:0] second_stage;
  logic       third_valid;
  logic [6:0] third_start;
  logic       carry;

  always @* begin
    odd_after = 5'd0;
    carry = 1'b0;
    if (sampled) begin
      odd_after = sample_odd ^ 5'b00001;
      if (sample_held && sample_stage <= 3'd3) begin
        odd_after = odd_after ^ (5'b00010 << sample_stage);
        carry = |(sample_odd & (5'b00010 << sample_stage));
      end
    end
    first_valid = (sampled && sample_odd[0]) || carry;
    first_stage = (sampled && sample_odd[0]) ? 3'd0 : sample_stage + 3'd1;
    second_valid = sampled && sample_odd[0] && carry;
    second_stage = sample_stage + 3'd1;
    third_valid = second_valid && odd_after[1] && second_stage != 3'd1;
    third_start = 7'd6 + {2'd0, job_terms(second_stage)};
  end

  logic [15:0] plan;

  assign plan = {first_valid, first_stage, second_valid, second_stage, third_valid, third_start};

  // Cycles since the sample, 64 on the next one
  logic [5:0] phase;
  logic [6:0] elapsed;

  assign phase = cic_count - 6'd15;
  assign elapsed = (phase == 6'd0) ? 7'd64 : {1'b0, phase};

  // Sequencer and term pipeline
  // A term sequenced in cycle c sits in issue in c + 1, and so on to sum in
  // c + 6. Only a last term reaches accum_done, in c + 7.
  function automatic [7:0] sequencer_at(input [6:0] at, input [15:0] jobs);
    sequencer_at = 8'd0;
    if (jobs[15] && at >= 7'd2 && at < 7'd2 + {2'd0, job_terms(jobs[14:12])}) begin
      sequencer_at = {1'b1, jobs[14:12], 4'(at - 7'd2)};
    end
    if (jobs[11] && at >= 7'd6 && at < 7'd6 + {2'd0, job_terms(jobs[10:8])}) begin
      sequencer_at = {1'b1, jobs[10:8], 4'(at - 7'd6)};
    end
    if (jobs[7] && at >= jobs[6:0] && at < jobs[6:0] + 7'd4) begin
      sequencer_at = {1'b1, 3'd1, 4'(at - jobs[6:0])};
    end
  endfunction

  function automatic [4:0] token_at(input [6:0] at, input [15:0] jobs);
    logic [7:0] slot;
    slot = sequencer_at(at, jobs);
    token_at = {slot[7], slot[7] && {1'b0, slot[3:0]} == job_terms(slot[6:4]) - 5'd1, slot[6:4]};
  endfunction

  // The stage field of an empty slot keeps its last value
  function automatic token_match(input [4:0] actual, input [4:0] expected);
    token_match = actual[4:3] == expected[4:3] && (!actual[4] || actual[2:0] == expected[2:0]);
  endfunction

  logic [7:0] expect_sequencer;
  logic [4:0] expect_accum;

  assign expect_sequencer = sequencer_at(elapsed, plan);
  assign expect_accum = token_at(elapsed - 7'd7, plan);

  // Results, pending jobs and pair halves
  // A result leaves at once while a later job runs, and the last result of
  // the period waits for the next sample.
  logic [6:0] first_result;
  logic [6:0] second_result;
  logic [6:0] third_result;
  logic       expect_result_valid;
  logic [2:0] expect_result_stage;
  logic [4:0] expect_pending;
  logic [4:0] expect_odd;

  always @* begin
    first_result = 7'd9 + {2'd0, job_terms(first_stage)};
    second_result = 7'd13 + {2'd0, job_terms(second_stage)};
    third_result = third_start + 7'd11;
    expect_result_valid = 1'b0;
    expect_result_stage = 3'd0;
    if (first_valid && (second_valid ? elapsed == first_result : elapsed >= first_result)) begin
      expect_result_valid = 1'b1;
      expect_result_stage = first_stage;
    end
    if (second_valid && (third_valid ? elapsed == second_result : elapsed >= second_result)) begin
      expect_result_valid = 1'b1;
      expect_result_stage = second_stage;
    end
    if (third_valid && elapsed >= third_result) begin
      expect_result_valid = 1'b1;
      expect_result_stage = 3'd1;
    end

    expect_pending = 5'd0;
    if (elapsed == 7'd1 && first_valid) begin
      expect_pending = expect_pending | (5'b00001 << first_stage);
    end
    if (elapsed < 7'd6 && second_valid) begin
      expect_pending = expect_pending | (5'b00001 << second_stage);
    end
    if (elapsed >= 7'd14 && elapsed < third_start && third_valid) begin
      expect_pending[1] = 1'b1;
    end

    expect_odd = odd_after;
    if (second_valid && elapsed >= 7'd14) begin
      expect_odd[1] = !expect_odd[1];
    end
  end

  // Helper invariants
  always @(posedge clk) begin
    if (rst_n) begin
      cic_period: assert (cic_valid == (cic_primed && cic_count == 6'd15) && (!sampled || cic_primed));
      held_at_sample: assert (!sampled || !sample_held || allowed);
      sequencer: assert ({seq_busy, seq_stage, seq_term} == expect_sequencer
                         || (!seq_busy && !expect_sequencer[7]));
      pipeline: assert (token_match(issue, token_at(elapsed - 7'd1, plan))
                        && token_match(access, token_at(elapsed - 7'd2, plan))
                        && token_match(fetch, token_at(elapsed - 7'd3, plan))
                        && token_match(preadd, token_at(elapsed - 7'd4, plan))
                        && token_match(product, token_at(elapsed - 7'd5, plan))
                        && token_match(sum, token_at(elapsed - 7'd6, plan)));
      accumulator: assert (accum_done == (expect_accum[4] && expect_accum[3])
                           && (!accum_done || accum_stage == expect_accum[2:0]));
      result: assert (result_valid == expect_result_valid
                      && (!result_valid || result_stage == expect_result_stage));
      jobs: assert (pending == expect_pending && odd_next == expect_odd);
    end
  end

endmodule

// Core clock, one edge in every second step of the proof
module formal_clock (
  output logic clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
