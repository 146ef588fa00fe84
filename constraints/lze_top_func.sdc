# lze_top, functional mode (ps, fF)

# eng_clk
create_clock -name eng_clk -period 1111 [get_ports eng_clk]
set_clock_uncertainty -setup 33 [get_clocks eng_clk]
set_clock_uncertainty -hold 8 [get_clocks eng_clk]

# reg_clk, asynchronous to eng_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode: scan shift is off, and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival eng_clk]
set register_side [at_mean_arrival reg_clk]

# Data in and out
set_input_delay {*}$outside -max 444 [get_ports {din_tdata[*] din_tkeep[*] din_tlast din_tvalid dout_tready}]
set_input_delay {*}$outside -min 0 [get_ports {din_tdata[*] din_tkeep[*] din_tlast din_tvalid dout_tready}]
set_output_delay {*}$outside -max 444 [get_ports {din_tready dout_tdata[*] dout_tkeep[*] dout_tlast dout_tvalid dout_tid[*]}]
set_output_delay {*}$outside -min 0 [get_ports {din_tready dout_tdata[*] dout_tkeep[*] dout_tlast dout_tvalid dout_tid[*]}]

# Descriptors and completions
set_input_delay {*}$outside -max 500 [get_ports {desc_data[*] desc_valid cmpl_ready}]
set_input_delay {*}$outside -min 0 [get_ports {desc_data[*] desc_valid cmpl_ready}]
set_output_delay {*}$outside -max 500 [get_ports {desc_ready cmpl_data[*] cmpl_valid}]
set_output_delay {*}$outside -min 0 [get_ports {desc_ready cmpl_data[*] cmpl_valid}]

# Register port
set_input_delay {*}$register_side -max 5000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register_side -max 5000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_side -min 0 [get_ports {csr_ack csr_rdata[*]}]

# Scan data is not loaded in this mode but gets a budget, so that no port is left untimed. The slices'
# chains pass the top unregistered, over up to 550 um of buffered wire (about 400 ps), and the slices give
# their scan ports 800 ps, so the pins keep 300 ps. Chain 35 is the reg_clk chain.
set eng_scan_in {}
set eng_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend eng_scan_in "scan_in\[$chain\]"
  lappend eng_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 300 [get_ports $eng_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $eng_scan_in]
set_output_delay {*}$outside -max 300 [get_ports $eng_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $eng_scan_out]
set_input_delay {*}$register_side -max 300 [get_ports {scan_in[35]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$register_side -max 300 [get_ports {scan_out[35]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[35]}]

# Resets assert asynchronously into their synchronizers and gate the ready, acknowledge and valid outputs
# directly. Release is synchronized, so each pin only needs a bound: one eng_clk period for eng_rst_n,
# and one reg_clk period for reg_rst_n, since the csr_ack budget takes half of that.
set_max_delay -ignore_clock_latency 1111 -from [get_ports eng_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n]
# No hold relation exists to an asynchronous pin
set_false_path -hold -from [get_ports {eng_rst_n reg_rst_n}]

# Register port crossing. The request and acknowledge pass two-flop synchronizers, and address, write data
# and read data are held stable for the whole handshake, so every path between the clocks only has to
# settle within one eng_clk period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks eng_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks eng_clk] -to [get_clocks reg_clk]
# Hold between the unrelated clocks is covered by the synchronizers and the held data
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks eng_clk]
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks reg_clk]

# The read data leaves an eng_clk register that loads before the acknowledge is sent and holds until the
# next access, so the host samples it behind csr_ack. Its bound adds the port budget to the crossing's.
set_max_delay -ignore_clock_latency 6111 -from [get_clocks eng_clk] -to [get_ports {csr_rdata[*]}]
