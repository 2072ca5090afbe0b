# Resets and scan

set_input_delay {*}$clk_edge -max [expr {$control_budget + $clk_shift}] [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]

set_input_delay {*}$cfg_edge -max [expr {$cfg_reset_budget + $cfg_shift}] [get_ports cfg_rst_n]
set_input_delay {*}$cfg_edge -min 0 [get_ports cfg_rst_n]

set_input_delay {*}$clk_edge -max [expr {$control_budget + $clk_shift}] [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]

# The flow leaves scan_en free so that its hold repair sees the shift paths.
# scan_en is static in func and its setup is judged at 10 ns in shift, so the
# flow drops only its setup checks here. Sign-off never takes this branch, and
# holds scan_en at 0 in func, where its budget then goes unused.
if {$mode eq "func" && [info exists ::flow_scan_en_free] && $::flow_scan_en_free} {
    set_false_path -setup -from [get_ports scan_en]
}

# Chain 15 holds the cfg_clk registers, chains 0 to 14 the clk registers
for {set chain 0} {$chain < 16} {incr chain} {
    set edge [expr {$chain == 15 ? $cfg_edge : $clk_edge}]
    set shift [expr {$chain == 15 ? $cfg_shift : $clk_shift}]
    set_input_delay {*}$edge -max [expr {$control_budget + $shift}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max [expr {$control_budget - $shift}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}
