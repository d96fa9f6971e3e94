include = "signoff/spu_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/spu_top/results/asap7/spu_top/base/1_2_yosys.v"
# The routed top after its ECO for slew, capacitance, setup and hold.
odb = "build/flow/spu_top/results/asap7/spu_top/eco5/6_final.odb"
gds = "build/flow/spu_top/results/asap7/spu_top/eco5/6_final.gds"

# SCAN
# The top's own scan flops are swapped in and stitched by location after the floorplan.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/spu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# The slice is a hardened block. Its views come from the slice's own flow, each
# Liberty file written in a session with one corner. The flow copies the routed
# slice's views over the early abstract before the top is laid out.
[[macro]]
name = "spu_slice"
lef = "build/flow/spu_slice_abstract/spu_slice.lef"
gds = "build/flow/spu_slice/results/asap7/spu_slice/eco/6_final.gds"
lib = { slow = "build/flow/spu_slice_abstract/spu_slice_WC.lib", typical = "build/flow/spu_slice_abstract/spu_slice_TC.lib", fast = "build/flow/spu_slice_abstract/spu_slice_BC.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is asserted asynchronously at the pin and leaves the synchronizer two clk edges after it rises"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously at the pin and leaves the synchronizer two ring_clk edges after it rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_clear_handshake.dst_acknowledge", "u_top_regs.u_clear_handshake.src_request",
        "u_top_regs.u_status_handshake.dst_acknowledge", "u_top_regs.u_status_handshake.src_request"]
reason = "request and acknowledge of the clear and status handshakes, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_status_handshake.src_word"]
to = ["u_top_regs.u_status_handshake.dst_data"]
reason = "the status word is held while the request is in flight and is taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_clear_handshake.src_word"]
to = ["u_top_regs.u_clear_handshake.dst_data"]
reason = "the clear word is held while the request is in flight and is taken when the synchronized request arrives"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Shift mode keeps each functional budget's share of its clock's period.
[[timing.port]]
name = ["jac_t*"]
modes = ["shift"]
input_ns = [0.0, 5.503]
output_ns = [0.0, 5.503]

[[timing.port]]
name = ["p_t*", "sp_t*"]
modes = ["shift"]
input_ns = [0.0, 4.003]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Chains 0 and 1 are in the ring domain.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
