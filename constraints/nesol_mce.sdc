# Nesol-MCE constraints (ps, fF) for the modes func and shift

# Mode
# Sign-off sets MODE. Other sessions take SIGNOFF_MODE, or else func.
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "nesol_mce.sdc: unknown mode '$mode'"
}
set sdc_dir [file dirname [info script]]

# Port budgets and loads by mode
# The shift limits ask for 5 fF on every output, ingress included.
if {$mode eq "func"} {
    set ingress_load 2
    set ingress_budget 400
    set egress_budget 450
    set csr_budget 1000
    set cfg_reset_budget 1000
    set control_budget 500
} else {
    set ingress_load 5
    set ingress_budget 4000
    set egress_budget 4000
    set csr_budget 4000
    set cfg_reset_budget 4000
    set control_budget 4000
}

source $sdc_dir/clocks.sdc

# Test mode
# In shift scan_en stays free, so its paths to the scan flops and the clock
# gates are timed at the shift clock together with the chains.
if {$mode eq "func" && (![info exists ::flow_scan_en_free] || !$::flow_scan_en_free)} {
    # Functional operation ties scan_en low. The flow sets flow_scan_en_free
    # and leaves it free, so that its repair also fixes hold on shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

source $sdc_dir/electrical.sdc
source $sdc_dir/derates.sdc

# Reference for the port budgets
# Before the clock tree this is the ideal clock edge. Afterwards the budgets
# count from the register nearest the mean clock arrival.
source /opt/signoff/sdc.tcl

# Sign-off loads one corner at a time and picks that register for it.
# OpenSTA keeps one reference pin for both sides of a port's delay, so a
# session with both corners loaded takes the register nearest both means
# (the smallest of its larger offset at the two corners), and shifts the
# -max budgets by its distance from the slow corner's own register at the
# slow corner. The register nearest the fast mean alone was 7.6 ps early at
# the slow corner on run 16, which read as a hold miss on scan_in there.
proc port_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] < 2} {
        return [list [at_mean_arrival $clock] 0.0]
    }
    set by_mean [lsort -real -stride 2 -index 1 $means]
    set fast [lindex $by_mean 0]
    set slow [lindex $by_mean end-1]
    set ranked_slow {}
    set ranked_both {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $fast] || ![dict exists $rising $name $slow]} continue
        set off_fast [expr {abs([dict get $rising $name $fast] - [dict get $means $fast])}]
        set off_slow [expr {abs([dict get $rising $name $slow] - [dict get $means $slow])}]
        set pin_name [sta::get_full_name $pin]
        lappend ranked_slow [list $off_slow $pin_name $pin]
        lappend ranked_both [list [expr {max($off_fast, $off_slow)}] $pin_name $pin]
    }
    if {![llength $ranked_both]} {
        error "port_reference: $name reaches no register upright at both corners"
    }
    set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked_both]] 0 2]
    set slow_register [lindex [lsort -real -index 0 [lsort -index 1 $ranked_slow]] 0 2]
    set latency {}
    foreach pin [list $reference $slow_register] {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend latency [dict get $rising $name $slow]
    }
    set shift [sta::time_sta_ui [expr {[lindex $latency 1] - [lindex $latency 0]}]]
    list [list -clock $name -reference_pin $reference] $shift
}

lassign [port_reference clk] clk_edge clk_shift
lassign [port_reference cfg_clk] cfg_edge cfg_shift

source $sdc_dir/ingress.sdc
source $sdc_dir/egress.sdc
source $sdc_dir/csr.sdc
source $sdc_dir/control.sdc
