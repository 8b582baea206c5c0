// Five decimate-by-2 half-band stages on one sequencer, with one
// multiply-accumulate pipeline per channel. A stage collects its input in
// pairs, and each complete pair queues a job that the sequencer runs one
// symmetric term per cycle, earliest stage first. Delay lines are kept as
// sample pairs in the state banks, one 32-word region per stage, and a word
// that has not been written since reset reads as zero.
module cwd_halfband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        dp_en,
  input  logic        cic_valid,
  input  logic [23:0] cic_i,
  input  logic [23:0] cic_q,
  input  logic        cic_marker,
  input  logic        cic_dc_clear,
  input  logic [2:0]  cic_set,
  input  logic [4:0]  cic_k_min,
  input  logic [4:0]  cic_k_max,
  input  logic        coef_cmd_req,
  input  logic        coef_cmd_write,
  input  logic [7:0]  coef_cmd_addr,
  input  logic [15:0] coef_cmd_wdata,
  output logic        coef_cmd_ack,
  output logic [15:0] coef_cmd_rdata,
  output logic        hb_valid,
  output logic [23:0] hb_i,
  output logic [23:0] hb_q,
  output logic        hb_marker,
  output logic        hb_dc_clear,
  output logic [4:0]  hb_k_min,
  output logic [4:0]  hb_k_max
);

  localparam int STAGES = 5;

  // Last term (the centre tap) and first coefficient word of each stage
  function automatic logic [3:0] last_term(input logic [2:0] stage);
    case (stage)
      3'd0, 3'd1: last_term = 4'd3;
      3'd2, 3'd3: last_term = 4'd5;
      default: last_term = 4'd11;
    endcase
  endfunction

  function automatic logic [4:0] first_word(input logic [2:0] stage);
    case (stage)
      3'd0: first_word = 5'd0;
      3'd1: first_word = 5'd4;
      3'd2: first_word = 5'd8;
      3'd3: first_word = 5'd14;
      default: first_word = 5'd20;
    endcase
  endfunction

  // Age in pairs of the state word that a term reads. Term 0 reads the oldest
  // word, then the reads alternate between the newer and the older side, so
  // every term needs one new word and the half of the word read before it.
  function automatic logic [3:0] word_age(input logic [2:0] stage, input logic [3:0] term);
    if (term == 4'd0) begin
      word_age = last_term(stage);
    end else if (term[0]) begin
      word_age = last_term(stage) - ((term + 4'd1) >> 1);
    end else begin
      word_age = term >> 1;
    end
  endfunction

  // Stage inputs
  logic        in_valid  [STAGES];
  logic [23:0] in_i      [STAGES];
  logic [23:0] in_q      [STAGES];
  logic        in_marker [STAGES];
  logic        in_clear  [STAGES];
  logic [2:0]  in_set    [STAGES];
  logic [4:0]  in_k_min  [STAGES];
  logic [4:0]  in_k_max  [STAGES];

  // Stage registers
  logic        odd_next    [STAGES];
  logic [23:0] even_i      [STAGES];
  logic [23:0] even_q      [STAGES];
  logic [23:0] odd_i       [STAGES];
  logic [23:0] odd_q       [STAGES];
  logic        tag_marker  [STAGES];
  logic        tag_clear   [STAGES];
  logic [2:0]  tag_set     [STAGES];
  logic [4:0]  tag_k_min   [STAGES];
  logic [4:0]  tag_k_max   [STAGES];
  logic [4:0]  write_ptr   [STAGES];
  logic [3:0]  written     [STAGES];
  logic [STAGES-1:0] pair_done;
  logic [STAGES-1:0] pending;

  // Sequencer
  logic        seq_busy;
  logic [2:0]  seq_stage;
  logic [3:0]  seq_term;
  logic        seq_last;
  logic        job_start;
  logic [2:0]  job_stage;
  logic [STAGES-1:0] job_mask;
  logic [3:0]  seq_age;
  logic [2:0]  seq_set;
  logic [3:0]  seq_written;
  logic [4:0]  seq_ptr;
  logic [7:0]  seq_coef_addr;

  // Term pipeline
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic [2:0]  issue_stage;
  logic        issue_use_pair;
  logic        issue_use_odd;
  logic        issue_written;
  logic [7:0]  state_addr;

  logic        access_valid;
  logic        access_first;
  logic        access_last;
  logic [2:0]  access_stage;
  logic        access_use_pair;
  logic        access_use_odd;
  logic        access_written;

  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_last;
  logic [2:0]  fetch_stage;
  logic        fetch_use_pair;
  logic        fetch_use_odd;
  logic        fetch_written;
  logic        prev_written;

  logic        preadd_valid;
  logic        preadd_first;
  logic        preadd_last;
  logic [2:0]  preadd_stage;


  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [2:0]  product_stage;

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [2:0]  sum_stage;

  logic        accum_done;
  logic [2:0]  accum_stage;
  logic        mac_active;

  logic        result_valid;
  logic [2:0]  result_stage;
  logic [23:0] result_i;
  logic [23:0] result_q;

  // Memories
  logic [47:0] state_wdata_i;
  logic [47:0] state_wdata_q;
  logic [47:0] state_rdata_i;
  logic [47:0] state_rdata_q;
  logic [23:0] pair_i;
  logic [23:0] pair_q;
  logic [15:0] coef;
  logic        coef_enable;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [15:0] coef_wdata;
  logic [15:0] coef_rdata;

  // Control clock
  // The term pipeline loads every cycle. The gate opens while the sequencer has
  // work or any stage holds a valid term, and the value of a stage is only
  // used while it is valid.
  logic control_load;
  logic control_clk;

  assign control_load = dp_en && (cic_valid
                                  || result_valid
                                  || (|pending)
                                  || seq_busy
                                  || issue_valid
                                  || access_valid
                                  || fetch_valid
                                  || preadd_valid
                                  || product_valid
                                  || sum_valid
                                  || accum_done);

  cwd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  logic [STAGES-1:0] odd_after;

  // Stage 1 takes the CIC, every later stage the result of the one before
  always_comb begin
    in_valid[0] = cic_valid;
    in_i[0] = cic_i;
    in_q[0] = cic_q;
    in_marker[0] = cic_marker;
    in_clear[0] = cic_dc_clear;
    in_set[0] = cic_set;
    in_k_min[0] = cic_k_min;
    in_k_max[0] = cic_k_max;
    for (int stage = 1; stage < STAGES; stage++) begin
      in_valid[stage] = result_valid && result_stage == 3'(stage - 1);
      in_i[stage] = result_i;
      in_q[stage] = result_q;
      in_marker[stage] = tag_marker[stage - 1];
      in_clear[stage] = tag_clear[stage - 1];
      in_set[stage] = tag_set[stage - 1];
      in_k_min[stage] = tag_k_min[stage - 1];
      in_k_max[stage] = tag_k_max[stage - 1];
    end
  end

  // Input pairs, each half behind its own gate. The pair and its tag are read
  // by the job until its result is out, which is well within the 128 enabled
  // cycles before the stage can complete its next pair, so they are not copied.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic even_clk;
    logic odd_clk;

    cwd_clock_gate u_even_gate (
      .clk         (clk),
      .enable      ((dp_en & in_valid[stage] & ~odd_next[stage]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    cwd_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      ((dp_en & in_valid[stage] & odd_next[stage]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    assign odd_after[stage] = in_valid[stage] ? ~odd_next[stage] : odd_next[stage];

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_next[stage] <= 1'b0;
      end else begin
        odd_next[stage] <= odd_after[stage];
      end
    end

    logic [23:0] even_i_reg;
    logic [23:0] even_q_reg;
    logic        even_marker_reg;
    logic        even_clear_reg;
    logic [23:0] odd_i_reg;
    logic [23:0] odd_q_reg;
    logic        tag_marker_reg;
    logic        tag_clear_reg;
    logic [2:0]  tag_set_reg;
    logic [4:0]  tag_k_min_reg;
    logic [4:0]  tag_k_max_reg;

    always_ff @(posedge even_clk or negedge rst_n) begin
      if (!rst_n) begin
        even_i_reg <= '0;
        even_q_reg <= '0;
        even_marker_reg <= 1'b0;
        even_clear_reg <= 1'b0;
      end else begin
        even_i_reg <= in_i[stage];
        even_q_reg <= in_q[stage];
        even_marker_reg <= in_marker[stage];
        even_clear_reg <= in_clear[stage];
      end
    end

    always_ff @(posedge odd_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_i_reg <= '0;
        odd_q_reg <= '0;
        tag_marker_reg <= 1'b0;
        tag_clear_reg <= 1'b0;
        tag_set_reg <= '0;
        tag_k_min_reg <= '0;
        tag_k_max_reg <= '0;
      end else begin
        odd_i_reg <= in_i[stage];
        odd_q_reg <= in_q[stage];
        tag_marker_reg <= even_marker_reg | in_marker[stage];
        tag_clear_reg <= even_clear_reg | in_clear[stage];
        tag_set_reg <= in_set[stage];
        tag_k_min_reg <= in_k_min[stage];
        tag_k_max_reg <= in_k_max[stage];
      end
    end

    assign even_i[stage] = even_i_reg;
    assign even_q[stage] = even_q_reg;
    assign odd_i[stage] = odd_i_reg;
    assign odd_q[stage] = odd_q_reg;
    assign tag_marker[stage] = tag_marker_reg;
    assign tag_clear[stage] = tag_clear_reg;
    assign tag_set[stage] = tag_set_reg;
    assign tag_k_min[stage] = tag_k_min_reg;
    assign tag_k_max[stage] = tag_k_max_reg;
    assign pair_done[stage] = in_valid[stage] & odd_next[stage];
  end

  // Job selection, earliest stage first
  always_comb begin
    job_stage = '0;
    for (int stage = STAGES - 1; stage >= 0; stage--) begin
      if (pending[stage]) begin
        job_stage = 3'(stage);
      end
    end
  end

  assign seq_last = seq_busy && seq_term == last_term(seq_stage);
  assign job_start = |pending && (!seq_busy || seq_last);
  assign job_mask = job_start ? STAGES'(1) << job_stage : '0;

  logic [STAGES-1:0] pending_next;
  logic              seq_busy_next;
  logic [2:0]        seq_stage_next;
  logic [3:0]        seq_term_next;

  always_comb begin
    pending_next = (pending & ~job_mask) | pair_done;
    seq_busy_next = seq_busy;
    seq_stage_next = seq_stage;
    seq_term_next = seq_term;
    if (job_start) begin
      seq_busy_next = 1'b1;
      seq_stage_next = job_stage;
      seq_term_next = '0;
    end else if (seq_last) begin
      seq_busy_next = 1'b0;
    end else if (seq_busy) begin
      seq_term_next = seq_term + 4'd1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      seq_busy <= 1'b0;
      seq_stage <= '0;
      seq_term <= '0;
    end else begin
      pending <= pending_next;
      seq_busy <= seq_busy_next;
      seq_stage <= seq_stage_next;
      seq_term <= seq_term_next;
    end
  end

  // Issue: state and coefficient addresses for the term
  always_comb begin
    seq_set = tag_set[STAGES - 1];
    seq_written = written[STAGES - 1];
    seq_ptr = write_ptr[STAGES - 1];
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      if (seq_stage == 3'(stage)) begin
        seq_set = tag_set[stage];
        seq_written = written[stage];
        seq_ptr = write_ptr[stage];
      end
    end
  end

  assign seq_age = word_age(seq_stage, seq_term);
  assign seq_coef_addr = {seq_set, first_word(seq_stage) + 5'(seq_term)};

  logic [16:0] issue_next;

  assign issue_next = {seq_busy, seq_busy && seq_term == 4'd0, seq_last, seq_stage, seq_term < 4'd2,
                       ~seq_term[0], !seq_last && seq_age <= seq_written,
                       seq_stage, seq_last ? seq_ptr : seq_ptr - 5'(seq_age)};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_stage <= '0;
      issue_use_pair <= 1'b0;
      issue_use_odd <= 1'b0;
      issue_written <= 1'b0;
      state_addr <= '0;
    end else begin
      {issue_valid, issue_first, issue_last, issue_stage, issue_use_pair, issue_use_odd, issue_written,
       state_addr} <= issue_next;
    end
  end

  // The centre term reads no word, so its slot writes the new pair
  logic [4:0] write_ptr_next [STAGES];
  logic [3:0] written_next   [STAGES];

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      write_ptr_next[stage] = write_ptr[stage];
      written_next[stage] = written[stage];
      if (seq_last && seq_stage == 3'(stage)) begin
        write_ptr_next[stage] = write_ptr[stage] + 5'd1;
        if (written[stage] != 4'hF) begin
          written_next[stage] = written[stage] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        write_ptr[stage] <= '0;
        written[stage] <= '0;
      end
    end else begin
      write_ptr <= write_ptr_next;
      written <= written_next;
    end
  end

  always_comb begin
    state_wdata_i = {odd_i[STAGES - 1], even_i[STAGES - 1]};
    state_wdata_q = {odd_q[STAGES - 1], even_q[STAGES - 1]};
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      if (issue_stage == 3'(stage)) begin
        state_wdata_i = {odd_i[stage], even_i[stage]};
        state_wdata_q = {odd_q[stage], even_q[stage]};
      end
    end
  end

  // Control through the MAC pipeline
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_last <= 1'b0;
      access_stage <= '0;
      access_use_pair <= 1'b0;
      access_use_odd <= 1'b0;
      access_written <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_stage <= '0;
      fetch_use_pair <= 1'b0;
      fetch_use_odd <= 1'b0;
      fetch_written <= 1'b0;
      prev_written <= 1'b0;
      preadd_valid <= 1'b0;
      preadd_first <= 1'b0;
      preadd_last <= 1'b0;
      preadd_stage <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_stage <= '0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_stage <= '0;
      accum_done <= 1'b0;
      accum_stage <= '0;
      result_valid <= 1'b0;
      result_stage <= '0;
    end else begin
      access_valid <= issue_valid;
      access_first <= issue_first;
      access_last <= issue_last;
      access_stage <= issue_stage;
      access_use_pair <= issue_use_pair;
      access_use_odd <= issue_use_odd;
      access_written <= issue_written;

      fetch_valid <= access_valid;
      fetch_first <= access_first;
      fetch_last <= access_last;
      fetch_stage <= access_stage;
      fetch_use_pair <= access_use_pair;
      fetch_use_odd <= access_use_odd;
      fetch_written <= access_written;
      prev_written <= fetch_written;

      preadd_valid <= fetch_valid;
      preadd_first <= fetch_first;
      preadd_last <= fetch_last;
      preadd_stage <= fetch_stage;


      product_valid <= preadd_valid;
      product_first <= preadd_first;
      product_last <= preadd_last;
      product_stage <= preadd_stage;

      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last <= product_last;
      sum_stage <= product_stage;

      accum_done <= sum_valid & sum_last;
      accum_stage <= sum_stage;

      result_valid <= accum_done;
      result_stage <= accum_stage;
    end
  end

  // Control gate check
  // Each stage of the term pipeline takes the one before it, and the fields
  // of a stage are read only while it is valid, so the pipeline is compared
  // by its valid bits. While dp_en is low the whole chain holds by design, so
  // the check runs only while it is high.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    dp_en && !control_load |-> {odd_after, pending_next, seq_busy_next, seq_stage_next, seq_term_next}
                               == {odd_next[4], odd_next[3], odd_next[2], odd_next[1], odd_next[0], pending,
                                   seq_busy, seq_stage, seq_term}
                               && write_ptr_next[seq_stage] == write_ptr[seq_stage]
                               && written_next[seq_stage] == written[seq_stage]
                               && {issue_next[16], issue_valid, access_valid, fetch_valid, preadd_valid,
                                   product_valid, sum_valid && sum_last, accum_done}
                               == {issue_valid, access_valid, fetch_valid, preadd_valid, product_valid,
                                   sum_valid, accum_done, result_valid})
    else $error("half-band control changes while its gate is closed");

  // Newest pair of the job for terms 0 (odd sample) and 1 (even sample)
  always_comb begin
    pair_i = fetch_use_odd ? odd_i[STAGES - 1] : even_i[STAGES - 1];
    pair_q = fetch_use_odd ? odd_q[STAGES - 1] : even_q[STAGES - 1];
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      if (fetch_stage == 3'(stage)) begin
        pair_i = fetch_use_odd ? odd_i[stage] : even_i[stage];
        pair_q = fetch_use_odd ? odd_q[stage] : even_q[stage];
      end
    end
  end

  // The MAC pipelines are clocked only while a term is in flight
  assign mac_active = access_valid | fetch_valid | preadd_valid | product_valid | sum_valid | accum_done;

  // Memories
  cwd_sram_256x48 u_state_i (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (issue_valid & dp_en),
    .write     (issue_last),
    .addr      (state_addr),
    .wdata     (state_wdata_i),
    .rdata     (state_rdata_i)
  );

  cwd_sram_256x48 u_state_q (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (issue_valid & dp_en),
    .write     (issue_last),
    .addr      (state_addr),
    .wdata     (state_wdata_q),
    .rdata     (state_rdata_q)
  );

  cwd_hb_coef_port u_coef_port (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .dp_en               (dp_en),
    .engine_request      (seq_busy),
    .engine_request_addr (seq_coef_addr),
    .engine_pop          (fetch_valid),
    .coef                (coef),
    .coef_cmd_req        (coef_cmd_req),
    .coef_cmd_write      (coef_cmd_write),
    .coef_cmd_addr       (coef_cmd_addr),
    .coef_cmd_wdata      (coef_cmd_wdata),
    .coef_cmd_ack        (coef_cmd_ack),
    .coef_cmd_rdata      (coef_cmd_rdata),
    .macro_enable        (coef_enable),
    .macro_write         (coef_write),
    .macro_addr          (coef_addr),
    .macro_wdata         (coef_wdata),
    .macro_rdata         (coef_rdata)
  );

  cwd_sram_256x16 u_coef (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (coef_enable),
    .write     (coef_write),
    .addr      (coef_addr),
    .wdata     (coef_wdata),
    .rdata     (coef_rdata)
  );

  // Multiply-accumulate, I and Q
  cwd_hb_mac u_mac_i (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dp_en        (dp_en),
    .active       (mac_active),
    .state_rdata  (state_rdata_i),
    .next_use_odd (access_use_odd),
    .use_pair     (fetch_use_pair),
    .use_odd      (fetch_use_odd),
    .word_written (fetch_written),
    .prev_written (prev_written),
    .pair_sample  (pair_i),
    .coef         (coef),
    .clear_acc    (sum_first),
    .round_out    (accum_done),
    .result       (result_i)
  );

  cwd_hb_mac u_mac_q (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dp_en        (dp_en),
    .active       (mac_active),
    .state_rdata  (state_rdata_q),
    .next_use_odd (access_use_odd),
    .use_pair     (fetch_use_pair),
    .use_odd      (fetch_use_odd),
    .word_written (fetch_written),
    .prev_written (prev_written),
    .pair_sample  (pair_q),
    .coef         (coef),
    .clear_acc    (sum_first),
    .round_out    (accum_done),
    .result       (result_q)
  );

  // Stage 5 result to the DC canceller
  assign hb_valid = result_valid && result_stage == 3'd4;
  assign hb_i = result_i;
  assign hb_q = result_q;
  assign hb_marker = tag_marker[STAGES - 1];
  assign hb_dc_clear = tag_clear[STAGES - 1];
  assign hb_k_min = tag_k_min[STAGES - 1];
  assign hb_k_max = tag_k_max[STAGES - 1];

endmodule
