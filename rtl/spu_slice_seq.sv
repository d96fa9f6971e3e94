// Per-point schedule of both passes, issuing dot-product chains to the multiplier-adder pairs.
module spu_slice_seq
  import spu_pkg::*;
  import spu_slice_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  // PRODUCT CONTROL
  input  logic                                   start,
  input  logic [8:0]                             start_observations,
  output logic                                   active,
  output logic                                   finished,

  // SINGLE-PORT MEMORIES
  output logic                                   index_read,
  output logic [7:0]                             index_address,
  input  logic [31:0]                            index_rdata,
  output logic                                   jc_read,
  output logic [7:0]                             jc_address,
  output logic                                   jp_read,
  output logic [7:0]                             jp_address,
  output logic                                   q_enable,
  output logic                                   q_write,
  output logic [7:0]                             q_address,
  output logic                                   p_read,
  output logic [5:0]                             p_address,
  output logic                                   h_read,
  output logic [5:0]                             h_address,

  // STAGING LOADS
  output logic [TURN_ENTRIES-1:0]                qe_load,
  output logic [OBSERVATION_ENTRIES-1:0]         we_load,
  output logic [POINT_SLOTS-1:0]                 h_load,
  output logic [TURN_ENTRIES-1:0]                re_load,
  output logic [OBSERVATION_ENTRIES-1:0]         te_load,
  output logic [ENTRY_BITS-1:0]                  q_write_entry,

  // ISSUE, ONE THREAD A PAIR A CYCLE
  output logic [MULTIPLIERS-1:0]                 issue_valid,
  output logic [MULTIPLIERS-1:0][2:0]            issue_kind,
  output logic [MULTIPLIERS-1:0][2:0]            issue_chain,
  output logic [MULTIPLIERS-1:0][2:0]            issue_round,
  output logic [MULTIPLIERS-1:0][ENTRY_BITS-1:0] issue_source,
  output logic [MULTIPLIERS-1:0][ENTRY_BITS-1:0] issue_destination,
  output logic [MULTIPLIERS-1:0][SLOT_BITS-1:0]  issue_slot,
  output logic [MULTIPLIERS-1:0]                 issue_zero_init,
  output logic [MULTIPLIERS-1:0]                 issue_first,
  output logic [MULTIPLIERS-1:0]                 issue_last,

  // ACCUMULATOR UPDATES
  output logic                                   update_valid,
  output logic [1:0]                             update_bank,
  output logic [5:0]                             update_camera,
  output logic [1:0]                             update_entry
);

  localparam int PAIRS = MULTIPLIERS;
  localparam logic [4:0] UNSET = 5'd31;

  // Latency from assignment to a readable result register.
  function automatic logic [4:0] job_latency(int kind);
    return 5'(3 * job_length(kind) + 4);
  endfunction

  function automatic logic [2:0] first_chain(logic [5:0] mask);
    for (int c = 5; c >= 0; c--) begin
      if (mask[c]) begin
        first_chain = 3'(c);
      end
    end
  endfunction

  // Highest chain of the mask, after which the stream moves to the next observation or point.
  function automatic logic [2:0] last_chain(logic [5:0] mask);
    for (int c = 0; c < 6; c++) begin
      if (mask[c]) begin
        last_chain = 3'(c);
      end
    end
  endfunction

  function automatic logic [2:0] next_chain(logic [5:0] mask, logic [2:0] chain);
    next_chain = first_chain(mask);
    for (int c = 5; c >= 0; c--) begin
      if (mask[c] && 3'(c) > chain) begin
        next_chain = 3'(c);
      end
    end
  endfunction

  function automatic logic [1:0] modulo3_next(logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  // With four pairs the t chains of the last observations go mostly to pairs 0 and 1, whose q
  // rows are done by then, while pairs 2 and 3 still owe the r rows.
  function automatic int stream_rotation(int kind, logic [8:0] index, logic [8:0] total);
    stream_rotation = rotation(kind, index);
    if (MULTIPLIERS == 4 && kind == 4 && (10'(index) + 10'(TAIL_OBSERVATIONS) >= 10'(total))) begin
      stream_rotation = stream_rotation + 2;
    end
  endfunction

  // PRODUCT STATE
  logic [8:0] observations;
  logic       phase_active;
  logic [1:0] phase;
  logic [1:0] next_phase;

  assign next_phase = modulo3_next(phase);

  // PASS ONE LOADER
  logic [8:0]            p1_pointer; // next observation for the index read
  logic                  p1_index_pending;
  logic                  p1_buffer_valid;
  logic [8:0]            p1_buffer_observation;
  logic [1:0]            p1_qe;      // staging entry of the next load
  logic [5:0]            p1_buffer_camera;
  logic [5:0]            p1_buffer_point;
  logic                  p1_buffer_first;
  logic                  p1_buffer_last;
  logic [8:0]            p1_loaded;  // observations whose staging load has been issued
  logic                  p1_load_pending;
  logic [1:0]            p1_load_qe;
  logic [ENTRY_BITS-1:0] p1_load_we;
  logic                  p1_load_h;
  logic [SLOT_BITS-1:0]  p1_load_slot;

  // PASS TWO LOADER
  logic [8:0]            re_pointer;
  logic [1:0]            re_pointer_turn;
  logic                  re_load_pending;
  logic [1:0]            re_load_entry;
  logic [8:0]            te_pointer;
  logic [1:0]            te_pointer_turn;
  logic                  te_load_pending;
  logic [ENTRY_BITS-1:0] te_load_entry;
  logic [8:0]            ae_pointer;
  logic [1:0]            ae_pointer_turn;

  // Q WRITE-BACK TO MEMORY
  logic [8:0] qw_pointer;

  // FREE POINTERS
  logic [8:0] qe_free;
  logic [1:0] qe_free_turn;
  logic [8:0] we_free;
  logic [8:0] re_free;
  logic [1:0] re_free_turn;
  logic [8:0] te_free;

  // ACCUMULATOR STREAM
  logic [8:0] acc_pointer;
  logic [1:0] acc_pointer_turn;
  logic [1:0] acc_bank;
  logic [4:0] hazard_valid;
  logic [4:0][1:0] hazard_bank;
  logic [4:0][5:0] hazard_camera;

  // STAGING ENTRY STATE
  // Tables read at the output of a pointer register are packed. As unpacked arrays they become
  // memories whose read ports absorb that register, and synthesis rebuilds it as an unnamed
  // flop that the RTL comparison cannot pair.
  logic [TURN_ENTRIES-1:0]                       qe_ready;
  logic [8:0]                                    qe_tag [TURN_ENTRIES];
  logic [OBSERVATION_ENTRIES-1:0]                we_ready;
  logic [8:0]                                    we_tag [OBSERVATION_ENTRIES];
  logic [OBSERVATION_ENTRIES-1:0]                we_first;
  logic [OBSERVATION_ENTRIES-1:0]                we_last;
  logic [OBSERVATION_ENTRIES-1:0][SLOT_BITS-1:0] we_slot;
  logic [TURN_ENTRIES-1:0]                       re_ready;
  logic [8:0]                                    re_tag [TURN_ENTRIES];
  logic [TURN_ENTRIES-1:0][5:0]                  re_camera; // read at te_pointer_turn
  logic [TURN_ENTRIES-1:0][5:0]                  re_point;  // read at te_pointer_turn
  logic [TURN_ENTRIES-1:0]                       re_last;
  logic [OBSERVATION_ENTRIES-1:0]                te_valid;
  logic [OBSERVATION_ENTRIES-1:0]                te_ready;
  logic [8:0]                                    te_tag [OBSERVATION_ENTRIES];
  logic [OBSERVATION_ENTRIES-1:0][5:0]           te_camera; // read at ae_pointer
  logic [TURN_ENTRIES-1:0][5:0]                  ae_camera; // read at acc_pointer_turn

  // POINT SLOTS
  logic [POINT_SLOTS-1:0] w_busy;
  logic [5:0]             w_point [POINT_SLOTS];
  logic [2:0]             w_final [POINT_SLOTS];
  logic [POINT_SLOTS-1:0] h_ready;
  logic [2:0]             u_assigned [POINT_SLOTS];
  logic [5:0]             u_point [POINT_SLOTS];

  // RESULT COUNTDOWNS
  logic [OBSERVATION_ENTRIES-1:0][1:0][4:0] q_count; // read at qw_pointer
  logic [4:0]                               w_count [POINT_SLOTS][3];
  logic [4:0]                               u_count [POINT_SLOTS][3];
  logic [4:0]                               r_count [OBSERVATION_ENTRIES][2];
  logic [TURN_ENTRIES-1:0][5:0][4:0]        t_count; // read at acc_pointer_turn

  // STREAMS, ONE PER PAIR AND KIND
  logic [8:0] stream_pointer [PAIRS][KINDS];
  logic [1:0] stream_turn [PAIRS][KINDS];
  logic [2:0] stream_chain [PAIRS][KINDS];
  logic [5:0] stream_mask [PAIRS][KINDS];      // chains at the stream's index
  logic [5:0] stream_next_mask [PAIRS][KINDS]; // chains at the index after it
  logic [6:0] r_points_done [PAIRS];

  always_comb begin
    for (int m = 0; m < PAIRS; m++) begin
      for (int k = 0; k < KINDS; k++) begin
        stream_mask[m][k] = chain_mask(m, k, stream_rotation(k, stream_pointer[m][k], observations));
        stream_next_mask[m][k] = chain_mask(m, k, stream_rotation(k, stream_pointer[m][k] + 9'd1, observations));
      end
    end
  end

  // THREADS
  logic [2:0]            thread_busy [PAIRS];
  logic [2:0]            thread_kind [PAIRS][3];
  logic [2:0]            thread_chain [PAIRS][3];
  logic [2:0]            thread_round [PAIRS][3];
  logic [ENTRY_BITS-1:0] thread_source [PAIRS][3];
  logic [ENTRY_BITS-1:0] thread_destination [PAIRS][3];
  logic [SLOT_BITS-1:0]  thread_slot [PAIRS][3];
  logic                  thread_zero_init [PAIRS][3];

  // MEMORY ARBITRATION
  logic re_go;
  logic te_go;                           // waits for u of its point, so entries are not held idle
  logic ae_go;
  logic qw_go;
  logic p1_index_go;
  logic p1_load_go;
  logic [SLOT_BITS-1:0]  p1_slot;
  logic [ENTRY_BITS-1:0] p1_we_entry;

  assign p1_slot = p1_buffer_point[SLOT_BITS-1:0];
  assign p1_we_entry = p1_buffer_observation[ENTRY_BITS-1:0];

  always_comb begin
    re_go = phase_active;
    re_go = re_go && (re_pointer < observations);
    re_go = re_go && (re_pointer < qw_pointer);
    re_go = re_go && (re_pointer - re_free < 9'(TURN_ENTRIES));

    te_go = phase_active;
    te_go = te_go && (te_pointer < re_pointer);
    te_go = te_go && re_ready[te_pointer_turn];
    te_go = te_go && (te_pointer - te_free < 9'(OBSERVATION_ENTRIES));
    te_go = te_go && (u_assigned[re_point[te_pointer_turn][SLOT_BITS-1:0]] == 3'b111);
    te_go = te_go && (u_point[re_point[te_pointer_turn][SLOT_BITS-1:0]] == re_point[te_pointer_turn]);

    ae_go = phase_active;
    ae_go = ae_go && (ae_pointer < te_pointer);
    ae_go = ae_go && (ae_pointer - acc_pointer < 9'(TURN_ENTRIES));

    qw_go = phase_active;
    qw_go = qw_go && !re_go;
    qw_go = qw_go && (qw_pointer < p1_loaded);
    qw_go = qw_go && we_ready[qw_pointer[ENTRY_BITS-1:0]];
    qw_go = qw_go && (q_count[qw_pointer[ENTRY_BITS-1:0]][0] == 5'd0);
    qw_go = qw_go && (q_count[qw_pointer[ENTRY_BITS-1:0]][1] == 5'd0);

    p1_load_go = phase_active;
    p1_load_go = p1_load_go && p1_buffer_valid;
    p1_load_go = p1_load_go && !re_go;
    p1_load_go = p1_load_go && !te_go;
    p1_load_go = p1_load_go && (!p1_buffer_first || !w_busy[p1_slot]);

    p1_index_go = phase_active;
    p1_index_go = p1_index_go && !re_go;
    p1_index_go = p1_index_go && (p1_pointer < observations);
    p1_index_go = p1_index_go && !p1_index_pending;
    p1_index_go = p1_index_go && (!p1_buffer_valid || p1_load_go);
    p1_index_go = p1_index_go && (p1_pointer - qe_free < 9'(TURN_ENTRIES));
    p1_index_go = p1_index_go && (p1_pointer - we_free < 9'(OBSERVATION_ENTRIES));
  end

  // Pass two has the ports first, because it retires observations and frees buffers.
  always_comb begin
    index_read = re_go || p1_index_go;
    index_address = re_go ? re_pointer[7:0] : p1_pointer[7:0];
    jp_read = re_go || p1_load_go;
    jp_address = re_go ? re_pointer[7:0] : p1_buffer_observation[7:0];
    jc_read = te_go || p1_load_go;
    jc_address = te_go ? te_pointer[7:0] : p1_buffer_observation[7:0];
    q_enable = re_go || qw_go;
    q_write = qw_go;
    q_address = re_go ? re_pointer[7:0] : qw_pointer[7:0];
    q_write_entry = qw_pointer[ENTRY_BITS-1:0];
    p_read = p1_load_go;
    p_address = p1_buffer_camera;
    h_read = p1_load_go && p1_buffer_first;
    h_address = p1_buffer_point;
  end

  // STAGING LOADS, ONE CYCLE AFTER THE READ
  always_comb begin
    qe_load = '0;
    we_load = '0;
    h_load = '0;
    re_load = '0;
    te_load = '0;
    if (p1_load_pending) begin
      qe_load[p1_load_qe] = 1'b1;
      we_load[p1_load_we] = 1'b1;
      h_load[p1_load_slot] = p1_load_h;
    end
    if (re_load_pending) begin
      re_load[re_load_entry] = 1'b1;
    end
    if (te_load_pending) begin
      te_load[te_load_entry] = 1'b1;
    end
  end

  // JOB SELECTION
  logic [PAIRS-1:0]      head_ready [KINDS];
  logic [PAIRS-1:0]      assign_job;
  logic [2:0]            assign_kind [PAIRS];
  logic [2:0]            assign_chain [PAIRS];
  logic [8:0]            assign_pointer [PAIRS];
  logic [ENTRY_BITS-1:0] assign_source [PAIRS];
  logic [ENTRY_BITS-1:0] assign_destination [PAIRS];
  logic [SLOT_BITS-1:0]  assign_slot [PAIRS];
  logic                  assign_zero_init [PAIRS];

  always_comb begin
    for (int m = 0; m < PAIRS; m++) begin
      for (int k = 0; k < KINDS; k++) begin
        logic [8:0] j;
        logic [1:0] turn;
        logic [ENTRY_BITS-1:0] entry;
        logic [2:0] c;
        logic [SLOT_BITS-1:0] slot;
        logic       ready;
        j = stream_pointer[m][k];
        turn = stream_turn[m][k];
        entry = j[ENTRY_BITS-1:0];
        c = stream_chain[m][k];
        ready = phase_active && (stream_mask[m][k] != 6'b0);
        case (k)
          0: begin
            ready = ready && qe_ready[turn] && (qe_tag[turn] == j);
          end
          1: begin
            slot = we_slot[entry];
            ready = ready && we_ready[entry] && (we_tag[entry] == j);
            ready = ready && (q_count[entry][0] <= 5'd1) && (q_count[entry][1] <= 5'd4);
            ready = ready && (we_first[entry] || (w_count[slot][c] <= 5'd4));
          end
          2: begin
            slot = j[SLOT_BITS-1:0];
            ready = ready && w_busy[slot] && (w_point[slot] == j[5:0]) && !j[6];
            ready = ready && (w_final[slot] == 3'b111) && h_ready[slot];
            ready = ready && (w_count[slot][0] <= 5'd1);
            ready = ready && (w_count[slot][1] <= 5'd4);
            ready = ready && (w_count[slot][2] <= 5'd7);
            ready = ready && ((u_assigned[slot] == 3'b000) || (u_point[slot] == j[5:0]));
          end
          3: begin
            slot = re_point[turn][SLOT_BITS-1:0];
            ready = ready && re_ready[turn] && (re_tag[turn] == j);
            ready = ready && te_valid[entry] && (te_tag[entry] == j);
            ready = ready && (u_assigned[slot] == 3'b111) && (u_point[slot] == re_point[turn]);
            ready = ready && (u_count[slot][0] <= 5'd1);
            ready = ready && (u_count[slot][1] <= 5'd4);
            ready = ready && (u_count[slot][2] <= 5'd7);
          end
          default: begin
            ready = ready && te_ready[entry] && (te_tag[entry] == j);
            ready = ready && (r_count[entry][0] <= 5'd1) && (r_count[entry][1] <= 5'd4);
            ready = ready && (ae_pointer > j);
          end
        endcase
        head_ready[k][m] = ready;
      end
    end
  end

  logic te_full;

  assign te_full = (te_pointer - te_free) == 9'(OBSERVATION_ENTRIES);

  // Pass one goes ahead of pass two on the multipliers, since it feeds the long chain to u,
  // except that t goes first while every t entry is taken, or r would starve.
  always_comb begin
    for (int m = 0; m < PAIRS; m++) begin
      logic [2:0] kind;
      logic [8:0] j;
      kind = JOB_Q;
      if (head_ready[JOB_U][m]) begin
        kind = JOB_U;
      end else if (head_ready[JOB_W][m]) begin
        kind = JOB_W;
      end else if (head_ready[JOB_R][m]) begin
        kind = JOB_R;
      end else if (head_ready[JOB_T][m] && te_full) begin
        kind = JOB_T;
      end else if (head_ready[JOB_Q][m]) begin
        kind = JOB_Q;
      end else if (head_ready[JOB_T][m]) begin
        kind = JOB_T;
      end
      assign_job[m] = !thread_busy[m][next_phase] && head_ready[kind][m];
      j = stream_pointer[m][kind];
      assign_kind[m] = kind;
      assign_chain[m] = stream_chain[m][kind];
      assign_pointer[m] = j;
      assign_source[m] = ENTRY_BITS'(stream_turn[m][kind]);
      assign_destination[m] = ENTRY_BITS'(stream_turn[m][kind]);
      assign_slot[m] = '0;
      assign_zero_init[m] = 1'b0;
      case (kind)
        JOB_Q: begin
          assign_destination[m] = j[ENTRY_BITS-1:0];
        end
        JOB_W: begin
          assign_source[m] = j[ENTRY_BITS-1:0];
          assign_slot[m] = we_slot[j[ENTRY_BITS-1:0]];
          assign_zero_init[m] = we_first[j[ENTRY_BITS-1:0]];
        end
        JOB_U: begin
          assign_slot[m] = j[SLOT_BITS-1:0];
        end
        JOB_R: begin
          assign_slot[m] = re_point[stream_turn[m][kind]][SLOT_BITS-1:0];
          assign_destination[m] = j[ENTRY_BITS-1:0];
        end
        default: begin
          assign_source[m] = j[ENTRY_BITS-1:0];
        end
      endcase
    end
  end

  // ENTRY RELEASE
  // An entry is free once every stream that reads it has moved past its observation and no
  // thread holds a job on it, including the round now in the issue registers.
  function automatic logic entry_in_use(logic [2:0] kind, logic [ENTRY_BITS-1:0] source, logic use_slot);
    entry_in_use = 1'b0;
    for (int m = 0; m < PAIRS; m++) begin
      for (int h = 0; h < 3; h++) begin
        if (thread_busy[m][h] && (thread_kind[m][h] == kind)) begin
          if (use_slot ? (thread_slot[m][h] == source[SLOT_BITS-1:0]) : (thread_source[m][h] == source)) begin
            entry_in_use = 1'b1;
          end
        end
      end
      if (issue_valid[m] && (issue_kind[m] == kind)) begin
        if (use_slot ? (issue_slot[m] == source[SLOT_BITS-1:0]) : (issue_source[m] == source)) begin
          entry_in_use = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic streams_past(int kind, logic [8:0] observation);
    streams_past = 1'b1;
    for (int m = 0; m < PAIRS; m++) begin
      if (pair_chains(m, kind) != 6'b0 && stream_pointer[m][kind] <= observation) begin
        streams_past = 1'b0;
      end
    end
  endfunction

  logic       qe_release;
  logic       we_release;
  logic       re_release;
  logic       te_release;
  logic [POINT_SLOTS-1:0] w_release;
  logic [POINT_SLOTS-1:0] u_release;

  always_comb begin
    qe_release = (qe_free < p1_loaded) && streams_past(0, qe_free);
    qe_release = qe_release && !entry_in_use(JOB_Q, ENTRY_BITS'(qe_free_turn), 1'b0);
    we_release = (we_free < p1_loaded) && streams_past(1, we_free) && (qw_pointer > we_free);
    we_release = we_release && !entry_in_use(JOB_W, we_free[ENTRY_BITS-1:0], 1'b0);
    re_release = (re_free < te_pointer) && streams_past(3, re_free);
    re_release = re_release && !entry_in_use(JOB_R, ENTRY_BITS'(re_free_turn), 1'b0);
    te_release = (te_free < te_pointer) && streams_past(4, te_free);
    te_release = te_release && !entry_in_use(JOB_T, te_free[ENTRY_BITS-1:0], 1'b0);
    for (int s = 0; s < POINT_SLOTS; s++) begin
      logic past;
      past = 1'b1;
      for (int m = 0; m < PAIRS; m++) begin
        if (pair_chains(m, 2) != 6'b0 && stream_pointer[m][2][6:0] <= {1'b0, w_point[s]}) begin
          past = 1'b0;
        end
      end
      w_release[s] = w_busy[s] && past && !entry_in_use(JOB_U, ENTRY_BITS'(s), 1'b1);
      past = 1'b1;
      for (int m = 0; m < PAIRS; m++) begin
        if (pair_chains(m, 3) != 6'b0 && r_points_done[m] <= {1'b0, u_point[s]}) begin
          past = 1'b0;
        end
      end
      u_release[s] = (u_assigned[s] == 3'b111) && past && !entry_in_use(JOB_R, ENTRY_BITS'(s), 1'b1);
    end
  end

  // ACCUMULATOR ISSUE
  logic update_go;
  logic hazard;

  always_comb begin
    hazard = 1'b0;
    for (int d = 0; d < 5; d++) begin
      if (hazard_valid[d] && hazard_bank[d] == acc_bank && hazard_camera[d] == ae_camera[acc_pointer_turn]) begin
        hazard = 1'b1;
      end
    end
    update_go = phase_active && (acc_pointer < ae_pointer) && !hazard;
    update_go = update_go && (t_count[acc_pointer_turn][{acc_bank, 1'b0}] == 5'd0);
    update_go = update_go && (t_count[acc_pointer_turn][{acc_bank, 1'b1}] == 5'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_go;
    end
  end

  always_ff @(posedge clk) begin
    update_bank <= acc_bank;
    update_camera <= ae_camera[acc_pointer_turn];
    update_entry <= acc_pointer_turn;
  end

  // PRODUCT CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_active <= 1'b0;
      observations <= 9'd0;
      finished <= 1'b0;
    end else if (start && !phase_active) begin
      phase_active <= 1'b1;
      observations <= start_observations;
      finished <= 1'b0;
    end else if (phase_active && (acc_pointer == observations) && !update_go) begin
      phase_active <= 1'b0;
      finished <= 1'b1;
    end else begin
      finished <= 1'b0;
    end
  end

  assign active = phase_active;

  always_ff @(posedge clk) begin
    if (rst || !phase_active) begin
      phase <= 2'd0;
    end else begin
      phase <= next_phase;
    end
  end

  // LOADER AND POINTER STATE
  always_ff @(posedge clk) begin
    if (rst || !phase_active) begin
      p1_pointer <= 9'd0;
      p1_index_pending <= 1'b0;
      p1_buffer_valid <= 1'b0;
      p1_loaded <= 9'd0;
      p1_qe <= 2'd0;
      p1_load_pending <= 1'b0;
      re_pointer <= 9'd0;
      re_pointer_turn <= 2'd0;
      re_load_pending <= 1'b0;
      te_pointer <= 9'd0;
      te_pointer_turn <= 2'd0;
      te_load_pending <= 1'b0;
      ae_pointer <= 9'd0;
      ae_pointer_turn <= 2'd0;
      qw_pointer <= 9'd0;
      qe_free <= 9'd0;
      qe_free_turn <= 2'd0;
      we_free <= 9'd0;
      re_free <= 9'd0;
      re_free_turn <= 2'd0;
      te_free <= 9'd0;
      acc_pointer <= 9'd0;
      acc_pointer_turn <= 2'd0;
      acc_bank <= 2'd0;
      hazard_valid <= '0;
      qe_ready <= '0;
      we_ready <= '0;
      re_ready <= '0;
      te_valid <= '0;
      te_ready <= '0;
      w_busy <= '0;
      h_ready <= '0;
      for (int s = 0; s < POINT_SLOTS; s++) begin
        u_assigned[s] <= 3'b000;
      end
    end else begin
      // pass one index read, then staging load
      p1_index_pending <= p1_index_go;
      if (p1_index_go) begin
        p1_pointer <= p1_pointer + 9'd1;
      end
      if (p1_index_pending) begin
        p1_buffer_valid <= 1'b1;
        p1_buffer_observation <= p1_pointer - 9'd1;
        p1_buffer_camera <= index_rdata[5:0];
        p1_buffer_point <= index_rdata[11:6];
        p1_buffer_last <= index_rdata[12];
        p1_buffer_first <= index_rdata[13];
      end else if (p1_load_go) begin
        p1_buffer_valid <= 1'b0;
      end
      p1_load_pending <= p1_load_go;
      if (p1_load_go) begin
        p1_loaded <= p1_loaded + 9'd1;
        p1_load_qe <= p1_qe;
        p1_load_we <= p1_we_entry;
        p1_load_h <= p1_buffer_first;
        p1_load_slot <= p1_slot;
        p1_qe <= turn_next(p1_qe);
        qe_tag[p1_qe] <= p1_buffer_observation;
        we_tag[p1_we_entry] <= p1_buffer_observation;
        we_first[p1_we_entry] <= p1_buffer_first;
        we_last[p1_we_entry] <= p1_buffer_last;
        we_slot[p1_we_entry] <= p1_slot;
        if (p1_buffer_first) begin
          w_busy[p1_slot] <= 1'b1;
          w_point[p1_slot] <= p1_buffer_point;
          h_ready[p1_slot] <= 1'b0;
        end
      end
      if (p1_load_pending) begin
        qe_ready[p1_load_qe] <= 1'b1;
        we_ready[p1_load_we] <= 1'b1;
        if (p1_load_h) begin
          h_ready[p1_load_slot] <= 1'b1;
        end
      end

      // pass two loads
      re_load_pending <= re_go;
      re_load_entry <= re_pointer_turn;
      if (re_go) begin
        re_pointer <= re_pointer + 9'd1;
        re_pointer_turn <= turn_next(re_pointer_turn);
        re_tag[re_pointer_turn] <= re_pointer;
      end
      if (re_load_pending) begin
        re_ready[re_load_entry] <= 1'b1;
        re_camera[re_load_entry] <= index_rdata[5:0];
        re_point[re_load_entry] <= index_rdata[11:6];
        re_last[re_load_entry] <= index_rdata[12];
      end
      te_load_pending <= te_go;
      te_load_entry <= te_pointer[ENTRY_BITS-1:0];
      if (te_go) begin
        te_pointer <= te_pointer + 9'd1;
        te_pointer_turn <= turn_next(te_pointer_turn);
        te_tag[te_pointer[ENTRY_BITS-1:0]] <= te_pointer;
        te_valid[te_pointer[ENTRY_BITS-1:0]] <= 1'b1;
        te_camera[te_pointer[ENTRY_BITS-1:0]] <= re_camera[te_pointer_turn];
      end
      if (ae_go) begin
        ae_pointer <= ae_pointer + 9'd1;
        ae_pointer_turn <= turn_next(ae_pointer_turn);
        ae_camera[ae_pointer_turn] <= te_camera[ae_pointer[ENTRY_BITS-1:0]];
      end
      if (te_load_pending) begin
        te_ready[te_load_entry] <= 1'b1;
      end

      if (qw_go) begin
        qw_pointer <= qw_pointer + 9'd1;
      end

      // releases
      if (qe_release) begin
        qe_free <= qe_free + 9'd1;
        qe_free_turn <= turn_next(qe_free_turn);
        qe_ready[qe_free_turn] <= 1'b0;
      end
      if (we_release) begin
        we_free <= we_free + 9'd1;
        we_ready[we_free[ENTRY_BITS-1:0]] <= 1'b0;
      end
      if (re_release) begin
        re_free <= re_free + 9'd1;
        re_free_turn <= turn_next(re_free_turn);
        re_ready[re_free_turn] <= 1'b0;
      end
      if (te_release) begin
        te_free <= te_free + 9'd1;
        te_ready[te_free[ENTRY_BITS-1:0]] <= 1'b0;
        te_valid[te_free[ENTRY_BITS-1:0]] <= 1'b0;
      end
      for (int s = 0; s < POINT_SLOTS; s++) begin
        if (w_release[s]) begin
          w_busy[s] <= 1'b0;
        end
        if (u_release[s]) begin
          u_assigned[s] <= 3'b000;
        end
      end

      // accumulator stream
      hazard_valid <= {hazard_valid[3:0], update_go};
      hazard_bank <= {hazard_bank[3:0], acc_bank};
      hazard_camera <= {hazard_camera[3:0], ae_camera[acc_pointer_turn]};
      if (update_go) begin
        if (acc_bank == 2'd2) begin
          acc_bank <= 2'd0;
          acc_pointer <= acc_pointer + 9'd1;
          acc_pointer_turn <= turn_next(acc_pointer_turn);
        end else begin
          acc_bank <= acc_bank + 2'd1;
        end
      end

      // assignments
      for (int m = 0; m < PAIRS; m++) begin
        if (assign_job[m]) begin
          case (assign_kind[m])
            JOB_W: begin
              if (we_last[assign_source[m]]) begin
                w_final[assign_slot[m]][assign_chain[m]] <= 1'b1;
              end
            end
            JOB_U: begin
              u_assigned[assign_slot[m]][assign_chain[m]] <= 1'b1;
              u_point[assign_slot[m]] <= assign_pointer[m][5:0];
            end
            default: begin
            end
          endcase
        end
      end
      if (p1_load_go && p1_buffer_first) begin
        w_final[p1_slot] <= 3'b000;
      end
    end
  end

  // STREAM POINTERS
  always_ff @(posedge clk) begin
    for (int m = 0; m < PAIRS; m++) begin
      for (int k = 0; k < KINDS; k++) begin
        if (rst || !phase_active) begin
          stream_pointer[m][k] <= 9'd0;
          stream_turn[m][k] <= 2'd0;
          stream_chain[m][k] <= first_chain(chain_mask(m, k, 0));
        end else if (assign_job[m] && assign_kind[m] == 3'(k)) begin
          if (stream_chain[m][k] == last_chain(stream_mask[m][k])) begin
            stream_pointer[m][k] <= stream_pointer[m][k] + 9'd1;
            stream_turn[m][k] <= turn_next(stream_turn[m][k]);
            stream_chain[m][k] <= first_chain(stream_next_mask[m][k]);
          end else begin
            stream_chain[m][k] <= next_chain(stream_mask[m][k], stream_chain[m][k]);
          end
        end else if (stream_mask[m][k] == 6'b0 && pair_chains(m, k) != 6'b0) begin
          // A pair with no chain of the kind at this rotation steps over the index.
          stream_pointer[m][k] <= stream_pointer[m][k] + 9'd1;
          stream_turn[m][k] <= turn_next(stream_turn[m][k]);
          stream_chain[m][k] <= first_chain(stream_next_mask[m][k]);
        end
      end
      if (rst || !phase_active) begin
        r_points_done[m] <= 7'd0;
      end else if (assign_job[m] && assign_kind[m] == JOB_R) begin
        if (stream_chain[m][3] == last_chain(pair_chains(m, 3)) && re_last[stream_turn[m][3]]) begin
          r_points_done[m] <= r_points_done[m] + 7'd1;
        end
      end
    end
  end

  // RESULT COUNTDOWNS
  always_ff @(posedge clk) begin
    for (int e = 0; e < OBSERVATION_ENTRIES; e++) begin
      for (int c = 0; c < 2; c++) begin
        logic load;
        load = 1'b0;
        for (int m = 0; m < PAIRS; m++) begin
          if (pair_chains(m, JOB_Q)[c] && assign_job[m] && assign_kind[m] == JOB_Q && assign_destination[m] == ENTRY_BITS'(e) && assign_chain[m] == 3'(c)) begin
            load = 1'b1;
          end
        end
        if (rst || !phase_active || (we_release && we_free[ENTRY_BITS-1:0] == ENTRY_BITS'(e))) begin
          q_count[e][c] <= UNSET;
        end else if (load) begin
          q_count[e][c] <= job_latency(0);
        end else if (q_count[e][c] != 5'd0 && q_count[e][c] != UNSET) begin
          q_count[e][c] <= q_count[e][c] - 5'd1;
        end
      end
    end
    for (int s = 0; s < POINT_SLOTS; s++) begin
      for (int c = 0; c < 3; c++) begin
        logic load_w;
        logic load_u;
        load_w = 1'b0;
        load_u = 1'b0;
        for (int m = 0; m < PAIRS; m++) begin
          if (assign_job[m] && assign_slot[m] == s[SLOT_BITS-1:0] && assign_chain[m] == 3'(c)) begin
            if (pair_chains(m, JOB_W)[c] && assign_kind[m] == JOB_W) begin
              load_w = 1'b1;
            end
            if (pair_chains(m, JOB_U)[c] && assign_kind[m] == JOB_U) begin
              load_u = 1'b1;
            end
          end
        end
        if (rst || !phase_active) begin
          w_count[s][c] <= UNSET;
        end else if (load_w) begin
          w_count[s][c] <= job_latency(1);
        end else if (w_count[s][c] != 5'd0 && w_count[s][c] != UNSET) begin
          w_count[s][c] <= w_count[s][c] - 5'd1;
        end
        if (rst || !phase_active) begin
          u_count[s][c] <= UNSET;
        end else if (load_u) begin
          u_count[s][c] <= job_latency(2);
        end else if (u_count[s][c] != 5'd0 && u_count[s][c] != UNSET) begin
          u_count[s][c] <= u_count[s][c] - 5'd1;
        end
      end
    end
    for (int e = 0; e < OBSERVATION_ENTRIES; e++) begin
      for (int c = 0; c < 2; c++) begin
        logic load;
        load = 1'b0;
        for (int m = 0; m < PAIRS; m++) begin
          if (pair_chains(m, JOB_R)[c] && assign_job[m] && assign_kind[m] == JOB_R && assign_destination[m] == ENTRY_BITS'(e) && assign_chain[m] == 3'(c)) begin
            load = 1'b1;
          end
        end
        if (rst || !phase_active || (te_release && te_free[ENTRY_BITS-1:0] == ENTRY_BITS'(e))) begin
          r_count[e][c] <= UNSET;
        end else if (load) begin
          r_count[e][c] <= job_latency(3);
        end else if (r_count[e][c] != 5'd0 && r_count[e][c] != UNSET) begin
          r_count[e][c] <= r_count[e][c] - 5'd1;
        end
      end
    end
    for (int e = 0; e < TURN_ENTRIES; e++) begin
      for (int c = 0; c < 6; c++) begin
        logic load;
        load = 1'b0;
        for (int m = 0; m < PAIRS; m++) begin
          if (pair_chains(m, JOB_T)[c] && assign_job[m] && assign_kind[m] == JOB_T && assign_destination[m] == ENTRY_BITS'(e) && assign_chain[m] == 3'(c)) begin
            load = 1'b1;
          end
        end
        if (rst || !phase_active || (update_go && acc_bank == 2'd2 && acc_pointer_turn == 2'(e))) begin
          t_count[e][c] <= UNSET;
        end else if (load) begin
          t_count[e][c] <= job_latency(4);
        end else if (t_count[e][c] != 5'd0 && t_count[e][c] != UNSET) begin
          t_count[e][c] <= t_count[e][c] - 5'd1;
        end
      end
    end
  end

  // THREADS AND ISSUE REGISTERS
  always_ff @(posedge clk) begin
    for (int m = 0; m < PAIRS; m++) begin
      if (rst || !phase_active) begin
        thread_busy[m] <= 3'b000;
        issue_valid[m] <= 1'b0;
      end else if (assign_job[m]) begin
        thread_busy[m][next_phase] <= 1'b1;
        thread_kind[m][next_phase] <= assign_kind[m];
        thread_chain[m][next_phase] <= assign_chain[m];
        thread_round[m][next_phase] <= 3'd1;
        thread_source[m][next_phase] <= assign_source[m];
        thread_destination[m][next_phase] <= assign_destination[m];
        thread_slot[m][next_phase] <= assign_slot[m];
        thread_zero_init[m][next_phase] <= assign_zero_init[m];
        issue_valid[m] <= 1'b1;
        issue_kind[m] <= assign_kind[m];
        issue_chain[m] <= assign_chain[m];
        issue_round[m] <= 3'd0;
        issue_source[m] <= assign_source[m];
        issue_destination[m] <= assign_destination[m];
        issue_slot[m] <= assign_slot[m];
        issue_zero_init[m] <= assign_zero_init[m];
        issue_first[m] <= 1'b1;
        issue_last[m] <= 1'b0;
      end else if (thread_busy[m][next_phase]) begin
        issue_valid[m] <= 1'b1;
        issue_kind[m] <= thread_kind[m][next_phase];
        issue_chain[m] <= thread_chain[m][next_phase];
        issue_round[m] <= thread_round[m][next_phase];
        issue_source[m] <= thread_source[m][next_phase];
        issue_destination[m] <= thread_destination[m][next_phase];
        issue_slot[m] <= thread_slot[m][next_phase];
        issue_zero_init[m] <= thread_zero_init[m][next_phase];
        issue_first[m] <= 1'b0;
        issue_last[m] <= (32'(thread_round[m][next_phase]) == job_length(32'(thread_kind[m][next_phase])) - 1);
        thread_round[m][next_phase] <= thread_round[m][next_phase] + 3'd1;
        if (32'(thread_round[m][next_phase]) == job_length(32'(thread_kind[m][next_phase])) - 1) begin
          thread_busy[m][next_phase] <= 1'b0;
        end
      end else begin
        issue_valid[m] <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Random starts in gate-level runs leave the check state undefined until the first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // SINGLE-PORT CHECKS
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(re_go && p1_index_go));
      assert (!(re_go && p1_load_go));
      assert (!(te_go && p1_load_go));
      assert (!(re_go && qw_go));
    end
  end
`endif

endmodule
