# Naxos-LZE top level, four-lane derivative with ECO 1 (output limit): the specification's limits of the released four-lane top
kind = "block"
kit = "asap7"
# Twice the top's corrected estimate of 48,000 cells (47,486 at the four-lane release), as a ceiling on synthesis
cells = 96000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "eng_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "din_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "dout_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cmpl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_decompress_bytes_per_cycle"
min = 60.8

[[goal]]
figure = "bench_decompress_peak_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_hash_lanes"
min = 4
max = 4

[[goal]]
figure = "compress_bytes_per_lane_cycle"
value = "bench_compress_bytes_per_cycle / (8 * bench_hash_lanes)"
min = 0.9

# The released outline, so that the derivative takes the released block's place
[[goal]]
figure = "die_area_um2"
max = 276602
