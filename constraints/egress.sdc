# Egress port (clk)

set_input_delay {*}$clk_edge -max [expr {$egress_budget + $clk_shift}] [get_ports out_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports out_tready]

set egress_outputs [get_ports -filter "direction == output" out_*]
set_output_delay {*}$clk_edge -max [expr {$egress_budget - $clk_shift}] $egress_outputs
set_output_delay {*}$clk_edge -min 0 $egress_outputs
