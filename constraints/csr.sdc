# AXI4-Lite configuration port (cfg_clk)

set csr_inputs [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$cfg_edge -max [expr {$csr_budget + $cfg_shift}] $csr_inputs
set_input_delay {*}$cfg_edge -min 0 $csr_inputs

set csr_outputs [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$cfg_edge -max [expr {$csr_budget - $cfg_shift}] $csr_outputs
set_output_delay {*}$cfg_edge -min 0 $csr_outputs
