// One slice of the Schur complement product, hardened and instantiated eight times.
module spu_slice
  import spu_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst,
  input  logic         ring_rst,
  input  logic [2:0]   slice_id,
  input  logic         fill_valid,
  input  logic [2:0]   fill_kind,
  input  logic [10:0]  fill_addr,
  input  logic [255:0] fill_data,
  output logic         ready,
  output logic         done,
  output logic         red_valid,
  output logic [31:0]  red_data,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // RESET PORT REGISTERS
  logic core_rst;
  logic ring_reset;

  always_ff @(posedge clk) begin
    core_rst <= rst;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_rst;
  end

  // SLICE NUMBER
  // slice_id is tied in the top, but it is registered in each domain like every other input,
  // so the fill decode and the ring node start from a flop.
  logic [2:0] core_slice_id;
  logic [2:0] ring_slice_id;

  always_ff @(posedge clk) begin
    core_slice_id <= slice_id;
  end

  always_ff @(posedge ring_clk) begin
    ring_slice_id <= slice_id;
  end

  // FILL CAPTURE
  logic [4:0]   fill_jac_write;
  logic [7:0]   fill_jac_address;
  logic [127:0] fill_jac0_wdata;
  logic [127:0] fill_jac1_wdata;
  logic [127:0] fill_jac2_wdata;
  logic [127:0] fill_jac3_wdata;
  logic [63:0]  fill_jac4_wdata;
  logic         fill_index_write;
  logic [31:0]  fill_index_wdata;
  logic         fill_h_write;
  logic         fill_p_write;
  logic [5:0]   fill_small_address;
  logic [191:0] fill_small_wdata;
  logic         start;
  logic [8:0]   start_observations;
  logic [6:0]   start_points;
  logic         read_valid;
  logic [5:0]   read_camera;
  logic [2:0]   read_float;
  logic         active;
  logic         finished;

  spu_slice_fill u_fill (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .slice_id(core_slice_id),
    .fill_valid(fill_valid),
    .fill_kind(fill_kind),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .active(active),
    .ready(ready),
    .jac_write(fill_jac_write),
    .jac_address(fill_jac_address),
    .jac0_wdata(fill_jac0_wdata),
    .jac1_wdata(fill_jac1_wdata),
    .jac2_wdata(fill_jac2_wdata),
    .jac3_wdata(fill_jac3_wdata),
    .jac4_wdata(fill_jac4_wdata),
    .index_write(fill_index_write),
    .index_wdata(fill_index_wdata),
    .h_write(fill_h_write),
    .p_write(fill_p_write),
    .small_address(fill_small_address),
    .small_wdata(fill_small_wdata),
    .start(start),
    .start_observations(start_observations),
    .start_points(start_points),
    .read_valid(read_valid),
    .read_camera(read_camera),
    .read_float(read_float)
  );

  // SEQUENCER
  logic                        index_read;
  logic [7:0]                  index_address;
  logic [31:0]                 index_rdata;
  logic                        jc_read;
  logic [7:0]                  jc_address;
  logic                        jp_read;
  logic [7:0]                  jp_address;
  logic                        q_enable;
  logic                        q_write;
  logic [7:0]                  q_address;
  logic                        p_read;
  logic [5:0]                  p_address;
  logic                        h_read;
  logic [5:0]                  h_address;
  logic [spu_slice_pkg::TURN_ENTRIES-1:0] qe_load;
  logic [spu_slice_pkg::OBSERVATION_ENTRIES-1:0] we_load;
  logic [spu_slice_pkg::POINT_SLOTS-1:0] h_load;
  logic [spu_slice_pkg::TURN_ENTRIES-1:0] re_load;
  logic [spu_slice_pkg::OBSERVATION_ENTRIES-1:0] te_load;
  logic [spu_slice_pkg::ENTRY_BITS-1:0] q_write_entry;
  logic [MULTIPLIERS-1:0]      issue_valid;
  logic [MULTIPLIERS-1:0][2:0] issue_kind;
  logic [MULTIPLIERS-1:0][2:0] issue_chain;
  logic [MULTIPLIERS-1:0][2:0] issue_round;
  logic [MULTIPLIERS-1:0][spu_slice_pkg::ENTRY_BITS-1:0] issue_source;
  logic [MULTIPLIERS-1:0][spu_slice_pkg::ENTRY_BITS-1:0] issue_destination;
  logic [MULTIPLIERS-1:0][spu_slice_pkg::SLOT_BITS-1:0] issue_slot;
  logic [MULTIPLIERS-1:0]      issue_zero_init;
  logic [MULTIPLIERS-1:0]      issue_first;
  logic [MULTIPLIERS-1:0]      issue_last;
  logic                        update_valid;
  logic [1:0]                  update_bank;
  logic [5:0]                  update_camera;
  logic [1:0]                  update_entry;

  spu_slice_seq u_seq (
    .clk(clk),
    .rst(core_rst),
    .start(start),
    .start_observations(start_observations),
    .active(active),
    .finished(finished),
    .index_read(index_read),
    .index_address(index_address),
    .index_rdata(index_rdata),
    .jc_read(jc_read),
    .jc_address(jc_address),
    .jp_read(jp_read),
    .jp_address(jp_address),
    .q_enable(q_enable),
    .q_write(q_write),
    .q_address(q_address),
    .p_read(p_read),
    .p_address(p_address),
    .h_read(h_read),
    .h_address(h_address),
    .qe_load(qe_load),
    .we_load(we_load),
    .h_load(h_load),
    .re_load(re_load),
    .te_load(te_load),
    .q_write_entry(q_write_entry),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_chain(issue_chain),
    .issue_round(issue_round),
    .issue_source(issue_source),
    .issue_destination(issue_destination),
    .issue_slot(issue_slot),
    .issue_zero_init(issue_zero_init),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .update_valid(update_valid),
    .update_bank(update_bank),
    .update_camera(update_camera),
    .update_entry(update_entry)
  );

  // MEMORIES
  logic [127:0] jac0_rdata;
  logic [127:0] jac1_rdata;
  logic [127:0] jac2_rdata;
  logic [127:0] jac3_rdata;
  logic [63:0]  jac4_rdata;
  logic [63:0]  q_rdata;
  logic [63:0]  q_wdata;
  logic [255:0] h_rdata;
  logic [255:0] p_rdata;

  // Jc rows sit in jacobian0 to 2 and Jp in jacobian3 and 4, so the two passes can read them
  // apart. The fill bus writes only between products, so it never meets a sequencer read.
  spu_sram_256x128 u_jacobian0 (
    .clk(clk),
    .enable(fill_jac_write[0] || jc_read),
    .write(fill_jac_write[0]),
    .address(fill_jac_write[0] ? fill_jac_address : jc_address),
    .wdata(fill_jac0_wdata),
    .rdata(jac0_rdata)
  );

  spu_sram_256x128 u_jacobian1 (
    .clk(clk),
    .enable(fill_jac_write[1] || jc_read),
    .write(fill_jac_write[1]),
    .address(fill_jac_write[1] ? fill_jac_address : jc_address),
    .wdata(fill_jac1_wdata),
    .rdata(jac1_rdata)
  );

  spu_sram_256x128 u_jacobian2 (
    .clk(clk),
    .enable(fill_jac_write[2] || jc_read),
    .write(fill_jac_write[2]),
    .address(fill_jac_write[2] ? fill_jac_address : jc_address),
    .wdata(fill_jac2_wdata),
    .rdata(jac2_rdata)
  );

  spu_sram_256x128 u_jacobian3 (
    .clk(clk),
    .enable(fill_jac_write[3] || jp_read),
    .write(fill_jac_write[3]),
    .address(fill_jac_write[3] ? fill_jac_address : jp_address),
    .wdata(fill_jac3_wdata),
    .rdata(jac3_rdata)
  );

  spu_sram_256x64 u_jacobian4 (
    .clk(clk),
    .enable(fill_jac_write[4] || jp_read),
    .write(fill_jac_write[4]),
    .address(fill_jac_write[4] ? fill_jac_address : jp_address),
    .wdata(fill_jac4_wdata),
    .rdata(jac4_rdata)
  );

  spu_sram_256x32 u_index (
    .clk(clk),
    .enable(fill_index_write || index_read),
    .write(fill_index_write),
    .address(fill_index_write ? fill_jac_address : index_address),
    .wdata(fill_index_wdata),
    .rdata(index_rdata)
  );

  spu_sram_256x64 u_q (
    .clk(clk),
    .enable(q_enable),
    .write(q_write),
    .address(q_address),
    .wdata(q_wdata),
    .rdata(q_rdata)
  );

  spu_sram_64x256 u_point_inverse (
    .clk(clk),
    .enable(fill_h_write || h_read),
    .write(fill_h_write),
    .address(fill_h_write ? fill_small_address : h_address),
    .wdata({64'd0, fill_small_wdata}),
    .rdata(h_rdata)
  );

  spu_sram_64x256 u_p_replica (
    .clk(clk),
    .enable(fill_p_write || p_read),
    .write(fill_p_write),
    .address(fill_p_write ? fill_small_address : p_address),
    .wdata({64'd0, fill_small_wdata}),
    .rdata(p_rdata)
  );

  // DATAPATH
  logic [63:0] update_terms;

  spu_slice_dp u_dp (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_chain(issue_chain),
    .issue_round(issue_round),
    .issue_source(issue_source),
    .issue_destination(issue_destination),
    .issue_slot(issue_slot),
    .issue_zero_init(issue_zero_init),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .qe_load(qe_load),
    .we_load(we_load),
    .h_load(h_load),
    .re_load(re_load),
    .te_load(te_load),
    .jac0_rdata(jac0_rdata),
    .jac1_rdata(jac1_rdata),
    .jac2_rdata(jac2_rdata),
    .jac3_rdata(jac3_rdata),
    .jac4_rdata(jac4_rdata),
    .p_rdata(p_rdata[191:0]),
    .h_rdata(h_rdata[191:0]),
    .q_rdata(q_rdata),
    .q_write_entry(q_write_entry),
    .q_wdata(q_wdata),
    .update_entry(update_entry),
    .update_bank(update_bank),
    .update_terms(update_terms)
  );

  // ACCUMULATORS
  logic accumulators_idle;

  spu_slice_acc u_acc (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_bank(update_bank),
    .update_camera(update_camera),
    .update_terms(update_terms),
    .idle(accumulators_idle),
    .read_valid(read_valid),
    .read_camera(read_camera),
    .read_float(read_float),
    .red_valid(red_valid),
    .red_data(red_data),
    .ready(ready)
  );

  // PRODUCT STATUS
  logic        draining;
  logic [8:0]  product_observations;
  logic [6:0]  product_points;
  logic [15:0] cycle_count;
  logic [8:0]  last_observations;
  logic [6:0]  last_points;
  logic [15:0] last_cycles;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      done <= 1'b1;
      draining <= 1'b0;
      cycle_count <= 16'd0;
      last_observations <= 9'd0;
      last_points <= 7'd0;
      last_cycles <= 16'd0;
    end else begin
      if (start) begin
        done <= 1'b0;
        cycle_count <= 16'd1;
        product_observations <= start_observations;
        product_points <= start_points;
      end else if (!done && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (finished) begin
        draining <= 1'b1;
      end
      // The last update write lands in the cycle that the accumulators report idle.
      if (draining && accumulators_idle) begin
        draining <= 1'b0;
        done <= 1'b1;
        last_observations <= product_observations;
        last_points <= product_points;
        last_cycles <= cycle_count;
      end
    end
  end

  // RING
  spu_slice_regs u_regs (
    .clk(clk),
    .rst(core_rst),
    .ring_clk(ring_clk),
    .ring_rst(ring_reset),
    .slice_id(ring_slice_id),
    .observations(last_observations),
    .points(last_points),
    .cycles(last_cycles),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

`ifndef SYNTHESIS
  // Random starts in gate-level runs leave the check state undefined until the first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // SINGLE-PORT CHECKS
  always @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      assert (!(fill_jac_write[0] && jc_read));
      assert (!(fill_jac_write[1] && jc_read));
      assert (!(fill_jac_write[2] && jc_read));
      assert (!(fill_jac_write[3] && jp_read));
      assert (!(fill_jac_write[4] && jp_read));
      assert (!(fill_index_write && index_read));
      assert (!(fill_h_write && h_read));
      assert (!(fill_p_write && p_read));
    end
  end
`endif

endmodule
