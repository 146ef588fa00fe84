# Four-lane derivative of the slice: the released sources with the patches of eco/lanes4, built in build/lanes4/tree
include = "signoff/lze_slice_lanes4.limits.toml"
design = "designs/lze_slice_lanes4.json"

[files]
synth = "build/lanes4/tree/build/synth/lze_slice/lze_slice.v"
def = "build/lanes4/tree/build/flow/lze_slice/6_final.def"
gds = "build/lanes4/tree/build/flow/lze_slice/6_final.gds"

# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["build/lanes4/tree/constraints/lze_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lanes4/tree/constraints/lze_slice_shift.sdc"]

# Scan ports run straight from the top's scan pins (specification, Slice port budgets): the tester's share of the shift
# period and the wire to the farthest slice in shift mode, and a relaxed budget in functional mode, where
# scan_en holds them out of every path that counts
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Port budgets from the channel stages at the top (specification, Slice port budgets), in both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.12]

# The top's channel flop drives each input, and a channel flop and its wire load each output
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 27

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan"

[power]
workload = "test=workload,cases=lanes4"
