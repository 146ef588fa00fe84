# ECO 1 of the four-lane top (output limit): the derivative's sources with the patches of eco/eco1, built in
# build/eco1/tree, and its layout a stage on the released four-lane top's final database
# The supply's feed points: the bumps over the top, written by flow/scripts/bump_sources.tcl from the final layout
include = ["signoff/lze_top_lanes4_eco1.limits.toml", "signoff/lze_top.power.toml", "signoff/lze_top_lanes4_eco1.frozen.toml"]
design = "designs/lze_top_lanes4_eco1.json"
# The eight slices make the top large: every tool gets more time
patience = 4

[files]
synth = "build/eco1/tree/build/synth/lze_top/lze_top.v"
def = "build/eco1/flow/lze_top/eco1_final.def"
gds = "build/eco1/flow/lze_top/eco1_final.gds"

# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["build/eco1/tree/constraints/lze_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/tree/constraints/lze_top_shift.sdc"]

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
report = "build/signoff/lze_slice_lanes4/report.json"
lef = "build/lanes4/tree/build/flow/lze_slice/views/lze_slice.lef"
gds = "build/lanes4/tree/build/flow/lze_slice/6_final.gds"
lib = { slow = "build/lanes4/tree/build/flow/lze_slice/views/lze_slice_SS.lib", typical = "build/lanes4/tree/build/flow/lze_slice/views/lze_slice_TT.lib", fast = "build/lanes4/tree/build/flow/lze_slice/views/lze_slice_FF.lib" }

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

# The read data leaves the block on csr_rdata: no register of ours takes it in reg_clk, and the host samples it
# behind csr_ack, which the reg_clk synchroniser raises after the data has settled
[[crossing]]
scheme = "other"
from = ["u_csr_cdc.hold_rdata"]
to = ["csr_rdata*"]
reason = "read data loads before csr_ack rises and holds until the next access; the host samples it behind csr_ack (top bench test=registers and test=csr_resets)"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.hold_write", "u_csr_cdc.hold_addr", "u_csr_cdc.hold_wdata"]
reason = "access fields are held stable from the handshake's start until its acknowledge"

[[crossing]]
scheme = "reset"
from = ["eng_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through their synchronizers"

# Reserved fields (Naxos-LZE interface, sections Descriptor, Completion, Registers and ECO 1): descriptor bits
# other than the operation, the tag and the limit, and CTRL bits other than the dispatch, limit and slice enables,
# are ignored; the completion record's reserved bits are driven low
[[allow]]
what = "unread_input"
names = [
  "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]",
  "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]",
  "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]",
  "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]",
  "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]",
  "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]",
  "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]",
  "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]",
  "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]",
  "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]",
  "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]",
  "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]",
  "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
  "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]",
  "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]",
  "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]",
  "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
  "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]",
  "desc_data[126]", "desc_data[127]",
]
reason = "reserved descriptor bits, which the dispatch ignores"

[[allow]]
what = "unread_input"
names = [
  "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[16]",
  "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]",
  "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]",
  "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
]
reason = "write data bits of no register field; CTRL holds only the dispatch enable (bit 0), the limit enable (bit 1) and the slice enables (15:8)"

[[allow]]
what = "constant_output"
names = [
  "cmpl_data[15]", "cmpl_data[29]", "cmpl_data[30]", "cmpl_data[31]", "cmpl_data[32]", "cmpl_data[33]",
  "cmpl_data[34]", "cmpl_data[35]", "cmpl_data[36]", "cmpl_data[37]", "cmpl_data[38]", "cmpl_data[39]",
  "cmpl_data[40]", "cmpl_data[41]", "cmpl_data[42]", "cmpl_data[43]", "cmpl_data[44]", "cmpl_data[45]",
  "cmpl_data[46]", "cmpl_data[47]", "cmpl_data[48]", "cmpl_data[49]", "cmpl_data[50]", "cmpl_data[51]",
  "cmpl_data[52]", "cmpl_data[53]", "cmpl_data[54]", "cmpl_data[55]", "cmpl_data[56]", "cmpl_data[57]",
  "cmpl_data[58]", "cmpl_data[59]", "cmpl_data[60]", "cmpl_data[61]", "cmpl_data[62]", "cmpl_data[63]",
]
reason = "reserved bits of the completion record, driven low"

# Synthesis recodes the dispatch's credit counters and rotating pointer, so that the pairing of registers with
# the RTL loses them and the registers they feed; the equivalence check proves the netlist equal to the RTL
[[retimed]]
registers = ["u_desc_dispatch.*"]
reason = "synthesis recodes the credit counters and the rotating pointer of the descriptor dispatch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan"

[power]
workload = "test=workload,cases=lanes4"

# ECO 1's workload with one page in every eight cut at limit 1 or 16 (top bench run test=limit_workload) keeps the
# specification's rates for the block (design review E1)
[[goal]]
figure = "bench_limit_compress_bytes_per_cycle"
min = 28.8

[[goal]]
figure = "bench_limit_decompress_bytes_per_cycle"
min = 60.8
