module spu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE MEMORY SIZES
  localparam int JAC_DEPTH = 65536;
  localparam int P_DEPTH = 4096;
  localparam int SP_DEPTH = 4096;
  localparam int WINDOW_WORDS = 32;
  localparam int VECTOR_WORDS = 8;
  localparam int WINDOW_DEPTH = 64;
  localparam int VECTOR_DEPTH = 256;

  // STATUS BITS
  localparam logic [7:0] FORMAT = 8'h01;
  localparam logic [7:0] REJECT = 8'h02;
  localparam logic [7:0] P_SHORT = 8'h04;
  localparam logic [7:0] P_LONG = 8'h08;

  // RING REGISTERS
  localparam logic [2:0] IDENT = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] CLEAR = 3'd2;
  localparam logic [2:0] PRODUCTS = 3'd3;
  localparam logic [2:0] OBS_LO = 3'd0;
  localparam logic [2:0] OBS_HI = 3'd1;
  localparam logic [2:0] POINTS = 3'd2;
  localparam logic [2:0] CYCLES_LO = 3'd3;
  localparam logic [2:0] CYCLES_HI = 3'd4;

  // DUT PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [255:0] jac_tdata = '0;
  logic jac_tvalid = 1'b0;
  logic jac_tlast = 1'b0;
  logic jac_tready;
  logic [191:0] p_tdata = '0;
  logic p_tvalid = 1'b0;
  logic p_tlast = 1'b0;
  logic p_tready;
  logic [191:0] sp_tdata;
  logic sp_tvalid;
  logic sp_tlast;
  logic sp_tready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic [spu_pkg::TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [spu_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  spu_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .jac_tdata(jac_tdata),
    .jac_tvalid(jac_tvalid),
    .jac_tlast(jac_tlast),
    .jac_tready(jac_tready),
    .p_tdata(p_tdata),
    .p_tvalid(p_tvalid),
    .p_tlast(p_tlast),
    .p_tready(p_tready),
    .sp_tdata(sp_tdata),
    .sp_tvalid(sp_tvalid),
    .sp_tlast(sp_tlast),
    .sp_tready(sp_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASES
  logic [256:0] jac_mem [JAC_DEPTH];
  logic [31:0] window_mem [WINDOW_DEPTH * WINDOW_WORDS];
  logic [192:0] p_mem [P_DEPTH];
  logic [31:0] vector_mem [VECTOR_DEPTH * VECTOR_WORDS];
  logic [192:0] sp_mem [SP_DEPTH];

  string test = "";
  real period_ns = 1.06667;
  int errors = 0;
  int cycle = 0;                         // core cycles, counted at falling edges
  int ring_cycle = 0;
  bit checking = 1'b0;                   // set once the first reset has acted
  longint watchdog_ns = 2000000;

  function automatic int window_word(int window, int word);
    return int'(window_mem[window * WINDOW_WORDS + word]);
  endfunction

  function automatic int vector_word(int vector, int word);
    return int'(vector_mem[vector * VECTOR_WORDS + word]);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    end
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_bench();
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5) clk = ~clk;
  end

  initial begin
    #3.71;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #1;
    while ($realtime < real'(watchdog_ns)) begin
      #1000;
    end
    fatal($sformatf("watchdog after %0d ns", watchdog_ns));
  end

  // ---------------------------------------------------------------------------
  // STREAM DRIVERS AND MONITORS, ONE CORE CYCLE PER FALLING EDGE
  // ---------------------------------------------------------------------------

  // Jacobian stream
  bit jac_run = 1'b0;
  int jac_next = 0;
  int jac_end = 0;
  int jac_first = 0;
  int jac_window = -1;
  int jac_gap = 0;                       // percent of cycles with valid low
  bit jac_hold = 1'b0;
  bit window_done = 1'b0;
  int jac_offer_cycle = -1;
  int jac_first_transfer = -1;
  int jac_last_transfer = -1;

  // p stream
  bit p_run = 1'b0;
  int p_next = 0;
  int p_end = 0;
  int p_first = 0;
  int p_vector = -1;
  int p_gap = 0;
  bit p_hold = 1'b0;
  bit p_done = 1'b0;
  int p_offer_cycle = -1;
  int p_first_transfer = -1;
  int p_last_transfer = -1;

  // S*p stream
  bit sp_expect = 1'b0;
  int sp_next = 0;
  int sp_end = 0;
  int sp_vector = -1;
  int sp_ready_mode = 0;                 // 0 high, 1 random, 2 low
  int sp_ready_percent = 100;
  int sp_burst = 0;
  bit answer_done = 1'b0;
  int sp_first_transfer = -1;
  int sp_last_transfer = -1;
  int product_time = 0;

  // phase tracking from the ports
  bit window_loaded = 1'b0;
  bit window_loading = 1'b0;
  int loaded_window = -1;
  bit vector_busy = 1'b0;
  logic [7:0] status_model = '0;
  int products_model = 0;

  // reset tracking
  int reset_cycles = 0;                  // falling edges seen with rst_n low
  int since_reset = 0;                   // falling edges since rst_n rose
  int ready_rise = -1;                   // cycles from rst_n rising to jac_tready
  bit previous_stall = 1'b0;
  logic [192:0] previous_sp = '0;

  task automatic abort_streams();
    jac_run = 1'b0;
    p_run = 1'b0;
    sp_expect = 1'b0;
    jac_hold = 1'b0;
    p_hold = 1'b0;
    jac_tvalid = 1'b0;
    p_tvalid = 1'b0;
    window_loaded = 1'b0;
    window_loading = 1'b0;
    loaded_window = -1;
    vector_busy = 1'b0;
    status_model = '0;
    products_model = 0;
  endtask

  function automatic string float_list(logic [191:0] data);
    string text = "";
    for (int i = 0; i < 6; i++) begin
      text = {text, $sformatf(" %08h", data[32*i +: 32])};
    end
    return text;
  endfunction

  always @(negedge clk) begin
    bit jac_transfer;
    bit p_transfer;
    bit sp_transfer;
    logic [192:0] expected;

    cycle++;

    // RESET
    if (!rst_n) begin
      reset_cycles++;
      since_reset = 0;
      ready_rise = -1;
      abort_streams();
      if (reset_cycles >= 5 && (jac_tready || p_tready)) begin
        fail("a stream ready is high more than 4 cycles into rst_n");
      end
      if (reset_cycles >= 8 && sp_tvalid) begin
        fail("sp_tvalid is high 8 cycles into rst_n");
      end
      if (reset_cycles >= 8) begin
        checking = 1'b1;
      end
    end else begin
      reset_cycles = 0;
      since_reset++;
      if (ready_rise < 0 && jac_tready) begin
        ready_rise = since_reset;
      end
    end

    // JACOBIAN STREAM
    if (!jac_hold) begin
      jac_tvalid = 1'b0;
      if (rst_n && jac_run && jac_next < jac_end && $urandom_range(99) >= jac_gap) begin
        jac_tvalid = 1'b1;
        {jac_tlast, jac_tdata} = jac_mem[jac_next];
        if (jac_next == jac_first && jac_offer_cycle < 0) begin
          jac_offer_cycle = cycle;
        end
      end
    end
    jac_transfer = jac_tvalid && jac_tready;
    jac_hold = jac_tvalid && !jac_tready;
    if (jac_transfer) begin
      if (jac_next == jac_first) begin
        jac_first_transfer = cycle;
        window_loaded = 1'b0;
        window_loading = 1'b1;
        loaded_window = -1;
      end
      if (jac_tlast) begin
        jac_last_transfer = cycle;
        window_loading = 1'b0;
        status_model |= window_word(jac_window, 3);
        if (window_word(jac_window, 3) == 0) begin
          window_loaded = 1'b1;
          loaded_window = jac_window;
        end
        window_done = 1'b1;
        jac_run = 1'b0;
      end
      jac_next++;
    end

    // P STREAM
    if (!p_hold) begin
      p_tvalid = 1'b0;
      if (rst_n && p_run && p_next < p_end && $urandom_range(99) >= p_gap) begin
        p_tvalid = 1'b1;
        {p_tlast, p_tdata} = p_mem[p_next];
        if (p_next == p_first && p_offer_cycle < 0) begin
          p_offer_cycle = cycle;
        end
      end
    end
    p_transfer = p_tvalid && p_tready;
    p_hold = p_tvalid && !p_tready;
    if (p_transfer) begin
      if (!window_loaded) begin
        fail("p beat accepted while no window is loaded");
      end
      if (p_next == p_first) begin
        p_first_transfer = cycle;
        vector_busy = 1'b1;
        if (loaded_window != vector_word(p_vector, 5)) begin
          fail($sformatf("vector %0d taken against window %0d, expected window %0d",
                         p_vector, loaded_window, vector_word(p_vector, 5)));
        end
      end
      if (p_tlast) begin
        p_last_transfer = cycle;
        p_done = 1'b1;
        p_run = 1'b0;
        if (p_next != p_end - 1) begin
          fail("p_tlast on a beat the case does not end with");
        end
        case (vector_word(p_vector, 4))
          1: status_model |= P_SHORT;
          2: status_model |= P_LONG;
          default: ;
        endcase
      end
      p_next++;
    end
    if (jac_transfer && p_transfer) begin
      fail("a Jacobian beat and a p beat transfer on the same edge");
    end

    // S*P STREAM
    case (sp_ready_mode)
      0: sp_tready = 1'b1;
      1: begin
        if (sp_burst > 0) begin
          sp_burst--;
          sp_tready = 1'b0;
        end else if ($urandom_range(99) < 3) begin
          sp_burst = $urandom_range(40, 1);
          sp_tready = 1'b0;
        end else begin
          sp_tready = $urandom_range(99) < sp_ready_percent;
        end
      end
      default: sp_tready = 1'b0;
    endcase

    if (rst_n && checking && previous_stall) begin
      if (!sp_tvalid) begin
        fail("sp_tvalid fell before its beat transferred");
      end else if ({sp_tlast, sp_tdata} != previous_sp) begin
        fail("sp_tdata or sp_tlast changed while stalled");
      end
    end
    previous_stall = rst_n && sp_tvalid && !sp_tready;
    previous_sp = {sp_tlast, sp_tdata};

    sp_transfer = 1'b0;
    if (rst_n && checking && sp_tvalid) begin
      if (!sp_expect) begin
        fail("sp_tvalid high with no answer due");
      end else begin
        sp_transfer = sp_tready;
      end
    end
    if (sp_transfer) begin
      expected = sp_mem[sp_next];
      if (sp_next == vector_word(sp_vector, 2)) begin
        sp_first_transfer = cycle;
        product_time = cycle - p_last_transfer;
      end
      if ({sp_tlast, sp_tdata} != expected) begin
        fail($sformatf("vector %0d camera %0d: S*p%s last %0d, expected%s last %0d",
                       sp_vector, sp_next - vector_word(sp_vector, 2), float_list(sp_tdata), sp_tlast,
                       float_list(expected[191:0]), expected[192]));
      end
      if (sp_next == sp_end - 1) begin
        sp_last_transfer = cycle;
        sp_expect = 1'b0;
        vector_busy = 1'b0;
        answer_done = 1'b1;
        if (vector_word(sp_vector, 4) != 1) begin
          products_model++;
        end
      end
      sp_next++;
    end

    // READY RULES
    if (checking && rst_n) begin
      if (jac_tready && p_tready) begin
        fail("jac_tready and p_tready are high in the same cycle");
      end
      if (window_loading && p_tready) begin
        fail("p_tready high while a window loads");
      end
      if (vector_busy && jac_tready) begin
        fail("jac_tready high between a p vector and the end of its answer");
      end
      if (window_loading && !jac_tready) begin
        fail("jac_tready low while a window loads");
      end
      // The window is judged for up to three cycles after its last beat, with jac_tready low.
      if (!window_loaded && !window_loading && ready_rise >= 0 && !jac_tready &&
          cycle - jac_last_transfer > 3) begin
        fail($sformatf("jac_tready low with no window loaded, %0d cycles after the last beat of window %0d",
                       cycle - jac_last_transfer, jac_window));
      end
      if (vector_busy && !p_done && !p_tready) begin
        fail("p_tready low within a p vector");
      end
      if (vector_busy && p_done && !p_transfer && p_tready) begin
        fail("p_tready high after the last p beat");
      end
    end
  end

  // The readies come from flops and sp_t* from the egress registers, so none may move between the
  // falling edge, where the bench changes the inputs, and the next rising edge.
  logic [195:0] outputs_at_fall = '0;

  always @(negedge clk) begin
    outputs_at_fall = {jac_tready, p_tready, sp_tvalid, sp_tlast, sp_tdata};
    #(period_ns * 0.5 - 0.02);
    if (checking && rst_n && outputs_at_fall != {jac_tready, p_tready, sp_tvalid, sp_tlast, sp_tdata}) begin
      fail("a stream output changed between the falling edge and the rising edge of clk");
    end
  end

  // ---------------------------------------------------------------------------
  // REGISTER RING, ONE RING CYCLE PER FALLING EDGE OF RING_CLK
  // ---------------------------------------------------------------------------

  localparam int FRAMES = 1024;
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_CAPTURE = 1;
  localparam int SLOT_NONE = 0;          // ring_out_valid must be low
  localparam int SLOT_BYTE = 1;
  localparam int SLOT_FREE = 2;          // anything goes, after a ring reset
  localparam int SLOT_DROP = 3;          // a dropped frame: nothing may come out

  logic [7:0] frame_bytes [FRAMES][6];
  int frame_length [FRAMES];
  int frame_gap [FRAMES];
  int frame_check [FRAMES];
  logic [7:0] frame_expect [FRAMES];
  logic [7:0] frame_result [FRAMES];
  bit frame_done [FRAMES];
  bit frame_lost [FRAMES];
  int frame_data_cycle [FRAMES];         // core cycle at which the data byte was presented
  int frames_queued = 0;
  int frames_started = 0;

  int send_frame = -1;
  int send_position = 0;
  int idle_cycles = 8;
  int ring_reset_cycles = 0;
  int ring_since_release = 100;
  bit probe_armed = 1'b0;
  int probe_position = 0;
  bit probe_done = 1'b0;

  int slot_kind [16];
  int slot_frame [16];
  int slot_position [16];
  logic [7:0] slot_byte [16];

  initial begin
    for (int i = 0; i < 16; i++) begin
      slot_kind[i] = SLOT_FREE;
      slot_frame[i] = -1;
      slot_position[i] = 0;
      slot_byte[i] = '0;
    end
    for (int i = 0; i < FRAMES; i++) begin
      frame_done[i] = 1'b0;
      frame_lost[i] = 1'b0;
      frame_length[i] = 2;
      frame_gap[i] = 1;
      frame_check[i] = CHECK_CAPTURE;
      frame_expect[i] = '0;
      frame_result[i] = '0;
      frame_data_cycle[i] = -1;
    end
  end

  always @(negedge ring_clk) begin
    int slot;
    int index;

    ring_cycle++;

    // RING RESET
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      ring_since_release = 0;
      for (int i = 0; i < 16; i++) begin
        slot_kind[i] = SLOT_FREE;
      end
      if (send_frame >= 0) begin
        send_frame = -1;
      end
      for (int i = frames_started - 16; i < frames_started; i++) begin
        if (i >= 0 && !frame_done[i % FRAMES]) begin
          frame_lost[i % FRAMES] = 1'b1;
          frame_done[i % FRAMES] = 1'b1;
        end
      end
      if (ring_reset_cycles >= 8 && ring_out_valid) begin
        fail("ring_out_valid high 8 cycles into ring_rst_n");
      end
    end else begin
      ring_reset_cycles = 0;
      if (ring_since_release < 1000) begin
        ring_since_release++;
      end
    end

    // OUTPUT, TEN CYCLES AFTER INPUT
    slot = ring_cycle % 16;
    if (checking) begin
      case (slot_kind[slot])
        SLOT_NONE: begin
          if (ring_out_valid) begin
            fail($sformatf("ring_out byte %02h where none was due", ring_out_data));
          end
        end
        SLOT_DROP: begin
          if (ring_out_valid) begin
            fail($sformatf("ring_out byte %02h from a frame sent in the first cycle after ring reset", ring_out_data));
          end
          if (slot_position[slot] == 1) begin
            probe_done = 1'b1;
          end
        end
        SLOT_BYTE: begin
          index = slot_frame[slot] % FRAMES;
          if (!ring_out_valid) begin
            fail($sformatf("ring frame %02h %02h: byte %0d missing at ring_out ten cycles on",
                           frame_bytes[index][0], frame_bytes[index][1], slot_position[slot]));
          end else if (slot_position[slot] == 1 && frame_check[index] == CHECK_CAPTURE) begin
            frame_result[index] = ring_out_data;
          end else if (ring_out_data != slot_byte[slot]) begin
            fail($sformatf("ring frame %02h %02h: byte %0d is %02h at ring_out, expected %02h",
                           frame_bytes[index][0], frame_bytes[index][1], slot_position[slot],
                           ring_out_data, slot_byte[slot]));
          end else if (slot_position[slot] == 1) begin
            frame_result[index] = ring_out_data;
          end
          if (slot_position[slot] == frame_length[index] - 1) begin
            frame_done[index] = 1'b1;
          end
        end
        default: ;
      endcase
    end

    // INPUT
    slot = (ring_cycle + 10) % 16;
    ring_in_valid = 1'b0;
    slot_kind[slot] = ring_rst_n ? SLOT_NONE : SLOT_FREE;
    if (ring_rst_n) begin
      if (probe_armed && (ring_since_release == 1 || probe_position == 1)) begin
        ring_in_valid = 1'b1;
        ring_in_data = probe_position == 0 ? {1'b0, 4'd0, IDENT} : 8'h00;
        slot_kind[slot] = SLOT_DROP;
        slot_position[slot] = probe_position;
        probe_position++;
        if (probe_position == 2) begin
          probe_armed = 1'b0;
        end
        idle_cycles = 0;
      end else if (send_frame < 0 && frames_started < frames_queued && ring_since_release >= 8
                   && idle_cycles >= frame_gap[frames_started % FRAMES]) begin
        send_frame = frames_started;
        send_position = 0;
        frames_started++;
      end
      if (send_frame >= 0) begin
        index = send_frame % FRAMES;
        ring_in_valid = 1'b1;
        ring_in_data = frame_bytes[index][send_position];
        slot_kind[slot] = SLOT_BYTE;
        slot_frame[slot] = send_frame;
        slot_position[slot] = send_position;
        slot_byte[slot] = (send_position == 1) ? frame_expect[index] : frame_bytes[index][send_position];
        if (send_position == 1) begin
          frame_data_cycle[index] = cycle;
        end
        send_position++;
        if (send_position == frame_length[index]) begin
          send_frame = -1;
        end
        idle_cycles = 0;
      end else if (!ring_in_valid) begin
        idle_cycles++;
      end
    end
    if (!ring_in_valid) begin
      ring_in_data = 8'($urandom);
    end
  end

  // RING ACCESS
  function automatic int ring_queue(logic [7:0] header, logic [7:0] data, int gap = 1);
    int index = frames_queued % FRAMES;
    logic [3:0] node = header[6:3];
    logic [2:0] register = header[2:0];
    frame_bytes[index][0] = header;
    frame_bytes[index][1] = data;
    frame_length[index] = 2;
    frame_gap[index] = gap;
    frame_done[index] = 1'b0;
    frame_lost[index] = 1'b0;
    frame_data_cycle[index] = -1;
    frame_check[index] = CHECK_EXACT;
    frame_expect[index] = data;
    if (!header[7] && node == 4'd0) begin
      case (register)
        IDENT: frame_expect[index] = 8'h5C;
        STATUS, PRODUCTS: frame_check[index] = CHECK_CAPTURE;
        CLEAR: frame_expect[index] = data;
        default: frame_expect[index] = 8'h00;
      endcase
    end else if (!header[7] && node <= 4'd8) begin
      if (register <= CYCLES_HI) begin
        frame_check[index] = CHECK_CAPTURE;
      end else begin
        frame_expect[index] = 8'h00;
      end
    end
    frames_queued++;
    return frames_queued - 1;
  endfunction

  function automatic logic [7:0] ring_header(bit write, int node, logic [2:0] register);
    return {write, 4'(node), register};
  endfunction

  task automatic ring_wait(int frame);
    int waited = 0;
    while (!frame_done[frame % FRAMES]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fatal($sformatf("ring frame %0d never came out", frame));
      end
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic ring_read(int node, logic [2:0] register, output logic [7:0] value, input logic [7:0] data = 8'h00);
    int frame = ring_queue(ring_header(1'b0, node, register), data);
    ring_wait(frame);
    if (frame_lost[frame % FRAMES]) begin
      fail($sformatf("ring read of node %0d register %0d was lost", node, register));
    end
    value = frame_result[frame % FRAMES];
  endtask

  task automatic ring_write(int node, logic [2:0] register, logic [7:0] data);
    int frame = ring_queue(ring_header(1'b1, node, register), data);
    ring_wait(frame);
    if (frame_lost[frame % FRAMES]) begin
      fail($sformatf("ring write of node %0d register %0d was lost", node, register));
    end
  endtask

  task automatic ring_check(int node, logic [2:0] register, logic [7:0] expected, string what,
                            logic [7:0] data = 8'h00);
    logic [7:0] value;
    ring_read(node, register, value, data);
    if (value !== expected) begin
      fail($sformatf("%s reads %02h over the ring, expected %02h", what, value, expected));
    end
  endtask

  // Status and counts reach the ring within 12 ring cycles of a change in the core.
  task automatic check_status();
    ring_cycles(14);
    ring_check(0, STATUS, status_model, "STATUS");
  endtask

  task automatic check_products();
    ring_cycles(14);
    ring_check(0, PRODUCTS, 8'(products_model), "PRODUCTS");
  endtask

  // A CLEAR write reaches the core within 8 ring cycles of leaving the top node.
  task automatic clear_status(logic [7:0] bits);
    ring_write(0, CLEAR, bits);
    ring_cycles(2);
    status_model &= ~bits;
  endtask

  // ---------------------------------------------------------------------------
  // SEQUENCES
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_window(int window);
    jac_window = window;
    jac_first = window_word(window, 0);
    jac_next = jac_first;
    jac_end = jac_first + window_word(window, 1);
    jac_offer_cycle = -1;
    jac_first_transfer = -1;
    window_done = 1'b0;
    jac_run = 1'b1;
  endtask

  task automatic wait_window();
    int waited = 0;
    while (!window_done) begin
      @(posedge clk);
      waited++;
      if (waited > 60000) begin
        fatal($sformatf("window %0d not taken after %0d cycles", jac_window, waited));
      end
    end
  endtask

  task automatic load_window(int window);
    start_window(window);
    wait_window();
  endtask

  task automatic start_vector(int vector);
    p_vector = vector;
    p_first = vector_word(vector, 0);
    p_next = p_first;
    p_end = p_first + vector_word(vector, 1);
    p_offer_cycle = -1;
    p_first_transfer = -1;
    p_done = 1'b0;
    sp_vector = vector;
    sp_next = vector_word(vector, 2);
    sp_end = sp_next + vector_word(vector, 3);
    sp_first_transfer = -1;
    answer_done = 1'b0;
    sp_expect = 1'b1;
    p_run = 1'b1;
  endtask

  task automatic wait_answer();
    int waited = 0;
    while (!answer_done || !p_done) begin
      @(posedge clk);
      waited++;
      if (waited > 60000) begin
        fatal($sformatf("vector %0d: %0d of %0d p beats, %0d of %0d S*p beats after %0d cycles",
                        p_vector, p_next - p_first, p_end - p_first,
                        sp_next - vector_word(sp_vector, 2), vector_word(sp_vector, 3), waited));
      end
    end
  endtask

  task automatic run_vector(int vector);
    start_vector(vector);
    wait_answer();
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_window_beats(int beats);
    while (jac_next < jac_first + beats) begin
      @(posedge clk);
    end
  endtask

  function automatic int vector_total();
    int vectors = 0;
    while (vectors < VECTOR_DEPTH && vector_word(vectors, 3) != 0) begin
      vectors++;
    end
    return vectors;
  endfunction

  // Every vector in order, each on the window it belongs to.
  task automatic play_all(int first = 0, int last = -1);
    if (last < 0) begin
      last = vector_total() - 1;
    end
    for (int vector = first; vector <= last; vector++) begin
      if (!window_loaded || loaded_window != vector_word(vector, 5)) begin
        load_window(vector_word(vector, 5));
      end
      run_vector(vector);
    end
  endtask

  // The resets are asserted just after a rising edge of clk.
  task automatic reset_pulse(bit core, bit ring, int core_length = 64, real ring_length_ns = 80.5);
    @(posedge clk);
    #0.1;
    if (core) begin
      rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    fork
      begin
        if (core) begin
          repeat (core_length) @(posedge clk);
          #0.1;
          rst_n = 1'b1;
        end
      end
      begin
        if (ring) begin
          #(ring_length_ns);
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  // After rst_n rises jac_tready must wait for the accumulator clear.
  task automatic check_ready_rise();
    int waited = 0;
    while (ready_rise < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fatal("jac_tready did not rise after rst_n");
      end
    end
    if (ready_rise < 64 || ready_rise > 128) begin
      fail($sformatf("jac_tready rose %0d cycles after rst_n, expected 64 to 128", ready_rise));
    end
  endtask

  task automatic check_slice_registers(int window);
    logic [7:0] value;
    int cycles;
    int lower;
    ring_cycles(14);
    for (int s = 0; s < 8; s++) begin
      ring_check(1 + s, OBS_LO, 8'(window_word(window, 8 + s)), $sformatf("slice %0d OBS_LO", s));
      ring_check(1 + s, OBS_HI, 8'(window_word(window, 8 + s) >> 8), $sformatf("slice %0d OBS_HI", s));
      ring_check(1 + s, POINTS, 8'(window_word(window, 16 + s)), $sformatf("slice %0d POINTS", s));
      ring_read(1 + s, CYCLES_LO, value);
      cycles = value;
      ring_read(1 + s, CYCLES_HI, value);
      cycles += 256 * value;
      lower = (36 * window_word(window, 8 + s) + 9 * window_word(window, 16 + s)) / spu_pkg::MULTIPLIERS;
      $display("slice %0d: %0d observations, %0d points, %0d cycles", s,
               window_word(window, 8 + s), window_word(window, 16 + s), cycles);
      if (cycles < lower || cycles > product_time) begin
        fail($sformatf("slice %0d CYCLES is %0d, expected %0d to %0d", s, cycles, lower, product_time));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // RUNS
  // ---------------------------------------------------------------------------

  // Every window of the case file is one sustained workload (the interface note, Throughput and
  // latency), judged on its own: the product time over the busiest slice's observations, times
  // the multipliers, may not exceed 40.5.
  task automatic test_workload();
    int busiest;
    real per_observation;
    real worst = 0.0;
    for (int vector = 0; vector < vector_total(); vector++) begin
      busiest = window_word(vector_word(vector, 5), 4);
      load_window(vector_word(vector, 5));
      run_vector(vector);
      per_observation = real'(product_time) / real'(busiest);
      $display("window %0d: product time %0d cycles with %0d observations in the busiest slice, %.3f x %0d = %.2f",
               vector_word(vector, 5), product_time, busiest, per_observation, spu_pkg::MULTIPLIERS,
               per_observation * spu_pkg::MULTIPLIERS);
      if (per_observation > worst) begin
        worst = per_observation;
      end
      if (per_observation * spu_pkg::MULTIPLIERS > 40.5) begin
        fail($sformatf("window %0d: %.3f cycles an observation times %0d multipliers is over 40.5",
                       vector_word(vector, 5), per_observation, spu_pkg::MULTIPLIERS));
      end
    end
    $display("FIGURE cycles_per_observation %.2f", worst);
  endtask

  // Each window fills every slice with points of one size. A slice holding a single point is reported
  // but not judged, because no scatter of pass two can start before that point's u is complete.
  task automatic test_rates();
    int busiest;
    int observations;
    int points;
    real formula;
    real ratio;
    string shape;
    for (int window = 0; window < 5; window++) begin
      load_window(window);
      run_vector(window);
      busiest = window_word(window, 7);
      observations = window_word(window, 8 + busiest);
      points = window_word(window, 16 + busiest);
      formula = real'(36 * observations + 9 * points) / real'(spu_pkg::MULTIPLIERS);
      ratio = real'(product_time) / formula;
      shape = $sformatf("%0d points of %0d", points, observations / points);
      if (points == 1) begin
        shape = $sformatf("1 point of %0d", observations);
      end
      $display("%s a slice: product time %0d cycles, formula %.1f, ratio %.3f", shape, product_time, formula, ratio);
      if (points > 1 && (ratio < 0.85 || ratio > 1.15)) begin
        fail($sformatf("%s a slice take %0d cycles, %.1f %% off the formula's %.1f",
                       shape, product_time, 100.0 * (ratio - 1.0), formula));
      end
    end
  endtask

  task automatic test_windows();
    for (int vector = 0; vector < vector_total(); vector++) begin
      jac_gap = (vector % 2) ? 20 : 0;
      p_gap = (vector == 2 || vector == 6) ? 30 : 0;
      sp_ready_mode = (vector == 6) ? 1 : 0;
      sp_ready_percent = 60;
      if (loaded_window != vector_word(vector, 5)) begin
        load_window(vector_word(vector, 5));
      end
      run_vector(vector);
    end
  endtask

  task automatic test_rejects();
    load_window(0);
    run_vector(0);

    // 409 points of 5 find no slice
    load_window(1);
    check_status();
    start_vector(1);
    wait_cycles(300);
    if (p_first_transfer >= 0) begin
      fail("p accepted after a refused window");
    end
    load_window(2);
    wait_answer();
    clear_status(REJECT);
    check_status();

    // format errors, each followed by the good window
    for (int window = 3; window <= 16; window++) begin
      load_window(window);
      check_status();
      start_vector(2);
      wait_cycles(100);
      if (p_first_transfer >= 0) begin
        fail($sformatf("p accepted after refused window %0d", window));
      end
      load_window(2);
      wait_answer();
      clear_status(FORMAT);
      check_status();
    end
    check_products();
  endtask

  task automatic test_cameras();
    p_gap = 10;
    play_all();
  endtask

  task automatic test_p_length();
    load_window(0);
    run_vector(0);
    check_status();
    run_vector(1);
    run_vector(2);
    check_status();
    run_vector(3);
    clear_status(P_SHORT | P_LONG);
    check_status();
    run_vector(4);
    run_vector(5);
    run_vector(6);
    check_status();
    load_window(1);
    run_vector(7);
    run_vector(8);
    check_status();
    check_products();
  endtask

  task automatic test_repeats();
    play_all();
  endtask

  // In READY the stream whose valid was seen first gets its ready in the next cycle, p when both were.
  task automatic test_both_valid();
    int loaded = 0;
    int fresh;
    int offset;
    bit p_leads;
    load_window(0);
    for (int round = 0; round < 8; round++) begin
      p_leads = round < 4;
      offset = p_leads ? round : round - 4;
      fresh = 1 - loaded;
      wait_cycles(30);
      if (p_leads) begin
        start_vector(2 * round + loaded);
        wait_cycles(offset);
        start_window(fresh);
      end else begin
        start_window(fresh);
        wait_cycles(offset);
        start_vector(2 * round + (offset == 0 ? loaded : fresh));
      end
      wait_answer();
      wait_window();
      if (p_leads || offset == 0) begin
        if (p_first_transfer != p_offer_cycle + 1) begin
          fail($sformatf("round %0d: p offered in cycle %0d, first taken in cycle %0d", round, p_offer_cycle, p_first_transfer));
        end
        if (jac_first_transfer <= sp_last_transfer) begin
          fail($sformatf("round %0d: header taken in cycle %0d, before the answer ended in cycle %0d",
                         round, jac_first_transfer, sp_last_transfer));
        end
      end else begin
        if (jac_first_transfer != jac_offer_cycle + 1) begin
          fail($sformatf("round %0d: header offered in cycle %0d, taken in cycle %0d", round, jac_offer_cycle, jac_first_transfer));
        end
        if (p_first_transfer <= jac_last_transfer) begin
          fail($sformatf("round %0d: p taken in cycle %0d, before the window ended in cycle %0d",
                         round, p_first_transfer, jac_last_transfer));
        end
      end
      loaded = fresh;
    end
    wait_cycles(30);
    run_vector(16 + loaded);
  endtask

  task automatic test_random_ready();
    int percents [6] = '{50, 20, 85, 35, 65, 10};
    sp_ready_mode = 1;
    for (int vector = 0; vector < 6; vector++) begin
      sp_ready_percent = percents[vector];
      play_all(vector, vector);
    end
  endtask

  task automatic test_core_reset();
    int frame;
    load_window(0);
    run_vector(0);

    // mid-record, then a header in the first cycle after
    start_window(1);
    wait_window_beats(3);
    reset_pulse(1, 0, 70);
    start_window(1);
    check_ready_rise();
    wait_window();
    run_vector(2);

    // in REDUCE with sp_tready low, then p and a header in the first cycle after
    sp_ready_mode = 2;
    start_vector(3);
    while (!sp_tvalid) begin
      @(posedge clk);
    end
    wait_cycles(5);
    reset_pulse(1, 0);
    sp_ready_mode = 0;
    start_vector(3);
    start_window(1);
    check_ready_rise();
    wait_window();
    wait_answer();

    // in P_IN with a ring read in flight
    p_gap = 60;
    start_vector(2);
    while (p_next < p_first + 10) begin
      @(posedge clk);
    end
    frame = ring_queue(ring_header(1'b0, 0, IDENT), 8'h3A);
    reset_pulse(1, 0);
    p_gap = 0;
    start_window(0);
    check_ready_rise();
    wait_window();
    ring_wait(frame);
    if (frame_lost[frame % FRAMES]) begin
      fail("a core reset cost a ring frame");
    end
    run_vector(1);

    // in PRODUCT
    start_vector(0);
    while (!p_done) begin
      @(posedge clk);
    end
    wait_cycles(20);
    reset_pulse(1, 0);
    start_window(0);
    wait_window();
    run_vector(1);

    // deep in PRODUCT, with results of pass two still in flight
    load_window(2);
    for (int depth = 1; depth <= 3; depth++) begin
      start_vector(4);
      while (!p_done) begin
        @(posedge clk);
      end
      wait_cycles(depth * window_word(2, 4) * 36 / (4 * spu_pkg::MULTIPLIERS) + $urandom_range(7));
      if (answer_done || sp_tvalid) begin
        fail("the product ended before the reset deep in PRODUCT");
      end
      reset_pulse(1, 0);
      load_window(2);
      run_vector(5);
    end
    check_status();
    check_products();
  endtask

  // A core held in reset sends no new values, so the ring copies keep those of the last product
  // until a ring reset clears them. After that every register read here must be zero, although
  // the product before left counts in every slice.
  task automatic ring_reset_in_core_reset(int window);
    int first;
    int index;
    logic [7:0] last_status = status_model;
    logic [7:0] last_products = 8'(products_model);
    logic [2:0] registers [3] = '{OBS_LO, POINTS, CYCLES_LO};
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;

    // held copies
    ring_cycles(4);
    ring_check(0, STATUS, last_status, "STATUS in a core reset");
    ring_check(0, PRODUCTS, last_products, "PRODUCTS in a core reset");
    for (int s = 0; s < 8; s++) begin
      ring_check(1 + s, OBS_LO, 8'(window_word(window, 8 + s)), $sformatf("slice %0d OBS_LO in a core reset", s));
      ring_check(1 + s, POINTS, 8'(window_word(window, 16 + s)), $sformatf("slice %0d POINTS in a core reset", s));
    end

    // cleared copies
    reset_pulse(0, 1);
    ring_cycles(8);

    first = frames_queued;
    void'(ring_queue(ring_header(1'b0, 0, STATUS), 8'h00));
    void'(ring_queue(ring_header(1'b0, 0, PRODUCTS), 8'h00));
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 3; i++) begin
        void'(ring_queue(ring_header(1'b0, 1 + s, registers[i]), 8'h00));
      end
    end
    ring_wait(frames_queued - 1);
    for (int frame = first; frame < frames_queued; frame++) begin
      index = frame % FRAMES;
      if (frame_lost[index]) begin
        fail($sformatf("ring frame %02h lost in a core reset", frame_bytes[index][0]));
      end else if (frame_result[index] != 8'h00) begin
        fail($sformatf("ring frame %02h reads %02h after a ring reset inside a core reset, expected 00",
                       frame_bytes[index][0], frame_result[index]));
      end
    end

    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    check_ready_rise();
  endtask

  task automatic test_ring_reset();
    int frame;
    logic [7:0] value;
    load_window(0);
    start_vector(0);
    while (!p_done) begin
      @(posedge clk);
    end
    wait_cycles(100);

    // mid-frame, with the product running
    frame = ring_queue(ring_header(1'b0, 0, STATUS), 8'h00);
    while (frame_data_cycle[frame % FRAMES] < 0) begin
      @(posedge clk);
    end
    ring_cycles(3);
    probe_armed = 1'b1;
    probe_position = 0;
    probe_done = 1'b0;
    reset_pulse(0, 1, 0, 100.0);
    if (!frame_done[frame % FRAMES] || !frame_lost[frame % FRAMES]) begin
      fail("the ring frame in flight at ring reset was not lost");
    end
    while (!probe_done) begin
      @(posedge ring_clk);
    end
    ring_check(0, IDENT, 8'h5C, "IDENT");
    wait_answer();
    check_products();
    check_status();

    // a second product with other counts
    load_window(1);
    run_vector(1);
    check_slice_registers(1);

    // inside a held core reset
    ring_reset_in_core_reset(1);

    // a ring reset at its minimum length while idle, then the core
    reset_pulse(0, 1);
    load_window(0);
    run_vector(0);
    check_slice_registers(0);
    check_products();
  endtask

  // One step of the CLEAR sweep: FORMAT is set, a CLEAR write crosses, and a reset starts offset core
  // cycles after its data byte entered the ring. The block must then clear and report flags again.
  task automatic reset_step(bit core, bit ring, int offset);
    int frame;
    load_window(1);
    frame = ring_queue(ring_header(1'b1, 0, CLEAR), FORMAT);
    while (frame_data_cycle[frame % FRAMES] < 0) begin
      @(posedge clk);
    end
    wait_until_cycle(frame_data_cycle[frame % FRAMES] + offset);
    reset_pulse(core, ring);
    if (core) begin
      start_window(0);
      wait_window();
    end
    ring_wait(frame);
    if (!ring && frame_lost[frame % FRAMES]) begin
      fail("a core reset cost a ring frame");
    end
    recover_check(ring);
  endtask

  // A ring reset may lose a CLEAR and leave the ring copy of STATUS at zero, so FORMAT is cleared and
  // set again before the ring must show it.
  task automatic recover_check(bit ring);
    if (ring) begin
      clear_status(FORMAT);
    end
    load_window(1);
    status_model = FORMAT;
    load_window(0);
    start_vector(0);
    check_status();
    wait_answer();
    clear_status(FORMAT);
    check_status();
  endtask

  localparam int CLEAR_SPAN = 85;        // core cycles from the CLEAR data byte to the core, 9 ring cycles

  task automatic test_reset_lengths();
    // from random states
    for (int mode = 1; mode <= 3; mode++) begin
      sp_ready_mode = 1;
      sp_ready_percent = 50;
      load_window(2);
      start_vector(1);
      void'(ring_queue(ring_header(1'b0, 0, IDENT), 8'h00));
      void'(ring_queue(ring_header(1'b0, 3, OBS_LO), 8'h00));
      wait_cycles($urandom_range(900, 50));
      void'(ring_queue(ring_header(1'b0, 0, PRODUCTS), 8'h00));
      reset_pulse(mode[0], mode[1]);
      if (mode[0]) begin
        start_window(0);
        check_ready_rise();
        wait_window();
      end else begin
        wait_answer();
      end
      sp_ready_mode = 0;
      recover_check(mode[1]);
    end

    // Through a CLEAR transfer. A ring reset takes effect at ring_clk edges, so for it every third core
    // cycle still puts three starts in each ring cycle.
    for (int mode = 1; mode <= 3; mode++) begin
      for (int offset = 0; offset < CLEAR_SPAN; offset += (mode == 1) ? 1 : 3) begin
        reset_step(mode[0], mode[1], offset);
      end
    end
    ring_check(0, IDENT, 8'h5C, "IDENT");
  endtask

  task automatic test_ring();
    int frame;
    int first;
    logic [7:0] value;

    // idle registers
    ring_check(0, IDENT, 8'h5C, "IDENT");
    ring_check(0, STATUS, 8'h00, "STATUS");
    ring_check(0, PRODUCTS, 8'h00, "PRODUCTS");
    for (int register = 4; register < 8; register++) begin
      ring_check(0, 3'(register), 8'h00, $sformatf("top register %0d", register));
    end
    ring_check(0, CLEAR, 8'hA5, "CLEAR read", 8'hA5);
    ring_write(0, IDENT, 8'h11);
    ring_write(0, STATUS, 8'hFF);
    ring_write(0, PRODUCTS, 8'h7E);
    ring_write(0, 3'd6, 8'h42);
    ring_check(0, IDENT, 8'h5C, "IDENT after a write");
    ring_check(0, STATUS, 8'h00, "STATUS after a write");
    ring_check(0, PRODUCTS, 8'h00, "PRODUCTS after a write");
    for (int s = 0; s < 8; s++) begin
      for (int register = 0; register < 8; register++) begin
        ring_check(1 + s, 3'(register), 8'h00, $sformatf("slice %0d register %0d before a product", s, register));
      end
      ring_write(1 + s, OBS_LO, 8'h5A);
    end
    ring_check(1, OBS_LO, 8'h00, "slice 0 OBS_LO after a write");

    // nodes 9 to 15 pass every frame
    for (int node = 9; node < 16; node++) begin
      for (int register = 0; register < 8; register++) begin
        ring_check(node, 3'(register), 8'(node * 16 + register), $sformatf("node %0d register %0d", node, register),
                   8'(node * 16 + register));
      end
      ring_write(node, 3'(node % 8), 8'hC3);
    end

    // back-to-back frames and bytes past the frame
    first = frames_queued;
    for (int i = 0; i < 24; i++) begin
      frame = ring_queue(ring_header(1'b0, i % 10, IDENT), 8'(i));
    end
    ring_wait(frame);
    for (int i = 0; i < 24; i++) begin
      if (frame_lost[(first + i) % FRAMES]) begin
        fail("a back-to-back ring frame was lost");
      end
    end
    frame = ring_queue(ring_header(1'b0, 0, IDENT), 8'h00);
    frame_length[frame % FRAMES] = 6;
    for (int i = 2; i < 6; i++) begin
      frame_bytes[frame % FRAMES][i] = 8'(8'h70 + i);
    end
    frame = ring_queue(ring_header(1'b0, 0, IDENT), 8'h00);
    frame_length[frame % FRAMES] = 3;
    frame_bytes[frame % FRAMES][2] = {1'b0, 4'd0, IDENT};
    frame = ring_queue(ring_header(1'b0, 0, IDENT), 8'h00);
    ring_wait(frame);

    // reads during a product
    load_window(0);
    start_vector(0);
    while (!p_done) begin
      @(posedge clk);
    end
    while (!answer_done) begin
      frame = ring_queue(ring_header(1'b0, 0, IDENT), 8'h00);
      frame = ring_queue(ring_header(1'b0, 0, STATUS), 8'h00);
      frame = ring_queue(ring_header(1'b0, 1 + $urandom_range(7), 3'($urandom_range(4))), 8'h00);
      ring_wait(frame);
      if (frame_result[(frame - 1) % FRAMES] != 8'h00) begin
        fail("STATUS is not zero during a product");
      end
    end
    wait_answer();
    check_slice_registers(0);
    check_products();

    // every status bit, then partial clears
    run_vector(1);
    check_status();
    run_vector(2);
    check_status();
    check_products();
    load_window(2);
    check_status();
    load_window(3);
    check_status();
    clear_status(8'h05);
    check_status();
    clear_status(8'hF0);
    check_status();
    clear_status(8'h0A);
    check_status();

    load_window(1);
    run_vector(3);
    check_slice_registers(1);
    check_products();

    // point counts of many sizes, then PRODUCTS past 255
    load_window(4);
    run_vector(4);
    check_slice_registers(4);
    load_window(5);
    run_vector(5);
    check_slice_registers(5);
    load_window(6);
    for (int i = 0; i < 254; i++) begin
      run_vector(6);
    end
    check_products();
  endtask

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  task automatic read_cases();
    int handle;
    string names [5] = '{"jac", "win", "p", "vec", "sp"};
    for (int i = 0; i < 5; i++) begin
      handle = $fopen($sformatf("tests/cases/%s_%s.hex", test, names[i]), "r");
      if (handle == 0) begin
        fatal($sformatf("case file tests/cases/%s_%s.hex is missing", test, names[i]));
      end
      $fclose(handle);
    end
    for (int i = 0; i < WINDOW_DEPTH * WINDOW_WORDS; i++) begin
      window_mem[i] = '0;
    end
    for (int i = 0; i < VECTOR_DEPTH * VECTOR_WORDS; i++) begin
      vector_mem[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%s_jac.hex", test), jac_mem);
    $readmemh($sformatf("tests/cases/%s_win.hex", test), window_mem);
    $readmemh($sformatf("tests/cases/%s_p.hex", test), p_mem);
    $readmemh($sformatf("tests/cases/%s_vec.hex", test), vector_mem);
    $readmemh($sformatf("tests/cases/%s_sp.hex", test), sp_mem);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    case (test)
      "workload": watchdog_ns = 1000000;
      "windows": watchdog_ns = 400000;
      "reset_lengths": watchdog_ns = 3000000;
      default: watchdog_ns = 300000;
    endcase
    read_cases();
    $display("FIGURE multipliers %0d", spu_pkg::MULTIPLIERS);

    // both resets from time zero, longer than their minimum
    repeat (100) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    check_ready_rise();
    repeat (20) @(posedge ring_clk);

    case (test)
      "workload": test_workload();
      "windows": test_windows();
      "rejects": test_rejects();
      "cameras": test_cameras();
      "p_length": test_p_length();
      "repeats": test_repeats();
      "both_valid": test_both_valid();
      "random_ready": test_random_ready();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_lengths": test_reset_lengths();
      "ring": test_ring();
      "rates": test_rates();
      default: fatal($sformatf("no test named %s", test));
    endcase

    wait_cycles(50);
    if (sp_expect || jac_run || p_run) begin
      fail("streams still busy at the end of the test");
    end
    finish_bench();
  end

endmodule
