# Ingress ports 0 to 7 (clk)

set ingress_inputs [get_ports -filter "direction == input" in*]
set_input_delay {*}$clk_edge -max [expr {$ingress_budget + $clk_shift}] $ingress_inputs
set_input_delay {*}$clk_edge -min 0 $ingress_inputs

set_output_delay {*}$clk_edge -max [expr {$ingress_budget - $clk_shift}] [get_ports in*_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports in*_tready]
