// Top level of the Schur complement product unit.
module spu_top
  import spu_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,

  input  logic [255:0]               jac_tdata,
  input  logic                       jac_tvalid,
  input  logic                       jac_tlast,
  output logic                       jac_tready,

  input  logic [191:0]               p_tdata,
  input  logic                       p_tvalid,
  input  logic                       p_tlast,
  output logic                       p_tready,

  output logic [191:0]               sp_tdata,
  output logic                       sp_tvalid,
  output logic                       sp_tlast,
  input  logic                       sp_tready,

  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_valid,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_valid,

  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Fill registers between the source register and every slice port, the same on both branches.
  localparam int FILL_STATIONS = 2;

  // CORE RESET
  logic rst_n_sync;
  logic rst;

  // The raw pin goes straight into the first stage, with no gate ahead of it.
  spu_sync u_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(rst_n),
    .sync_out(rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  // RING RESET
  // The top node and every slice node leave reset in the same cycle, two registers after the
  // synchronizer, so a frame cut by the reset is dropped whole by the first node. The first
  // stage has one register for each row of slices and the second one register for each
  // slice, each its own instance (spu_reset_stage), so that every slice's register can sit
  // beside the slice's pin on its own row.
  logic              ring_rst_n_sync;
  logic              ring_rst_trunk_south;
  logic              ring_rst_trunk_north;
  logic              ring_rst_top;
  logic [SLICES-1:0] ring_rst_slice;

  spu_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .async_in(ring_rst_n),
    .sync_out(ring_rst_n_sync)
  );

  spu_reset_stage u_ring_reset_south (
    .clk(ring_clk),
    .rst_in(!ring_rst_n_sync),
    .rst_out(ring_rst_trunk_south)
  );

  spu_reset_stage u_ring_reset_north (
    .clk(ring_clk),
    .rst_in(!ring_rst_n_sync),
    .rst_out(ring_rst_trunk_north)
  );

  spu_reset_stage u_ring_reset_top (
    .clk(ring_clk),
    .rst_in(ring_rst_trunk_south),
    .rst_out(ring_rst_top)
  );

  // Slices 0 to 3 form the south row and slices 4 to 7 the north row.
  for (genvar s = 0; s < SLICES; s++) begin : g_ring_reset
    spu_reset_stage u_ring_reset_slice (
      .clk(ring_clk),
      .rst_in(s < SLICES / 2 ? ring_rst_trunk_south : ring_rst_trunk_north),
      .rst_out(ring_rst_slice[s])
    );
  end

  // JACOBIAN INGRESS
  logic                   jac_fill_valid;
  logic [2:0]             jac_fill_kind;
  logic [10:0]            jac_fill_addr;
  logic [255:0]           jac_fill_data;
  logic                   window_end;
  logic                   window_good;
  logic                   format_error;
  logic                   reject_error;
  logic [6:0]             cameras;
  logic [SLICES-1:0][8:0] slice_observations;
  logic [SLICES-1:0][6:0] slice_points;

  spu_jac_ingress u_jac_ingress (
    .clk(clk),
    .rst(rst),
    .jac_tdata(jac_tdata),
    .jac_tvalid(jac_tvalid),
    .jac_tlast(jac_tlast),
    .jac_tready(jac_tready),
    .fill_valid(jac_fill_valid),
    .fill_kind(jac_fill_kind),
    .fill_addr(jac_fill_addr),
    .fill_data(jac_fill_data),
    .window_end(window_end),
    .window_good(window_good),
    .format_error(format_error),
    .reject_error(reject_error),
    .cameras(cameras),
    .slice_observations(slice_observations),
    .slice_points(slice_points)
  );

  // P INGRESS
  logic         p_fill_valid;
  logic [2:0]   p_fill_kind;
  logic [10:0]  p_fill_addr;
  logic [255:0] p_fill_data;
  logic         vector_end;
  logic         vector_short;
  logic         vector_long;

  spu_p_ingress u_p_ingress (
    .clk(clk),
    .rst(rst),
    .p_tdata(p_tdata),
    .p_tvalid(p_tvalid),
    .p_tlast(p_tlast),
    .p_tready(p_tready),
    .cameras(cameras),
    .fill_valid(p_fill_valid),
    .fill_kind(p_fill_kind),
    .fill_addr(p_fill_addr),
    .fill_data(p_fill_data),
    .vector_end(vector_end),
    .vector_short(vector_short),
    .vector_long(vector_long)
  );

  // CONTROL
  logic [SLICES-1:0] slice_ready;
  logic [SLICES-1:0] slice_done;
  logic              start_fill_valid;
  logic [2:0]        start_fill_kind;
  logic [10:0]       start_fill_addr;
  logic [255:0]      start_fill_data;
  logic              read_out;
  logic              nan_answer;
  logic              answer_done;
  logic              clear_valid;
  logic [3:0]        clear_mask;
  logic [3:0]        status;
  logic [7:0]        products;

  spu_top_ctrl u_top_ctrl (
    .clk(clk),
    .rst(rst),
    .jac_tvalid(jac_tvalid),
    .jac_tlast(jac_tlast),
    .jac_tready(jac_tready),
    .p_tvalid(p_tvalid),
    .p_tlast(p_tlast),
    .p_tready(p_tready),
    .window_end(window_end),
    .window_good(window_good),
    .format_error(format_error),
    .reject_error(reject_error),
    .cameras(cameras),
    .slice_observations(slice_observations),
    .slice_points(slice_points),
    .vector_end(vector_end),
    .vector_short(vector_short),
    .vector_long(vector_long),
    .slice_ready(slice_ready),
    .slice_done(slice_done),
    .fill_valid(start_fill_valid),
    .fill_kind(start_fill_kind),
    .fill_addr(start_fill_addr),
    .fill_data(start_fill_data),
    .read_out(read_out),
    .nan_answer(nan_answer),
    .answer_done(answer_done),
    .clear_valid(clear_valid),
    .clear_mask(clear_mask),
    .status(status),
    .products(products)
  );

  // TOP REGISTERS
  logic [SLICES:0][7:0] ring_data;       // into slice s, and out of slice 7 at index 8
  logic [SLICES:0]      ring_valid;

  spu_top_regs u_top_regs (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst_top),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_data[0]),
    .ring_out_valid(ring_valid[0]),
    .clk(clk),
    .rst(rst),
    .status(status),
    .products(products),
    .clear_valid(clear_valid),
    .clear_mask(clear_mask)
  );

  // FILL SOURCE REGISTER
  // The four sources never drive a beat in the same cycle, because each belongs to its own phase.
  logic         read_valid;
  logic [10:0]  read_addr;
  logic         source_valid;
  logic [2:0]   source_kind;
  logic [10:0]  source_addr;
  logic [255:0] source_data;
  logic         fill_valid;
  logic [2:0]   fill_kind;
  logic [10:0]  fill_addr;
  logic [255:0] fill_data;

  assign source_valid = jac_fill_valid || p_fill_valid || start_fill_valid || read_valid;
  assign source_kind = ({3{jac_fill_valid}} & jac_fill_kind)
                     | ({3{p_fill_valid}} & p_fill_kind)
                     | ({3{start_fill_valid}} & start_fill_kind)
                     | ({3{read_valid}} & KIND_READ);
  assign source_addr = ({11{jac_fill_valid}} & jac_fill_addr)
                     | ({11{p_fill_valid}} & p_fill_addr)
                     | ({11{start_fill_valid}} & start_fill_addr)
                     | ({11{read_valid}} & read_addr);
  assign source_data = ({256{jac_fill_valid}} & jac_fill_data)
                     | ({256{p_fill_valid}} & p_fill_data)
                     | ({256{start_fill_valid}} & start_fill_data);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (source_valid) begin
      fill_kind <= source_kind;
      fill_addr <= source_addr;
      fill_data <= source_data;
    end
  end

  // FILL BRANCHES
  logic         south_rst_0;
  logic         south_valid_0;
  logic [2:0]   south_kind_0;
  logic [10:0]  south_addr_0;
  logic [255:0] south_data_0;
  logic         south_rst;
  logic         south_valid;
  logic [2:0]   south_kind;
  logic [10:0]  south_addr;
  logic [255:0] south_data;
  logic         north_rst_0;
  logic         north_valid_0;
  logic [2:0]   north_kind_0;
  logic [10:0]  north_addr_0;
  logic [255:0] north_data_0;
  logic         north_rst;
  logic         north_valid;
  logic [2:0]   north_kind;
  logic [10:0]  north_addr;
  logic [255:0] north_data;

  spu_fill_station u_fill_station_south0 (
    .clk(clk),
    .rst_in(rst),
    .rst_out(south_rst_0),
    .in_valid(fill_valid),
    .in_kind(fill_kind),
    .in_addr(fill_addr),
    .in_data(fill_data),
    .out_valid(south_valid_0),
    .out_kind(south_kind_0),
    .out_addr(south_addr_0),
    .out_data(south_data_0)
  );

  spu_fill_station u_fill_station_south1 (
    .clk(clk),
    .rst_in(south_rst_0),
    .rst_out(south_rst),
    .in_valid(south_valid_0),
    .in_kind(south_kind_0),
    .in_addr(south_addr_0),
    .in_data(south_data_0),
    .out_valid(south_valid),
    .out_kind(south_kind),
    .out_addr(south_addr),
    .out_data(south_data)
  );

  spu_fill_station u_fill_station_north0 (
    .clk(clk),
    .rst_in(rst),
    .rst_out(north_rst_0),
    .in_valid(fill_valid),
    .in_kind(fill_kind),
    .in_addr(fill_addr),
    .in_data(fill_data),
    .out_valid(north_valid_0),
    .out_kind(north_kind_0),
    .out_addr(north_addr_0),
    .out_data(north_data_0)
  );

  spu_fill_station u_fill_station_north1 (
    .clk(clk),
    .rst_in(north_rst_0),
    .rst_out(north_rst),
    .in_valid(north_valid_0),
    .in_kind(north_kind_0),
    .in_addr(north_addr_0),
    .in_data(north_data_0),
    .out_valid(north_valid),
    .out_kind(north_kind),
    .out_addr(north_addr),
    .out_data(north_data)
  );

  // FILL PADS
  // Slices 0 and 1 take the south branch, and slices 4 and 5 the north one, from
  // a pad register next to their fill pins behind the first station, so that
  // every slice still sits behind two fill registers while the bus runs once
  // along each margin. Slices 2, 3, 6 and 7 take the second station.
  logic [SLICES-1:0]              pad_rst;
  logic [SLICES-1:0]              pad_valid;
  logic [SLICES-1:0][2:0]         pad_kind;
  logic [SLICES-1:0][10:0]        pad_addr;
  logic [SLICES-1:0][255:0]       pad_data;

  spu_fill_station u_fill_pad0 (
    .clk(clk),
    .rst_in(south_rst_0),
    .rst_out(pad_rst[0]),
    .in_valid(south_valid_0),
    .in_kind(south_kind_0),
    .in_addr(south_addr_0),
    .in_data(south_data_0),
    .out_valid(pad_valid[0]),
    .out_kind(pad_kind[0]),
    .out_addr(pad_addr[0]),
    .out_data(pad_data[0])
  );

  spu_fill_station u_fill_pad1 (
    .clk(clk),
    .rst_in(south_rst_0),
    .rst_out(pad_rst[1]),
    .in_valid(south_valid_0),
    .in_kind(south_kind_0),
    .in_addr(south_addr_0),
    .in_data(south_data_0),
    .out_valid(pad_valid[1]),
    .out_kind(pad_kind[1]),
    .out_addr(pad_addr[1]),
    .out_data(pad_data[1])
  );

  spu_fill_station u_fill_pad4 (
    .clk(clk),
    .rst_in(north_rst_0),
    .rst_out(pad_rst[4]),
    .in_valid(north_valid_0),
    .in_kind(north_kind_0),
    .in_addr(north_addr_0),
    .in_data(north_data_0),
    .out_valid(pad_valid[4]),
    .out_kind(pad_kind[4]),
    .out_addr(pad_addr[4]),
    .out_data(pad_data[4])
  );

  spu_fill_station u_fill_pad5 (
    .clk(clk),
    .rst_in(north_rst_0),
    .rst_out(pad_rst[5]),
    .in_valid(north_valid_0),
    .in_kind(north_kind_0),
    .in_addr(north_addr_0),
    .in_data(north_data_0),
    .out_valid(pad_valid[5]),
    .out_kind(pad_kind[5]),
    .out_addr(pad_addr[5]),
    .out_data(pad_data[5])
  );

  assign pad_rst[2] = south_rst;
  assign pad_valid[2] = south_valid;
  assign pad_kind[2] = south_kind;
  assign pad_addr[2] = south_addr;
  assign pad_data[2] = south_data;

  assign pad_rst[3] = south_rst;
  assign pad_valid[3] = south_valid;
  assign pad_kind[3] = south_kind;
  assign pad_addr[3] = south_addr;
  assign pad_data[3] = south_data;

  assign pad_rst[6] = north_rst;
  assign pad_valid[6] = north_valid;
  assign pad_kind[6] = north_kind;
  assign pad_addr[6] = north_addr;
  assign pad_data[6] = north_data;

  assign pad_rst[7] = north_rst;
  assign pad_valid[7] = north_valid;
  assign pad_kind[7] = north_kind;
  assign pad_addr[7] = north_addr;
  assign pad_data[7] = north_data;

  // SLICES
  logic [SLICES-1:0]       red_valid;
  logic [SLICES-1:0][31:0] red_data;
  logic [SLICES:0]         scan_link;    // chain 0 through every slice
  logic [TOP_SCAN_CHAINS-1:0] scan_in_gated;

  // The slices' scan inputs are held low while scan_en is low, so that in
  // functional mode no path starts at a scan port. Chains 1 to 9 are the top's
  // own, stitched by the layout flow, which gates their ports the same way.
  assign scan_in_gated = scan_in & {TOP_SCAN_CHAINS{scan_en}};
  assign scan_link[0] = scan_in_gated[0];

  spu_slice u_slice0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst(pad_rst[0]),
    .ring_rst(ring_rst_slice[0]),
    .slice_id(3'd0),
    .fill_valid(pad_valid[0]),
    .fill_kind(pad_kind[0]),
    .fill_addr(pad_addr[0]),
    .fill_data(pad_data[0]),
    .ready(slice_ready[0]),
    .done(slice_done[0]),
    .red_valid(red_valid[0]),
    .red_data(red_data[0]),
    .ring_in_data(ring_data[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .scan_en(scan_en),
    .scan_in({scan_in_gated[21:10], scan_link[0]}),
    .scan_out({scan_out[21:10], scan_link[1]})
  );

  spu_slice u_slice1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst(pad_rst[1]),
    .ring_rst(ring_rst_slice[1]),
    .slice_id(3'd1),
    .fill_valid(pad_valid[1]),
    .fill_kind(pad_kind[1]),
    .fill_addr(pad_addr[1]),
    .fill_data(pad_data[1]),
    .ready(slice_ready[1]),
    .done(slice_done[1]),
    .red_valid(red_valid[1]),
    .red_data(red_data[1]),
    .ring_in_data(ring_data[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .scan_en(scan_en),
    .scan_in({scan_in_gated[33:22], scan_link[1]}),
    .scan_out({scan_out[33:22], scan_link[2]})
  );

  spu_slice u_slice2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst(pad_rst[2]),
    .ring_rst(ring_rst_slice[2]),
    .slice_id(3'd2),
    .fill_valid(pad_valid[2]),
    .fill_kind(pad_kind[2]),
    .fill_addr(pad_addr[2]),
    .fill_data(pad_data[2]),
    .ready(slice_ready[2]),
    .done(slice_done[2]),
    .red_valid(red_valid[2]),
    .red_data(red_data[2]),
    .ring_in_data(ring_data[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .scan_en(scan_en),
    .scan_in({scan_in_gated[45:34], scan_link[2]}),
    .scan_out({scan_out[45:34], scan_link[3]})
  );

  spu_slice u_slice3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst(pad_rst[3]),
    .ring_rst(ring_rst_slice[3]),
    .slice_id(3'd3),
    .fill_valid(pad_valid[3]),
    .fill_kind(pad_kind[3]),
    .fill_addr(pad_addr[3]),
    .fill_data(pad_data[3]),
    .ready(slice_ready[3]),
    .done(slice_done[3]),
    .red_valid(red_valid[3]),
    .red_data(red_data[3]),
    .ring_in_data(ring_data[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .scan_en(scan_en),
    .scan_in({scan_in_gated[57:46], scan_link[3]}),
    .scan_out({scan_out[57:46], scan_link[4]})
  );

  spu_slice u_slice4 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst(pad_rst[4]),
    .ring_rst(ring_rst_slice[4]),
    .slice_id(3'd4),
    .fill_valid(pad_valid[4]),
    .fill_kind(pad_kind[4]),
    .fill_addr(pad_addr[4]),
    .fill_data(pad_data[4]),
    .ready(slice_ready[4]),
    .done(slice_done[4]),
    .red_valid(red_valid[4]),
    .red_data(red_data[4]),
    .ring_in_data(ring_data[4]),
    .ring_in_valid(ring_valid[4]),
    .ring_out_data(ring_data[5]),
    .ring_out_valid(ring_valid[5]),
    .scan_en(scan_en),
    .scan_in({scan_in_gated[69:58], scan_link[4]}),
    .scan_out({scan_out[69:58], scan_link[5]})
  );

  spu_slice u_slice5 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst(pad_rst[5]),
    .ring_rst(ring_rst_slice[5]),
    .slice_id(3'd5),
    .fill_valid(pad_valid[5]),
    .fill_kind(pad_kind[5]),
    .fill_addr(pad_addr[5]),
    .fill_data(pad_data[5]),
    .ready(slice_ready[5]),
    .done(slice_done[5]),
    .red_valid(red_valid[5]),
    .red_data(red_data[5]),
    .ring_in_data(ring_data[5]),
    .ring_in_valid(ring_valid[5]),
    .ring_out_data(ring_data[6]),
    .ring_out_valid(ring_valid[6]),
    .scan_en(scan_en),
    .scan_in({scan_in_gated[81:70], scan_link[5]}),
    .scan_out({scan_out[81:70], scan_link[6]})
  );

  spu_slice u_slice6 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst(pad_rst[6]),
    .ring_rst(ring_rst_slice[6]),
    .slice_id(3'd6),
    .fill_valid(pad_valid[6]),
    .fill_kind(pad_kind[6]),
    .fill_addr(pad_addr[6]),
    .fill_data(pad_data[6]),
    .ready(slice_ready[6]),
    .done(slice_done[6]),
    .red_valid(red_valid[6]),
    .red_data(red_data[6]),
    .ring_in_data(ring_data[6]),
    .ring_in_valid(ring_valid[6]),
    .ring_out_data(ring_data[7]),
    .ring_out_valid(ring_valid[7]),
    .scan_en(scan_en),
    .scan_in({scan_in_gated[93:82], scan_link[6]}),
    .scan_out({scan_out[93:82], scan_link[7]})
  );

  spu_slice u_slice7 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst(pad_rst[7]),
    .ring_rst(ring_rst_slice[7]),
    .slice_id(3'd7),
    .fill_valid(pad_valid[7]),
    .fill_kind(pad_kind[7]),
    .fill_addr(pad_addr[7]),
    .fill_data(pad_data[7]),
    .ready(slice_ready[7]),
    .done(slice_done[7]),
    .red_valid(red_valid[7]),
    .red_data(red_data[7]),
    .ring_in_data(ring_data[7]),
    .ring_in_valid(ring_valid[7]),
    .ring_out_data(ring_data[8]),
    .ring_out_valid(ring_valid[8]),
    .scan_en(scan_en),
    .scan_in({scan_in_gated[105:94], scan_link[7]}),
    .scan_out({scan_out[105:94], scan_link[8]})
  );

  assign scan_out[0] = scan_link[SLICES];
  assign scan_out[9:1] = '0;

  // REDUCTION STATIONS
  logic [SLICES-1:0]       tree_valid;
  logic [SLICES-1:0][31:0] tree_data;

  spu_red_station u_red_station0 (
    .clk(clk),
    .rst(south_rst),
    .in_valid(red_valid[0]),
    .in_data(red_data[0]),
    .out_valid(tree_valid[0]),
    .out_data(tree_data[0])
  );

  spu_red_station u_red_station1 (
    .clk(clk),
    .rst(south_rst),
    .in_valid(red_valid[1]),
    .in_data(red_data[1]),
    .out_valid(tree_valid[1]),
    .out_data(tree_data[1])
  );

  spu_red_station u_red_station2 (
    .clk(clk),
    .rst(south_rst),
    .in_valid(red_valid[2]),
    .in_data(red_data[2]),
    .out_valid(tree_valid[2]),
    .out_data(tree_data[2])
  );

  spu_red_station u_red_station3 (
    .clk(clk),
    .rst(south_rst),
    .in_valid(red_valid[3]),
    .in_data(red_data[3]),
    .out_valid(tree_valid[3]),
    .out_data(tree_data[3])
  );

  spu_red_station u_red_station4 (
    .clk(clk),
    .rst(north_rst),
    .in_valid(red_valid[4]),
    .in_data(red_data[4]),
    .out_valid(tree_valid[4]),
    .out_data(tree_data[4])
  );

  spu_red_station u_red_station5 (
    .clk(clk),
    .rst(north_rst),
    .in_valid(red_valid[5]),
    .in_data(red_data[5]),
    .out_valid(tree_valid[5]),
    .out_data(tree_data[5])
  );

  spu_red_station u_red_station6 (
    .clk(clk),
    .rst(north_rst),
    .in_valid(red_valid[6]),
    .in_data(red_data[6]),
    .out_valid(tree_valid[6]),
    .out_data(tree_data[6])
  );

  spu_red_station u_red_station7 (
    .clk(clk),
    .rst(north_rst),
    .in_valid(red_valid[7]),
    .in_data(red_data[7]),
    .out_valid(tree_valid[7]),
    .out_data(tree_data[7])
  );

  // Every slice answers a READ in the same cycle, so the valids must agree everywhere. The check
  // waits for the pin as well, because the synchronized reset is itself unknown until the pin's
  // value has passed the synchronizer.
  always_ff @(posedge clk) begin
    if (!rst && rst_n) begin
      red_valid_agree: assert ((red_valid == '0) || (red_valid == '1));
    end
  end

  // ADDER TREE
  logic        sum_valid;
  logic [31:0] sum;

  spu_reduce_tree u_reduce_tree (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(tree_valid[0]),
    .in_data(tree_data),
    .sum_valid(sum_valid),
    .sum(sum)
  );

  // S*P EGRESS
  spu_sp_egress #(
    .FILL_STATIONS(FILL_STATIONS)
  ) u_sp_egress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cameras(cameras),
    .read_out(read_out),
    .nan_answer(nan_answer),
    .answer_done(answer_done),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .sum_valid(sum_valid),
    .sum(sum),
    .sp_tdata(sp_tdata),
    .sp_tvalid(sp_tvalid),
    .sp_tlast(sp_tlast),
    .sp_tready(sp_tready)
  );

  // RING OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst_top) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_valid[SLICES];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data[SLICES];
  end

endmodule
