# Final views: fill, database, DEF, netlist, parasitics and GDS

source flow/common.tcl
source flow/rules.tcl

read_db $::build_dir/9_eco.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Router violations left by the ECO stage
# The nets named in the ECO's last router report lose their wires and are
# routed again along their guides, and no violation may be left.
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$markers > 0} {
  set drc_report $::report_dir/eco_drc.rpt
  if {![file exists $drc_report]} {
    error "9_eco.odb carries $markers router violations and $drc_report is missing."
  }
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  if {[regexp -all {violation type:} $text] != $markers} {
    error "$drc_report does not list the $markers violations that 9_eco.odb carries."
  }
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets $name $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 501 "$markers router violations from the ECO stage: [dict size $nets] nets routed again."
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::trunk_layers
  detailed_route -droute_end_iter $::env(ECO_DRT_END_ITERATION) -output_drc $::report_dir/final_drc.rpt -verbose 1
  set left [detailed_route_num_drvs]
  if {$left > 0} {
    write_db $::build_dir/final_failed.odb
    error "$left router violations left after the final stage's route, see $::report_dir/final_drc.rpt."
  }
}

set final_dir $::build_dir/final
file mkdir $final_dir

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# The clock tree cells are dont_touch, which global_connect honours, so
# the mark is lifted while their supply pins are connected.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $final_dir/$::design.odb
write_def $final_dir/$::design.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final_dir/$::design.v

# Parasitics
# The kit has one set of extraction rules, so the three corners get the
# same extraction under their own names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final_dir/$::design.slow.spef
file copy -force $final_dir/$::design.slow.spef $final_dir/$::design.fast.spef
file copy -force $final_dir/$::design.slow.spef $final_dir/$::design.typical.spef
read_spef -corner slow $final_dir/$::design.slow.spef
read_spef -corner fast $final_dir/$::design.fast.spef

# GDS
exec klayout -zz \
  -rd tech=$::platform_dir/KLayout/asap7.lyt \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEF)]] \
  -rd gds=[join $::env(CELL_GDS)] \
  -rd def_file=$final_dir/$::design.def \
  -rd top=$::design \
  -rd out=$final_dir/$::design.gds \
  -rd allow_empty=$::env(GDS_ALLOW_EMPTY) \
  -r flow/stream.py >@ stdout 2>@ stderr

# Report
set report [open $::report_dir/final.rpt w]
sta::redirect_string_begin
report_design_area
puts $report [string trim [sta::redirect_string_end]]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $report
