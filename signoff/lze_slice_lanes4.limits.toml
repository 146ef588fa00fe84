# Naxos-LZE slice partition, four-lane derivative: the specification's limits at four hash lanes, in the released outline
kind = "block"
kit = "asap7"
cells = 52000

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_decode_latency_cycles"
max = 9

[[goal]]
figure = "bench_hash_lanes"
min = 4
max = 4

[[goal]]
figure = "compress_bytes_per_lane_cycle"
value = "bench_compress_bytes_per_cycle / bench_hash_lanes"
min = 0.95

[[goal]]
figure = "bench_decompress_bytes_per_cycle"
min = 7.6

[[goal]]
figure = "bench_decompress_peak_bytes_per_cycle"
min = 8.0

# The released outline, so that the derivative takes the released slice's place
[[goal]]
figure = "die_area_um2"
max = 20701
