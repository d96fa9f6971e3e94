// Operand staging and the multiplier-adder pairs of the slice.
module spu_slice_dp
  import spu_pkg::*;
  import spu_slice_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // ISSUE
  input  logic [MULTIPLIERS-1:0]                 issue_valid,
  input  logic [MULTIPLIERS-1:0][2:0]            issue_kind,
  input  logic [MULTIPLIERS-1:0][2:0]            issue_chain,
  input  logic [MULTIPLIERS-1:0][2:0]            issue_round,
  input  logic [MULTIPLIERS-1:0][ENTRY_BITS-1:0] issue_source,
  input  logic [MULTIPLIERS-1:0][ENTRY_BITS-1:0] issue_destination,
  input  logic [MULTIPLIERS-1:0][SLOT_BITS-1:0]  issue_slot,
  input  logic [MULTIPLIERS-1:0]                 issue_zero_init,
  input  logic [MULTIPLIERS-1:0]                 issue_first,
  input  logic [MULTIPLIERS-1:0]                 issue_last,

  // STAGING LOADS FROM THE MACROS
  input  logic [TURN_ENTRIES-1:0]                qe_load,
  input  logic [OBSERVATION_ENTRIES-1:0]         we_load,
  input  logic [POINT_SLOTS-1:0]                 h_load,
  input  logic [TURN_ENTRIES-1:0]                re_load,
  input  logic [OBSERVATION_ENTRIES-1:0]         te_load,
  input  logic [127:0]                           jac0_rdata,
  input  logic [127:0]                           jac1_rdata,
  input  logic [127:0]                           jac2_rdata,
  input  logic [127:0]                           jac3_rdata,
  input  logic [63:0]                            jac4_rdata,
  input  logic [191:0]                           p_rdata,
  input  logic [191:0]                           h_rdata,
  input  logic [63:0]                            q_rdata,

  // RESULTS OUT
  input  logic [ENTRY_BITS-1:0]                  q_write_entry,
  output logic [63:0]                            q_wdata,
  input  logic [1:0]                             update_entry,
  input  logic [1:0]                             update_bank,
  output logic [63:0]                            update_terms
);

  localparam int PAIRS = MULTIPLIERS;

  // MACRO WORDS AS FLOATS
  logic [11:0][31:0] jc_word;           // Jc[r][e] at 6*r + e
  logic [5:0][31:0]  jp_word;           // Jp[r][i] at 3*r + i
  logic [5:0][31:0]  p_word;
  logic [5:0][31:0]  h_word;

  assign jc_word = {jac2_rdata[127:64], jac1_rdata, jac2_rdata[63:0], jac0_rdata};
  assign jp_word = {jac4_rdata, jac3_rdata};
  assign p_word = p_rdata;
  assign h_word = h_rdata;

  // STAGING REGISTERS
  logic [11:0][31:0] qe_jc [TURN_ENTRIES];
  logic [5:0][31:0]  qe_p [TURN_ENTRIES];
  logic [5:0][31:0]  we_jp [OBSERVATION_ENTRIES];
  logic [1:0][31:0]  we_q [OBSERVATION_ENTRIES];
  logic [5:0][31:0]  h_value [POINT_SLOTS];
  logic [2:0][31:0]  w_value [POINT_SLOTS];
  logic [2:0][31:0]  u_value [POINT_SLOTS];
  logic [5:0][31:0]  re_jp [TURN_ENTRIES];
  logic [1:0][31:0]  re_q [TURN_ENTRIES];
  logic [11:0][31:0] te_jc [OBSERVATION_ENTRIES];
  logic [1:0][31:0]  te_r [OBSERVATION_ENTRIES];
  logic [5:0][31:0]  ae_t [TURN_ENTRIES];

  // Loaded groups take a gated clock each. A gate is open during reset, as every gate is.
  for (genvar e = 0; e < TURN_ENTRIES; e++) begin : g_turn_entry
    logic qe_clk;
    logic re_clk;

    spu_clock_gate u_qe_gate (
      .clk(clk),
      .enable(qe_load[e] || rst),
      .test_enable(scan_en),
      .gated_clk(qe_clk)
    );

    spu_clock_gate u_re_gate (
      .clk(clk),
      .enable(re_load[e] || rst),
      .test_enable(scan_en),
      .gated_clk(re_clk)
    );

    logic [11:0][31:0] qe_jc_entry;
    logic [5:0][31:0]  qe_p_entry;
    logic [5:0][31:0]  re_jp_entry;
    logic [1:0][31:0]  re_q_entry;

    always_ff @(posedge qe_clk) begin
      qe_jc_entry <= jc_word;
      qe_p_entry <= p_word;
    end

    always_ff @(posedge re_clk) begin
      re_jp_entry <= jp_word;
      re_q_entry <= q_rdata;
    end

    assign qe_jc[e] = qe_jc_entry;
    assign qe_p[e] = qe_p_entry;
    assign re_jp[e] = re_jp_entry;
    assign re_q[e] = re_q_entry;
  end

  for (genvar e = 0; e < OBSERVATION_ENTRIES; e++) begin : g_observation_entry
    logic we_clk;
    logic te_clk;
    logic [11:0][31:0] te_jc_entry;

    spu_clock_gate u_te_gate (
      .clk(clk),
      .enable(te_load[e] || rst),
      .test_enable(scan_en),
      .gated_clk(te_clk)
    );

    always_ff @(posedge te_clk) begin
      te_jc_entry <= jc_word;
    end

    assign te_jc[e] = te_jc_entry;

    spu_clock_gate u_we_gate (
      .clk(clk),
      .enable(we_load[e] || rst),
      .test_enable(scan_en),
      .gated_clk(we_clk)
    );

    logic [5:0][31:0] we_jp_entry;

    always_ff @(posedge we_clk) begin
      we_jp_entry <= jp_word;
    end

    assign we_jp[e] = we_jp_entry;
  end

  for (genvar s = 0; s < POINT_SLOTS; s++) begin : g_slot
    logic h_clk;

    spu_clock_gate u_h_gate (
      .clk(clk),
      .enable(h_load[s] || rst),
      .test_enable(scan_en),
      .gated_clk(h_clk)
    );

    logic [5:0][31:0] h_entry;

    always_ff @(posedge h_clk) begin
      h_entry <= h_word;
    end

    assign h_value[s] = h_entry;
  end

  // OPERAND FIELDS
  // H is sent as its upper triangle h00 h01 h02 h11 h12 h22.
  function automatic int upper_index(int row, int column);
    case ({row[1:0], column[1:0]})
      4'b0000: return 0;
      4'b0001: return 1;
      4'b0010: return 2;
      4'b0100: return 1;
      4'b0101: return 3;
      4'b0110: return 4;
      4'b1000: return 2;
      4'b1001: return 4;
      default: return 5;
    endcase
  endfunction

  // Field of its entry that the first operand of round r of a chain reads. The second operand
  // always reads field r.
  function automatic int a_field(int kind, int chain, int round);
    case (kind)
      0: return 6 * chain + round;
      1: return 3 * round + chain;
      2: return upper_index(chain, round);
      3: return 3 * chain + round;
      default: return 6 * round + chain;
    endcase
  endfunction

  // Fields of the first operand and rounds of the second that the chains of a pair can read.
  function automatic logic [KINDS-1:0][11:0] field_reach(int pair);
    field_reach = '0;
    for (int k = 0; k < KINDS; k++) begin
      for (int c = 0; c < 6; c++) begin
        for (int r = 0; r < job_length(k); r++) begin
          if (pair_chains(pair, k)[c]) begin
            field_reach[k][a_field(k, c, r)] = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic logic [KINDS-1:0][5:0] round_reach(int pair);
    round_reach = '0;
    for (int k = 0; k < KINDS; k++) begin
      for (int r = 0; r < job_length(k); r++) begin
        if (pair_chains(pair, k) != 6'b0) begin
          round_reach[k][r] = 1'b1;
        end
      end
    end
  endfunction

  // PAIRS
  logic [31:0]           sum [PAIRS];
  logic                  wb_valid [PAIRS];
  logic [2:0]            wb_kind [PAIRS];
  logic [2:0]            wb_chain [PAIRS];
  logic [ENTRY_BITS-1:0] wb_destination [PAIRS];
  logic [SLOT_BITS-1:0]  wb_slot [PAIRS];

  for (genvar m = 0; m < PAIRS; m++) begin : g_pair
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] product;
    logic [31:0] addend;
    logic [31:0] init_value;

    localparam logic [KINDS-1:0][11:0] FIELD_REACH = field_reach(m);
    localparam logic [KINDS-1:0][5:0]  ROUND_REACH = round_reach(m);

    // OPERAND SELECT
    // Each operand is an AND-OR of the staging fields that the pair's own chains can reach,
    // under one-hot selects. Descriptors outside the share never issue and select nothing.
    logic [KINDS-1:0]       kind_hit;
    logic [KINDS-1:0][11:0] field_hit;
    logic [KINDS-1:0][5:0]  round_hit;

    always_comb begin
      for (int k = 0; k < KINDS; k++) begin
        kind_hit[k] = (pair_chains(m, k) != 6'b0) && (issue_kind[m] == 3'(k));
        field_hit[k] = '0;
        round_hit[k] = '0;
        for (int c = 0; c < 6; c++) begin
          for (int r = 0; r < 6; r++) begin
            if (r < job_length(k) && pair_chains(m, k)[c] && issue_chain[m] == 3'(c) && issue_round[m] == 3'(r)) begin
              field_hit[k][a_field(k, c, r)] = 1'b1;
              round_hit[k][r] = 1'b1;
            end
          end
        end
      end
    end

    always_comb begin
      operand_a = '0;
      operand_b = '0;

      // Jc, Jp and H
      for (int f = 0; f < 12; f++) begin
        for (int e = 0; e < TURN_ENTRIES; e++) begin
          if (FIELD_REACH[JOB_Q][f] && kind_hit[JOB_Q] && field_hit[JOB_Q][f] && issue_source[m] == ENTRY_BITS'(e)) begin
            operand_a = operand_a | qe_jc[e][f];
          end
          if (f < 6 && FIELD_REACH[JOB_R][f] && kind_hit[JOB_R] && field_hit[JOB_R][f] && issue_source[m] == ENTRY_BITS'(e)) begin
            operand_a = operand_a | (re_jp[e][f] ^ NEGATIVE_ZERO);
          end
        end
        for (int e = 0; e < OBSERVATION_ENTRIES; e++) begin
          if (FIELD_REACH[JOB_T][f] && kind_hit[JOB_T] && field_hit[JOB_T][f] && issue_source[m] == ENTRY_BITS'(e)) begin
            operand_a = operand_a | te_jc[e][f];
          end
          if (f < 6 && FIELD_REACH[JOB_W][f] && kind_hit[JOB_W] && field_hit[JOB_W][f] && issue_source[m] == ENTRY_BITS'(e)) begin
            operand_a = operand_a | we_jp[e][f];
          end
        end
        for (int s = 0; s < POINT_SLOTS; s++) begin
          if (f < 6 && FIELD_REACH[JOB_U][f] && kind_hit[JOB_U] && field_hit[JOB_U][f] && issue_slot[m] == SLOT_BITS'(s)) begin
            operand_a = operand_a | h_value[s][f];
          end
        end
      end

      // p, q, w, u and r
      for (int r = 0; r < 6; r++) begin
        for (int e = 0; e < TURN_ENTRIES; e++) begin
          if (ROUND_REACH[JOB_Q][r] && kind_hit[JOB_Q] && round_hit[JOB_Q][r] && issue_source[m] == ENTRY_BITS'(e)) begin
            operand_b = operand_b | qe_p[e][r];
          end
        end
        for (int e = 0; e < OBSERVATION_ENTRIES; e++) begin
          if (r < 2 && ROUND_REACH[JOB_W][r] && kind_hit[JOB_W] && round_hit[JOB_W][r] && issue_source[m] == ENTRY_BITS'(e)) begin
            operand_b = operand_b | we_q[e][r];
          end
          if (r < 2 && ROUND_REACH[JOB_T][r] && kind_hit[JOB_T] && round_hit[JOB_T][r] && issue_source[m] == ENTRY_BITS'(e)) begin
            operand_b = operand_b | te_r[e][r];
          end
        end
        for (int s = 0; s < POINT_SLOTS; s++) begin
          if (r < 3 && ROUND_REACH[JOB_U][r] && kind_hit[JOB_U] && round_hit[JOB_U][r] && issue_slot[m] == SLOT_BITS'(s)) begin
            operand_b = operand_b | w_value[s][r];
          end
          if (r < 3 && ROUND_REACH[JOB_R][r] && kind_hit[JOB_R] && round_hit[JOB_R][r] && issue_slot[m] == SLOT_BITS'(s)) begin
            operand_b = operand_b | u_value[s][r];
          end
        end
      end
    end

    fp32_mul u_mul (
      .clk(clk),
      .a(operand_a),
      .b(operand_b),
      .product(product)
    );

    // DESCRIPTOR DELAY
    logic [5:0]                 stage_valid;
    logic [5:0]                 stage_first;
    logic [5:0]                 stage_last;
    logic [5:0][2:0]            stage_kind;
    logic [5:0][2:0]            stage_chain;
    logic [5:0][ENTRY_BITS-1:0] stage_source;
    logic [5:0][ENTRY_BITS-1:0] stage_destination;
    logic [5:0][SLOT_BITS-1:0]  stage_slot;
    logic [5:0]                 stage_zero_init;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[4:0], issue_valid[m]};
      end
    end

    always_ff @(posedge clk) begin
      stage_first <= {stage_first[4:0], issue_first[m]};
      stage_last <= {stage_last[4:0], issue_last[m]};
      stage_kind <= {stage_kind[4:0], issue_kind[m]};
      stage_chain <= {stage_chain[4:0], issue_chain[m]};
      stage_source <= {stage_source[4:0], issue_source[m]};
      stage_destination <= {stage_destination[4:0], issue_destination[m]};
      stage_slot <= {stage_slot[4:0], issue_slot[m]};
      stage_zero_init <= {stage_zero_init[4:0], issue_zero_init[m]};
    end

    // CHAIN START
    // The first product of a chain meets its starting value three cycles after issue. Every
    // other product meets the running sum of its own chain, which leaves the adder that cycle.
    always_comb begin
      logic [31:0] start_value;
      logic        start_hit;
      start_value = '0;
      start_hit = 1'b0;
      for (int c = 0; c < 3; c++) begin
        for (int s = 0; s < POINT_SLOTS; s++) begin
          if (pair_chains(m, JOB_W)[c] && stage_kind[2] == JOB_W && !stage_zero_init[2]
              && stage_chain[2] == 3'(c) && stage_slot[2] == SLOT_BITS'(s)) begin
            start_value = start_value | w_value[s][c];
            start_hit = 1'b1;
          end
        end
        for (int e = 0; e < TURN_ENTRIES; e++) begin
          if (c < 2 && pair_chains(m, JOB_R)[c] && stage_kind[2] == JOB_R
              && stage_chain[2] == 3'(c) && stage_source[2] == ENTRY_BITS'(e)) begin
            start_value = start_value | re_q[e][c];
            start_hit = 1'b1;
          end
        end
      end
      init_value = start_hit ? start_value : NEGATIVE_ZERO;
      addend = stage_first[2] ? init_value : sum[m];
    end

    fp32_add u_add (
      .clk(clk),
      .a(addend),
      .b(product),
      .sum(sum[m])
    );

    assign wb_valid[m] = stage_valid[5] && stage_last[5];
    assign wb_kind[m] = stage_kind[5];
    assign wb_chain[m] = stage_chain[5];
    assign wb_destination[m] = stage_destination[5];
    assign wb_slot[m] = stage_slot[5];
  end

  // WRITE-BACK
  // Every result float is written by exactly one pair, so it takes that pair's sum under a
  // clock gate of its own, in place of a load multiplexer on each of its bits. The low bits of
  // an entry are those of its observation or point, which fixes the rotation of four pairs.
  function automatic int result_owner(int kind, int chain, int entry, int offset);
    result_owner = -1;
    for (int m = 0; m < PAIRS; m++) begin
      if (chain_mask(m, kind, rotation(kind, 9'(entry)) + offset)[chain]) begin
        result_owner = (result_owner < 0) ? m : -2;
      end
    end
  endfunction

  function automatic logic result_hit(int pair, int kind, int chain, int entry);
    logic hit;
    hit = wb_valid[pair] && wb_kind[pair] == 3'(kind) && wb_chain[pair] == 3'(chain);
    if (kind == JOB_W || kind == JOB_U) begin
      return hit && wb_slot[pair] == SLOT_BITS'(entry);
    end
    return hit && wb_destination[pair] == ENTRY_BITS'(entry);
  endfunction

  for (genvar k = 0; k < KINDS; k++) begin : g_result_kind
    localparam int ENTRIES = (k == JOB_W || k == JOB_U) ? POINT_SLOTS : (k == JOB_T ? TURN_ENTRIES : OBSERVATION_ENTRIES);
    localparam int CHAINS = (k == JOB_T) ? 6 : ((k == JOB_Q || k == JOB_R) ? 2 : 3);

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      for (genvar c = 0; c < CHAINS; c++) begin : g_chain
        localparam int OWNER = result_owner(k, c, e, 0);
        // With four pairs the t chains of an observation near the end have an owner of their own.
        localparam int TAIL_OWNER = (MULTIPLIERS == 4 && k == JOB_T) ? result_owner(k, c, e, 2) : OWNER;

        if (OWNER < 0 || TAIL_OWNER < 0) begin : g_unowned
          $error("chain %0d of kind %0d has no single pair at entry %0d", c, k, e);
        end

        logic result_clk;
        logic [31:0] result;

        logic tail_hit;

        assign tail_hit = (TAIL_OWNER != OWNER) && result_hit(TAIL_OWNER, k, c, e);

        spu_clock_gate u_result_gate (
          .clk(clk),
          .enable(result_hit(OWNER, k, c, e) || tail_hit || rst),
          .test_enable(scan_en),
          .gated_clk(result_clk)
        );

        always_ff @(posedge result_clk) begin
          result <= tail_hit ? sum[TAIL_OWNER] : sum[OWNER];
        end

        case (k)
          JOB_Q: assign we_q[e][c] = result;
          JOB_W: assign w_value[e][c] = result;
          JOB_U: assign u_value[e][c] = result;
          JOB_R: assign te_r[e][c] = result;
          default: assign ae_t[e][c] = result;
        endcase
      end
    end
  end

  // RESULTS OUT
  assign q_wdata = {we_q[q_write_entry][1], we_q[q_write_entry][0]};

  // t entry and bank decode
  always_comb begin
    update_terms = '0;
    for (int e = 0; e < TURN_ENTRIES; e++) begin
      for (int b = 0; b < 3; b++) begin
        if (update_entry == 2'(e) && update_bank == 2'(b)) begin
          update_terms = update_terms | {ae_t[e][2 * b + 1], ae_t[e][2 * b]};
        end
      end
    end
  end

endmodule
