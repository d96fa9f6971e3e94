// Read-out requests under credit, packing of sums into S*p beats and the output buffer.
module spu_sp_egress
  import spu_pkg::*;
#(
  parameter int FILL_STATIONS = 2        // fill registers between the top and a slice port
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [6:0]   cameras,

  input  logic         read_out,
  input  logic         nan_answer,
  output logic         answer_done,

  output logic         read_valid,
  output logic [10:0]  read_addr,

  input  logic         sum_valid,
  input  logic [31:0]  sum,

  output logic [191:0] sp_tdata,
  output logic         sp_tvalid,
  output logic         sp_tlast,
  input  logic         sp_tready
);

  // Five beats of storage (the output register and four behind it) cover the 28 floats that a
  // full-rate read-out has in flight before the first beat can leave, so credits never throttle
  // it while sp_tready stays high.
  localparam int QUEUE_BEATS = 4;
  localparam int CREDITS = 6 * (QUEUE_BEATS + 1);
  localparam int LATENCY_LIMIT = 20;

  logic pop;
  logic write_beat;
  logic nan_write;

  assign pop = sp_tvalid && sp_tready;

  // READ REQUESTS
  logic       reading;
  logic [5:0] read_camera;
  logic [2:0] read_float;
  logic [4:0] credits;
  logic [6:0] nan_left;
  logic       issue;
  logic [4:0] credits_spent;

  assign issue = reading && (credits != 5'd0);
  assign nan_write = (nan_left != 7'd0) && (credits >= 5'd6);
  assign read_valid = issue;
  assign read_addr = {2'b00, read_camera, read_float};

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_camera <= 6'd0;
      read_float <= 3'd0;
    end else if (read_out) begin
      reading <= 1'b1;
      read_camera <= 6'd0;
      read_float <= 3'd0;
    end else if (issue) begin
      if (read_float == 3'd5) begin
        read_float <= 3'd0;
        read_camera <= read_camera + 6'd1;
        if ({1'b0, read_camera} == cameras - 7'd1) begin
          reading <= 1'b0;
        end
      end else begin
        read_float <= read_float + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nan_left <= 7'd0;
    end else if (nan_answer) begin
      nan_left <= cameras;
    end else if (nan_write) begin
      nan_left <= nan_left - 7'd1;
    end
  end

  // CREDITS
  always_comb begin
    credits_spent = 5'd0;
    if (issue) begin
      credits_spent = 5'd1;
    end
    if (nan_write) begin
      credits_spent = 5'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'(CREDITS);
    end else if (pop) begin
      credits <= credits - credits_spent + 5'd6;
    end else begin
      credits <= credits - credits_spent;
    end
  end

  // CLOCK GATE
  // The queue is empty whenever sp_tvalid is low, so the gate needs no port signal.
  logic gated_clk;

  spu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(sum_valid || nan_write || sp_tvalid || rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // PACKING
  logic [4:0][31:0] pack;
  logic [2:0]       pack_count;
  logic [5:0]       write_index;
  logic [191:0]     beat_data;
  logic             beat_last;

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      pack <= {sum, pack[4:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || read_out) begin
      pack_count <= 3'd0;
    end else if (sum_valid) begin
      pack_count <= (pack_count == 3'd5) ? 3'd0 : pack_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || read_out || nan_answer) begin
      write_index <= 6'd0;
    end else if (write_beat) begin
      write_index <= write_index + 6'd1;
    end
  end

  assign write_beat = (sum_valid && (pack_count == 3'd5)) || nan_write;
  assign beat_data = nan_write ? {6{QUIET_NAN}} : {sum, pack};
  assign beat_last = {1'b0, write_index} == cameras - 7'd1;

  // OUTPUT QUEUE
  logic [QUEUE_BEATS-1:0][191:0] queue_data;
  logic [QUEUE_BEATS-1:0]        queue_last;
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_tail;
  logic [2:0]                    queue_count;
  logic                          load_output;
  logic                          from_queue;

  assign load_output = !sp_tvalid || pop;
  assign from_queue = queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      sp_tvalid <= 1'b0;
      sp_tlast <= 1'b0;
    end else begin
      if (load_output && from_queue) begin
        queue_head <= queue_head + 2'd1;
        sp_tvalid <= 1'b1;
        sp_tlast <= queue_last[queue_head];
      end else if (load_output && write_beat) begin
        sp_tvalid <= 1'b1;
        sp_tlast <= beat_last;
      end else if (load_output) begin
        sp_tvalid <= 1'b0;
      end

      if (write_beat && !(load_output && !from_queue)) begin
        queue_tail <= queue_tail + 2'd1;
      end

      if (write_beat && !load_output) begin
        queue_count <= queue_count + 3'd1;
      end else if (!write_beat && load_output && from_queue) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_beat && !(load_output && !from_queue)) begin
      queue_data[queue_tail] <= beat_data;
      queue_last[queue_tail] <= beat_last;
    end
    if (load_output && from_queue) begin
      sp_tdata <= queue_data[queue_head];
    end else if (load_output && write_beat) begin
      sp_tdata <= beat_data;
    end
  end

  assign answer_done = pop && sp_tlast;

  // READ-OUT LATENCY CHECK
  // The count starts in the cycle the first READ sits in the fill source register, one cycle
  // after it is issued here and FILL_STATIONS cycles before it is taken at the slice ports.
  logic       armed;
  logic       measuring;
  logic [5:0] latency;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      measuring <= 1'b0;
      latency <= 6'd0;
    end else if (read_out) begin
      armed <= 1'b1;
    end else if (armed && issue) begin
      armed <= 1'b0;
      measuring <= 1'b1;
      latency <= 6'd0;
    end else if (measuring && sp_tvalid) begin
      measuring <= 1'b0;
    end else if (measuring) begin
      latency <= latency + 6'd1;
    end
  end

  // Check only after the first reset, because measuring and latency power up at random and rst
  // comes late through its synchronizer. Synthesis drops reset_seen, power-up value included,
  // with the rest of the check.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && measuring) begin
      read_latency_bound: assert (latency <= 6'(LATENCY_LIMIT + FILL_STATIONS));
    end
  end

endmodule
