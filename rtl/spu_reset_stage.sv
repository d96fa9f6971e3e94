// One register stage of a reset tree.
//
// Each stage is an instance of its own, so that synthesis, which keeps every module as a
// level of hierarchy, does not merge equal stages into one register: a merged stage would
// drive the reset pins of slices on both rows of the array from one place.
module spu_reset_stage (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  always_ff @(posedge clk) begin
    rst_out <= rst_in;
  end

endmodule
