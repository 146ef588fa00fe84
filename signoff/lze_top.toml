# The supply's feed points: the bumps over the top, written by flow/scripts/bump_sources.tcl from the final layout
include = ["signoff/lze_top.limits.toml", "signoff/lze_top.power.toml"]
design = "designs/lze_top.json"
# The eight slices make the top large: every tool gets more time
patience = 4

[files]
synth = "build/synth/lze_top/lze_top.v"
def = "build/flow/lze_top/6_final.def"
gds = "build/flow/lze_top/6_final.gds"

# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/lze_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lze_top_shift.sdc"]

# Scan ports: budgets of the tester's side (specification, Port budgets)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The host's drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "lze_slice"
lef = "build/flow/lze_slice/views/lze_slice.lef"
gds = "build/flow/lze_slice/6_final.gds"
lib = { slow = "build/flow/lze_slice/views/lze_slice_SS.lib", typical = "build/flow/lze_slice/views/lze_slice_TT.lib", fast = "build/flow/lze_slice/views/lze_slice_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cdc.cross_req", "u_csr_cdc.cross_ack"]
reason = "request and acknowledge of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.hold_write", "u_csr_cdc.hold_addr", "u_csr_cdc.hold_wdata", "u_csr_cdc.hold_rdata"]
reason = "access fields and read data are held stable from the handshake's start until its acknowledge"

[[crossing]]
scheme = "reset"
from = ["eng_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through their synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan"

[power]
workload = "test=workload"
