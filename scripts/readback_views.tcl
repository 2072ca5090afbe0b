# Read-back of the abstract, a timing model and the rule script in a small top

# One session for each corner (READBACK_CORNER), after the flat timing of
# that corner (scripts/readback_timing.tcl), whose figures the model must
# reproduce.
set design $::env(DESIGN)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set report_dir [file normalize $::env(REPORT_DIR)]
set corner $::env(READBACK_CORNER)
set work_dir [file normalize $::env(BUILD_DIR)/readback]
file mkdir $work_dir $report_dir
set top ${design}_top
file delete $report_dir/readback_views_$corner.rpt

set failures {}
set lines {}
proc note {text} {
  lappend ::lines $text
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 40} {
    note "FAIL $text"
  }
}
proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Kit and views
# The kit's cells give the site and the SDC's input driver.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $handoff_dir/$design.lef
set corner_libs {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS}
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
read_liberty $handoff_dir/${design}_$corner.lib
source $handoff_dir/rules.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "readback_views.tcl: the abstract has no block $design"
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
note "abstract: $design, CLASS BLOCK, [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, [llength [$master getMTerms]] pins"

# Pins of the abstract against the model
set lib_cell [get_lib_cells -quiet */$design]
if {$lib_cell eq ""} {
  error "readback_views.tcl: the model has no cell $design"
}
set signal_terms {}
set supply_terms {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_terms $name [$mterm getSigType]
    continue
  }
  dict set signal_terms $name [string tolower [$mterm getIoType]]
  set lib_pin [get_lib_pins -quiet */$design/$name]
  if {$lib_pin eq ""} {
    fail "pin $name of the abstract is not in the model"
  } elseif {[get_property $lib_pin direction] ne [dict get $signal_terms $name]} {
    fail "pin $name is [dict get $signal_terms $name] in the abstract and [get_property $lib_pin direction] in the model"
  }
}

