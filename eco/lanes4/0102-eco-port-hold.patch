--- a/flow/lze_top/eco.tcl
+++ b/flow/lze_top/eco.tcl
@@ -285,3 +285,18 @@
 # route took about 13 ps more from dout_tready's path to its clock gate,
 # which with two hold buffers on it then missed setup at sign-off by 1.4 ps.
 repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 40
+
+# The same session also reads hold on the eng_clk input ports about 10 ps
+# looser at FF than sign-off's one-corner session, which left 68 din_
+# paths of the four-lane top 2.6 ps short. Those ports are repaired again
+# with their minimum input delay raised by that difference, then set back.
+set port_hold_allowance_ps 12
+set eng_inputs {din_tdata[*] din_tkeep[*] din_tlast din_tvalid dout_tready desc_data[*] desc_valid cmpl_ready}
+for {set chain 0} {$chain < 35} {incr chain} {
+  lappend eng_inputs "scan_in\[$chain\]"
+}
+set eng_input_ports [get_ports $eng_inputs]
+set outside [at_mean_arrival eng_clk]
+set_input_delay {*}$outside -min $port_hold_allowance_ps $eng_input_ports
+repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 40
+set_input_delay {*}$outside -min 0 $eng_input_ports
