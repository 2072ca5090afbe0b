# Read-back of the hand-off netlist, parasitics and constraints in OpenSTA

# One session for each mode (READBACK_MODE) and corner (READBACK_CORNER),
# as a chip's flat timing reads them: the flow's libraries, the netlist, the
# corner's SPEF and the mode's SDC, from the hand-off folder only.
set design $::env(DESIGN)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set report_dir [file normalize $::env(REPORT_DIR)]
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
file mkdir $report_dir
file delete $report_dir/readback_flat_${mode}_$corner.tcl $report_dir/readback_timing_${mode}_$corner.rpt

set failures {}
set lines {}
proc note {text} {
  lappend ::lines $text
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

# Libraries
# These are the kit's, with the run-time copies of the sequential ones in
# which an always-enabled clock gate passes the clock. The SRAM has a
# typical view only, which every corner reads.
set corner_libs {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS}
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(SRAM_LIB)] {
  read_liberty $lib
}

# Netlist
# A master missing from the libraries stops the link instead of becoming a
# black box.
read_verilog $handoff_dir/$design.v
sta::redirect_string_begin
set status [catch {link_design -no_black_boxes $design} message]
set link_messages [sta::redirect_string_end]
set missing [regexp -all -line -inline {^Warning.* not found.*$} $link_messages]
if {$status || [llength $missing] > 0} {
  fail "link_design: [expr {$status ? $message : [lindex $missing 0]}] ([llength $missing] masters missing)"
  set stream [open $report_dir/readback_timing_${mode}_$corner.rpt w]
  puts $stream [join $lines \n]
  close $stream
  exit 1
}
note "netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# Parasitics
# An input port that nothing reads has no wire to annotate.
read_spef $handoff_dir/$design.$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unread {}
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
    lappend unread $name
  } else {
    lappend unannotated "$name ($section)"
  }
}
note "parasitics: [llength $unannotated] drivers without full annotation; unread inputs: [join $unread {, }]"
foreach driver [lrange $unannotated 0 9] {
  fail "not annotated: $driver"
}

# Constraints
# The SDC is read from the hand-off folder itself, so that a path relative
# to the repository would fail. Every warning while it is read counts.
set sdc_file $handoff_dir/$design.$mode.sdc
set stream [open $sdc_file]
set sdc_text [read $stream]
close $stream
cd $handoff_dir
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set sdc_messages [sta::redirect_string_end]
if {$status} {
  fail "read_sdc stopped: $message"
}
set warnings [regexp -all -line -inline {^Warning.*$} $sdc_messages]
note "constraints: $sdc_file, [llength [all_clocks]] clocks, [llength $warnings] warnings"
foreach warning [lrange $warnings 0 9] {
  fail "read_sdc: $warning"
}

# Constraint coverage
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
set findings [regexp -all -line -inline {^\S.*$} $setup_messages]
note "check_setup: [llength $findings] findings"
foreach finding [lrange $findings 0 9] {
  fail "check_setup: $finding"
}

# Slack
proc worst {side {from {}} {to {}}} {
  set arguments [list -path_delay $side -group_path_count 1]
  if {$from ne ""} {
    lappend arguments -from $from
  }
  if {$to ne ""} {
    lappend arguments -to $to
  }
  set slack ""
  foreach path [find_timing_paths {*}$arguments] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}
proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set setup [worst max]
set hold [worst min]
note "worst slack: setup [figure $setup] ps, hold [figure $hold] ps"
foreach {side value} [list setup $setup hold $hold] {
  if {$value eq ""} {
    fail "no $side path is timed"
  } elseif {$value < 0} {
    fail "$side slack [figure $value] ps"
  }
}

# Ports by interface, seen from outside
set groups [dict create \
  ingress_in  [get_ports -filter "direction == input" in*] \
  ingress_out [get_ports in*_tready] \
  egress_in   [get_ports out_tready] \
  egress_out  [get_ports -filter "direction == output" out_*] \
  csr_in      [get_ports -filter "direction == input" csr_*] \
  csr_out     [get_ports -filter "direction == output" csr_*] \
  control_in  [get_ports {rst_n cfg_rst_n scan_en scan_in*}] \
  control_out [get_ports scan_out*]]
proc port_slacks {} {
  set slacks {}
  dict for {group ports} $::groups {
    foreach side {max min} {
      if {[string match *_in $group]} {
        dict set slacks $group $side [worst $side $ports]
      } else {
        dict set slacks $group $side [worst $side {} $ports]
      }
    }
  }
  return $slacks
}

# Budget references
# Each -reference_pin of the SDC with its clock arrival. A session that
# times the block by its model has no such pin and takes the arrival
# instead.
set reference_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $sdc_text]]
set reference_pins [lmap text $reference_pins {lindex [regexp -inline {\{([^\}]+)\}} $text] 1}]
proc reference_arrivals {} {
  set arrivals {}
  foreach name $::reference_pins {
    set pin [get_pins $name]
    dict set arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

set derated [port_slacks]
set derated_references [reference_arrivals]

# The models carry no derate, so the port slacks and references are also
# taken without one for the comparison with a model.
unset_timing_derate
set underated [port_slacks]
set references [reference_arrivals]

note [format "%-12s %10s %10s %10s %10s" ports setup hold "setup 1.0" "hold 1.0"]
dict for {group ports} $groups {
  note [format "%-12s %10s %10s %10s %10s" $group \
    [figure [dict get $derated $group max]] [figure [dict get $derated $group min]] \
    [figure [dict get $underated $group max]] [figure [dict get $underated $group min]]]
}
foreach name $reference_pins {
  lassign [dict get $derated_references $name] late early
  lassign [dict get $references $name] late_1 early_1
  note "reference $name: clock arrival [figure $late] ps late, [figure $early] ps early; [figure $late_1] and [figure $early_1] ps without derates"
}

set groups_by_name [dict map {group ports} $groups {lmap port $ports {get_full_name $port}}]
set stream [open $report_dir/readback_flat_${mode}_$corner.tcl w]
puts $stream "# Written by scripts/readback_timing.tcl from $handoff_dir"
puts $stream [list set flat_references $references]
puts $stream [list set flat_slacks $underated]
puts $stream [list set flat_groups $groups_by_name]
close $stream

note "RESULT [expr {[llength $failures] ? "FAIL" : "PASS"}] flat timing $mode $corner, [llength $failures] failures"
set stream [open $report_dir/readback_timing_${mode}_$corner.rpt w]
puts $stream [join $lines \n]
close $stream
if {[llength $failures]} {
  exit 1
}