# The model lists each bus as well as its bits, and only the bits are pins.
set bus_names {}
foreach name [dict keys $signal_terms] {
  if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
    dict set bus_names $base 1
  }
}
set model_pins {}
foreach pin [get_lib_pins */$design/*] {
  set name [get_property $pin name]
  if {[dict exists $bus_names $name]} {
    continue
  }
  lappend model_pins $name
  if {![dict exists $signal_terms $name]} {
    fail "pin $name of the model is not a signal pin of the abstract"
  }
}
note "pins: [dict size $signal_terms] signal pins in the abstract, [llength $model_pins] in the model; supply pins [join [dict keys $supply_terms] {, }]"

# Supply pins on M9 and in the model
foreach {name type} $supply_terms {
  set layers {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  note "supply $name ($type): [join [lmap {layer count} $layers {format "%d rectangles on %s" $count $layer}] {, }]"
  if {[dict keys $layers] ne {M9}} {
    fail "supply pin $name is on [join [dict keys $layers] {, }], not on M9 alone"
  }
}
if {[lsort [dict values $supply_terms]] ne {GROUND POWER}} {
  fail "the abstract has supply pins [dict values $supply_terms], not one power and one ground"
}
set stream [open $handoff_dir/${design}_$corner.lib]
set lib_text [read $stream]
close $stream
foreach {name type} $supply_terms {
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern [string map [list NAME $name TYPE $pg_type] {pg_pin\("NAME"\) \{\s*pg_type : TYPE;}]
  if {![regexp $pattern $lib_text]} {
    fail "the model has no $pg_type pin $name"
  }
}

# Top netlist
# Every signal pin of the block becomes a port of the same name.
set buses {}
foreach {name direction} $signal_terms {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[llength $indices] > 0} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set verilog $work_dir/$top.v
set stream [open $verilog w]
puts $stream "// Written by scripts/readback_views.tcl from $handoff_dir/$design.lef"
puts $stream "module $top ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design u_block (\n[join $connections ,\n]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $verilog
link_design $top
set block [ord::get_db_block]

# Floorplan
# The margin is a whole number of four-track M6 and M7 periods (0.256 um)
# and of M4 and M5 pitches (0.048 um), so the top's reserved tracks and pin
# tracks continue the block's.
set margin [expr {14 * 0.768}]
set die_width [expr {$width / double($dbu) + 2 * $margin}]
set die_height [expr {$height / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set instance [$block findInst u_block]
$instance setPlacementStatus FIRM
set offset [expr {round($margin * $dbu)}]
lassign [$instance getOrigin] origin_x origin_y
note [format "top: die %.3f x %.3f um, block at (%.3f, %.3f)" $die_width $die_height \
  [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}]]
if {$origin_x != $offset || $origin_y != $offset} {
  fail "the block was placed at ($origin_x, $origin_y) instead of ($offset, $offset)"
}

# Pin sides and layers
# Ingress 0 to 3 on the west edge and 4 to 7 on the south edge, egress on
# the east edge, everything else on the north edge; M4 on the west and
# east edges, M5 on the north and south edges.
proc expected_side {name} {
  if {[regexp {^in([0-7])_} $name -> port]} {
    return [expr {$port < 4 ? "west" : "south"}]
  }
  if {[string match out_* $name]} {
    return east
  }
  return north
}
set side_layers {west M4 east M4 north M5 south M5}
set side_count {}
foreach {name direction} $signal_terms {
  set boxes [concat {*}[lmap mpin [[$master findMTerm $name] getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set sides {}
  if {[$box xMin] == 0} { lappend sides west }
  if {[$box xMax] == $width} { lappend sides east }
  if {[$box yMin] == 0} { lappend sides south }
  if {[$box yMax] == $height} { lappend sides north }
  set layer [[$box getTechLayer] getName]
  set side [expected_side $name]
  if {$sides ne [list $side] || $layer ne [dict get $side_layers $side]} {
    fail "pin $name is on side $sides and $layer, expected $side and [dict get $side_layers $side]"
    continue
  }
  dict incr side_count $side
  dict set pin_boxes $name [list $layer $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
note "pin sides: [join [lmap {side count} $side_count {format "%s %d" $side $count}] {, }]"

# Obstructions
# M1 to M5 and M8 are obstructed over the whole outline, M9 is left to the
# supply pins, and on M6 and M7 the rule script's reserved tracks of the top
# must be exactly the tracks over the block that no obstruction comes within
# one spacing of.
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set outline [list 0 0 $width $height]
foreach layer_name {M1 M2 M3 M4 M5 M8} {
  if {![dict exists $obstructions $layer_name] || $outline ni [dict get $obstructions $layer_name]} {
    fail "$layer_name is not obstructed over the whole outline"
  }
}
if {[dict exists $obstructions M9]} {
  fail "M9 carries [llength [dict get $obstructions M9]] obstructions"
}
foreach layer_name [dict keys $obstructions] {
  if {$layer_name ni {M1 M2 M3 M4 M5 M6 M7 M8}} {
    fail "the abstract obstructs $layer_name"
  }
}

foreach layer_name $::reserved_track_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved [reserved_tracks $layer_name]
  set span [expr {$horizontal ? $height : $width}]
  set boxes [lsort -integer -index [expr {$horizontal ? 1 : 0}] \
    [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}]]
  set free 0
  set blocked_reserved 0
  set free_other 0
  foreach track $tracks {
    set position [expr {$track - $offset}]
    if {$position <= 0 || $position >= $span} {
      continue
    }
    set blocked 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set low [expr {$horizontal ? $y1 : $x1}]
      set high [expr {$horizontal ? $y2 : $x2}]
      if {$low < $position + $clearance && $high > $position - $clearance} {
        set blocked 1
        break
      }
      if {$low >= $position + $clearance} {
        break
      }
    }
    set is_reserved [expr {$track in $reserved}]
    if {$is_reserved && $blocked} {
      incr blocked_reserved
    } elseif {$is_reserved} {
      incr free
    } elseif {!$blocked} {
      incr free_other
    }
  }
  note "$layer_name: $free reserved tracks of the top free over the block, $blocked_reserved obstructed, $free_other other tracks free"
  if {$free == 0 || $blocked_reserved > 0 || $free_other > 0} {
    fail "$layer_name tracks over the block do not match the rule script's reservation"
  }
}

# Top pins
# Each top port sits on the die edge facing its block pin, on the same
# layer and track, so that every wire crosses the margin straight.
foreach {name shape} $pin_boxes {
  lassign $shape layer side x1 y1 x2 y2
  set pin_width [expr {(($side in {west east}) ? $y2 - $y1 : $x2 - $x1) / double($dbu)}]
  set pin_depth [expr {(($side in {west east}) ? $x2 - $x1 : $y2 - $y1) / double($dbu)}]
  set centre_x [expr {($x1 + $x2) / 2.0 / $dbu + $margin}]
  set centre_y [expr {($y1 + $y2) / 2.0 / $dbu + $margin}]
  switch $side {
    west  { set location [list [expr {$pin_depth / 2}] $centre_y] }
    east  { set location [list [expr {$die_width - $pin_depth / 2}] $centre_y] }
    south { set location [list $centre_x [expr {$pin_depth / 2}]] }
    north { set location [list $centre_x [expr {$die_height - $pin_depth / 2}]] }
  }
  set size [expr {($side in {west east}) ? [list $pin_depth $pin_width] : [list $pin_width $pin_depth]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# Supplies
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
foreach {name type} $supply_terms {
  set net [[$instance findITerm $name] getNet]
  if {$net eq "NULL" || [$net getSigType] ne $type} {
    fail "supply pin $name of the block is not on a $type net"
  }
}

# Routing of the top nets
# The wires prove the pin access only. They are left out of the timing, so
# that the model meets the same drivers and loads as the block's own ports.
set_routing_layers -signal M2-M7
global_route -verbose
set drc_report $work_dir/${top}_$corner.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 0
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note "routing: [llength [$block getNets]] nets, $unrouted without wire, $violations violations"
if {$unrouted > 0 || $violations > 0} {
  fail "the top routes with $unrouted nets unrouted and $violations violations"
}

# Constraints for the top
# The functional SDC of the block names its budget registers by
# -reference_pin, which the model hides. Each is replaced by that
# register's clock arrival from the flat timing of this corner, added to
# input budgets and taken off output budgets. Constraints on the block's
# library cells stay out, and the derates are dropped as in the model.
source $report_dir/readback_flat_func_$corner.tcl
set stream [open $handoff_dir/$design.func.sdc]
set sdc_lines [split [read $stream] \n]
close $stream
set top_lines {}
set replaced 0
foreach line $sdc_lines {
  if {[regexp {^current_design\M} $line] || [regexp {^set_timing_derate\M} $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> command kind value middle pin rest]} {
    lassign [dict get $flat_references $pin] late early
    set arrival [expr {[string match "*-max*" $middle] ? $late : $early}]
    set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    set line "$command [format %.4f $value] $middle $rest"
    incr replaced
  }
  lappend top_lines $line
}
set top_sdc $work_dir/${top}_$corner.sdc
set stream [open $top_sdc w]
puts $stream "# Written by scripts/readback_views.tcl from $handoff_dir/$design.func.sdc"
puts $stream [join $top_lines \n]
close $stream
sta::redirect_string_begin
set status [catch {read_sdc $top_sdc} message]
set sdc_messages [sta::redirect_string_end]
if {$status} {
  fail "read_sdc stopped: $message"
}
set warnings [regexp -all -line -inline {^\[?WARNING.*$|^Warning.*$} $sdc_messages]
note "constraints: $replaced port delays moved off their reference pins, [llength $warnings] warnings"
foreach warning [lrange $warnings 0 9] {
  fail "read_sdc: $warning"
}

# Clock insertion
# The model gives each clock pin its insertion delay inside the block,
# which the timer reports as internal latency on top of the top's wire.
sta::redirect_string_begin
report_clock_latency -include_internal_latency
set latency_report [sta::redirect_string_end]
foreach clock_name {clk cfg_clk} {
  set begin [string first "Clock $clock_name\n" $latency_report]
  set end [string first "\nClock " $latency_report [expr {$begin + 1}]]
  set text [string range $latency_report $begin [expr {$end < 0 ? "end" : $end}]]
  set internal [regexp -all -inline {([0-9.]+)\s+([0-9.]+) internal clock latency} $text]
  if {$begin < 0 || [llength $internal] != 6} {
    fail "clock $clock_name has no internal latency on the block's pin"
    continue
  }
  lassign $internal - rise_min rise_max - fall_min fall_max
  note "clock $clock_name: internal latency $rise_min to $rise_max ps (rise), $fall_min to $fall_max ps (fall)"
  if {$rise_min <= 0 || $rise_max < $rise_min} {
    fail "clock $clock_name: internal latency $rise_min to $rise_max ps"
  }
}

# Coverage
# Pins of the model without any timing arc are held in case analysis
# (scan_en) or are unread inputs and constant outputs, and are the only
# unconstrained endpoints accepted.
set clock_pins [get_pins {u_block/clk u_block/cfg_clk}]
set untimed {}
foreach name [dict keys $signal_terms] {
  if {$name in {clk cfg_clk}} {
    continue
  }
  set arcs 0
  foreach clock_pin $clock_pins {
    incr arcs [llength [get_timing_edges -from $clock_pin -to [get_pins u_block/$name]]]
  }
  if {$arcs == 0} {
    lappend untimed $name
  }
}
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
set findings {}
set section ""
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set object [string trim $line]
  if {$object eq "" || $object in $untimed} {
    continue
  }
  lappend findings "$section $object"
}
note "check_setup: [llength $findings] findings; model pins without arcs: [join $untimed {, }]"
foreach finding [lrange $findings 0 9] {
  fail "check_setup: $finding"
}

# Port slack against the flat timing
# Input setup and hold and output setup must agree with the flat timing
# within READBACK_TOLERANCE_PS. Output hold is only reported, because the
# model has one clock-to-output table, the late one.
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
set tolerance $::env(READBACK_TOLERANCE_PS)
note [format "%-12s %9s %9s %9s %9s %9s %9s" ports "setup" "flat" "diff" "hold" "flat" "diff"]
dict for {group names} $flat_groups {
  set ports [get_ports $names]
  foreach side {max min} {
    set slack($side) [expr {[string match *_in $group] ? [worst $side $ports] : [worst $side {} $ports]}]
    set flat($side) [dict get $flat_slacks $group $side]
    set difference($side) ""
    if {$slack($side) ne "" && $flat($side) ne ""} {
      set difference($side) [expr {$slack($side) - $flat($side)}]
    }
    set judged [expr {$side eq "max" || [string match *_in $group]}]
    if {$judged && ($slack($side) eq "") != ($flat($side) eq "")} {
      fail "$group $side: [figure $slack($side)] ps at the top, [figure $flat($side)] ps flat"
    } elseif {$judged && $difference($side) ne "" && abs($difference($side)) > $tolerance} {
      fail "$group $side: [figure $slack($side)] ps at the top, [figure $flat($side)] ps flat"
    }
  }
  note [format "%-12s %9s %9s %9s %9s %9s %9s" $group \
    [figure $slack(max)] [figure $flat(max)] [figure $difference(max)] \
    [figure $slack(min)] [figure $flat(min)] [figure $difference(min)]]
}

note "RESULT [expr {[llength $failures] ? "FAIL" : "PASS"}] abstract and model read-back $corner, [llength $failures] failures"
set stream [open $report_dir/readback_views_$corner.rpt w]
puts $stream [join $lines \n]
close $stream
if {[llength $failures]} {
  exit 1
}
