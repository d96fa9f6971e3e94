// Job kinds of the slice schedule and the chains that each multiplier-adder pair runs.
package spu_slice_pkg;

  import spu_pkg::MULTIPLIERS;

  // JOB KINDS
  localparam logic [2:0] JOB_Q = 3'd0;   // q row, Jc row by p
  localparam logic [2:0] JOB_W = 3'd1;   // w step, Jp column by q, from w
  localparam logic [2:0] JOB_U = 3'd2;   // u row, H row by w
  localparam logic [2:0] JOB_R = 3'd3;   // r row, -Jp row by u, from q
  localparam logic [2:0] JOB_T = 3'd4;   // t element, Jc column by r
  localparam int KINDS = 5;

  function automatic int job_length(int kind);
    case (kind)
      0: return 6;
      1: return 2;
      2: return 3;
      3: return 3;
      default: return 2;
    endcase
  endfunction

  // Observations at the end of a product whose t chains change hands with four pairs.
  localparam int TAIL_OBSERVATIONS = 20;

  // STAGING SIZES
  // Three and four pairs hold eight point slots, so that points of one or two observations
  // overlap their own dependent chains, and deeper w, t, q and r staging to match.
  localparam int POINT_SLOTS = (MULTIPLIERS >= 3) ? 8 : 2;
  localparam int SLOT_BITS = $clog2(POINT_SLOTS);
  localparam int OBSERVATION_ENTRIES = (MULTIPLIERS >= 3) ? 8 : 4;   // w and t entries
  localparam int ENTRY_BITS = $clog2(OBSERVATION_ENTRIES);
  localparam int TURN_ENTRIES = (MULTIPLIERS >= 3) ? 4 : 3;          // q, r and accumulator entries

  function automatic logic [1:0] turn_next(logic [1:0] entry);
    return (entry == 2'(TURN_ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // Chains of each kind that a pair runs at a rotation of the schedule. With two pairs, pair 0
  // carries 17 products an observation and 6 a point, pair 1 19 and 3. With three pairs every
  // pair carries exactly 12 products an observation and 3 a point. With four pairs the t chains
  // change hands by observation parity and u row i of point k runs on pair (i + k) mod 4, so
  // every pair carries 9 products an observation and 2.25 a point. Pairs 0 and 1 run out of q
  // rows about 20 observations before pairs 2 and 3 run out of r rows, so the t chains of the
  // last TAIL_OBSERVATIONS observations (rotations 2 and 3) go mostly to pairs 0 and 1: 5
  // products an observation each there, 4 on pairs 2 and 3. Fewer pairs ignore rotation.
  function automatic logic [5:0] chain_mask(int pair, int kind, int rotation);
    logic [5:0] mask;
    mask = 6'b0;
    if (MULTIPLIERS == 2) begin
      case ({pair[1:0], kind[2:0]})
        {2'd0, 3'd0}: mask = 6'b000001;
        {2'd0, 3'd1}: mask = 6'b000001;
        {2'd0, 3'd2}: mask = 6'b000101;
        {2'd0, 3'd3}: mask = 6'b000001;
        {2'd0, 3'd4}: mask = 6'b000111;
        {2'd1, 3'd0}: mask = 6'b000010;
        {2'd1, 3'd1}: mask = 6'b000110;
        {2'd1, 3'd2}: mask = 6'b000010;
        {2'd1, 3'd3}: mask = 6'b000010;
        {2'd1, 3'd4}: mask = 6'b111000;
        default: mask = 6'b0;
      endcase
    end else if (MULTIPLIERS == 3) begin
      case ({pair[1:0], kind[2:0]})
        {2'd0, 3'd0}: mask = 6'b000001;
        {2'd0, 3'd2}: mask = 6'b000001;
        {2'd0, 3'd4}: mask = 6'b000111;
        {2'd1, 3'd0}: mask = 6'b000010;
        {2'd1, 3'd2}: mask = 6'b000010;
        {2'd1, 3'd4}: mask = 6'b111000;
        {2'd2, 3'd1}: mask = 6'b000111;
        {2'd2, 3'd2}: mask = 6'b000100;
        {2'd2, 3'd3}: mask = 6'b000011;
        default: mask = 6'b0;
      endcase
    end else begin
      case ({pair[1:0], kind[2:0]})
        {2'd0, 3'd0}: mask = 6'b000001;
        {2'd1, 3'd0}: mask = 6'b000010;
        {2'd2, 3'd1}: mask = 6'b000011;
        {2'd2, 3'd3}: mask = 6'b000001;
        {2'd3, 3'd1}: mask = 6'b000100;
        {2'd3, 3'd3}: mask = 6'b000010;
        default: mask = 6'b0;
      endcase

      // t by observation parity, and in the tail mostly on pairs 0 and 1
      if (kind == 4 && rotation[1]) begin
        case ({rotation[0], pair[1:0]})
          {1'b0, 2'd0}: mask = 6'b000111;
          {1'b0, 2'd1}: mask = 6'b011000;
          {1'b0, 2'd2}: mask = 6'b100000;
          {1'b0, 2'd3}: mask = 6'b000000;
          {1'b1, 2'd0}: mask = 6'b000011;
          {1'b1, 2'd1}: mask = 6'b011100;
          {1'b1, 2'd2}: mask = 6'b000000;
          default: mask = 6'b100000;
        endcase
      end else if (kind == 4) begin
        case ({rotation[0], pair[1:0]})
          {1'b0, 2'd0}: mask = 6'b000001;
          {1'b0, 2'd1}: mask = 6'b000010;
          {1'b0, 2'd2}: mask = 6'b000100;
          {1'b0, 2'd3}: mask = 6'b111000;
          {1'b1, 2'd0}: mask = 6'b000011;
          {1'b1, 2'd1}: mask = 6'b001100;
          {1'b1, 2'd2}: mask = 6'b010000;
          default: mask = 6'b100000;
        endcase
      end

      // u by point
      if (kind == 2) begin
        for (int row = 0; row < 3; row++) begin
          mask[row] = ((row + rotation) % 4 == pair);
        end
      end
    end
    return mask;
  endfunction

  // Stream rotation, before the tail of four pairs (spu_slice_seq adds 2 for the t chains of the tail)
  function automatic int rotation(int kind, logic [8:0] index);
    return (kind == 2) ? int'(index[1:0]) : int'(index[0]);
  endfunction

  // Chains at any rotation
  function automatic logic [5:0] pair_chains(int pair, int kind);
    pair_chains = 6'b0;
    for (int r = 0; r < 4; r++) begin
      pair_chains = pair_chains | chain_mask(pair, kind, r);
    end
  endfunction

endpackage
