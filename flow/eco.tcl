# ECO on the routed database: timing repair on extracted parasitics

source flow/common.tcl
source flow/rules.tcl
source flow/eco_moves.tcl

read_db $::build_dir/8_route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $::trunk_layers
set_global_routing_layer_adjustment $signal_layers $::env(GRT_ADJUSTMENT)
foreach layer [split $::trunk_layers -] {
  set_global_routing_layer_adjustment $layer $::env(GRT_TRUNK_ADJUSTMENT)
}

set block [ord::get_db_block]
set eco_dir $::build_dir/eco
file mkdir $eco_dir
define_process_corner -ext_model_index 0 X

# Extracted timing and unrouted nets
# Extraction reorders every wire and drops the router's patches, so each
# wire is copied aside before it and put back after. The round then starts
# from the wiring that the router left. Extraction also leaves its
# parasitics in the database, so the checkpoint is the copy written ahead
# of the last extraction.
proc extract_timing {name} {
  write_db $::eco_dir/routed.odb
  set saved {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $::block]
      $copy append $wire
      lappend saved $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  set unrouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }

  set spef $::eco_dir/$name.spef
  write_spef $spef
  foreach {net copy} $saved {
    $copy attach $net
    $net setWireOrdered 0
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  set figures [dict create unrouted $unrouted]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set figures $corner $side [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      dict set figures $corner ${side}_tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
  }
  utl::info FLW 303 "Extracted $name: setup [format %.1f [dict get $figures slow max]] ps at slow,\
    hold [format %.1f [dict get $figures fast min]] ps at fast, [format %.1f [dict get $figures slow min]] ps at slow,\
    $unrouted nets without wire."
  return $figures
}

proc violated {figures} {
  expr {[dict get $figures slow max] < 0 || [dict get $figures slow min] < 0 || \
        [dict get $figures fast max] < 0 || [dict get $figures fast min] < 0}
}

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Standard cells by threshold flavour, and the dont_touch mark of the tree
proc cell_census {} {
  set census [dict create cells 0 LVT 0 SLVT 0 dont_touch 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch]} {
      dict incr census dont_touch
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    dict incr census cells
    if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} {
      dict incr census [dict get {L LVT SL SLVT} $flavour]
    }
  }
  return $census
}

# Preferred access points of a pin in die coordinates, as x,y
proc access_points {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x0 y0
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set points {}
  foreach access_point [$iterm getPrefAccessPoints] {
    lassign [$access_point getPoint] x y
    switch [$inst getOrient] {
      R0 {}
      MX {set y [expr {$height - $y}]}
      MY {set x [expr {$width - $x}]}
      R180 {set x [expr {$width - $x}]; set y [expr {$height - $y}]}
      default {error "Orientation [$inst getOrient] of [$inst getName] is not handled."}
    }
    lappend points [expr {$x0 + $x}] [expr {$y0 + $y}]
  }
  return $points
}

# Routed nets with a wire or via end on one of their pins' shapes more than
# the given distance from every preferred access point of that pin
proc far_contact_nets {distance} {
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
      lappend pins $shapes [access_points $iterm]
    }

    set ends {}
    set layer ""
    set x 0
    set y 0
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        lappend ends $layer $x $y
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend ends [[$via getBottomLayer] getName] $x $y
        set layer [[$via getTopLayer] getName]
      }
    }

    foreach {end_layer x y} $ends {
      foreach {shapes points} $pins {
        set on_pin 0
        foreach {shape_layer x_low y_low x_high y_high} $shapes {
          if {$shape_layer eq $end_layer && $x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} {
          continue
        }
        set nearest inf
        foreach {access_x access_y} $points {
          set nearest [expr {min($nearest, abs($access_x - $x) + abs($access_y - $y))}]
        }
        if {$nearest > $distance} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

proc route_arguments {} {
  list -droute_end_iter $::env(ECO_DRT_END_ITERATION) -output_drc $::report_dir/eco_drc.rpt -verbose 1
}

# Router violations that the routed database carries from its own route
proc stored_violations {} {
  set category [$::block findMarkerCategory DRC]
  expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

set rounds {}
set changes {}
set census_before [cell_census]
set routed_violations [stored_violations]
set swaps {}

# Flavour swaps on the extracted parasitics
# Setup and slew are repaired by moving cells to a faster threshold flavour
# only. The footprint and the pins stay, so the wiring and its parasitics
# stay valid and the slack after the swaps is extracted slack; the first
# and every later round ends with them. Returns the figures after them.
proc swap_round {figures name} {
  set slew [swap_for_slew 3]
  set setup [swap_for_setup $::env(ECO_SETUP_MARGIN) 12]
  lappend ::swaps [list $name $slew $setup]
  if {$slew + $setup == 0} {
    return $figures
  }
  set after [dict create unrouted [dict get $figures unrouted]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set after $corner $side [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      dict set after $corner ${side}_tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
  }
  if {[dict exists $figures violations]} {
    dict set after violations [dict get $figures violations]
  }
  dict set after swapped 1
  return $after
}

proc hold_short {figures} {
  expr {[dict get $figures slow min] < $::env(ECO_HOLD_MARGIN) || [dict get $figures fast min] < $::env(ECO_HOLD_MARGIN)}
}

set figures [extract_timing round0]
lappend rounds [dict replace $figures label extracted0]
set figures [swap_round $figures round0]
if {[dict exists $figures swapped]} {
  lappend rounds [dict replace $figures label swapped0]
}
set branch_sinks 0
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ([hold_short $figures] || $round == 1 || [llength [slew_violators]] > 0)} {incr round} {
  set before [placement_snapshot]

  # Repair
  # The incremental global route is opened first, so that the resizer
  # estimates each net it changes from a fresh global route and keeps the
  # extracted parasitics of the rest. Congestion is allowed because the
  # router counts the detailed wires against its reduced capacity, and
  # without it each congested net is ripped out with its wires. Setup was
  # repaired by the flavour swaps; a resizer's setup repair here would
  # judge the nets it changes by global-route estimates, which read faster
  # than extraction (on run 05, +0.2 ps estimated against -53.6 ps
  # extracted). Registers that the tree hung on a branch buffer move to a
  # leaf net. Hold buffers are RVT. The port budgets count from the
  # register that sign-off picks at each corner (see the SDC), so input and
  # output paths take the same margin as the rest.
  global_route -start_incremental -allow_congestion
  set moved_nets [move_branch_sinks]
  incr branch_sinks [expr {[dict size $moved_nets] / 2}]
  set_dont_use [concat $::env(LVT_CELLS) $::env(SLVT_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -max_iterations $::env(ECO_HOLD_ITERATIONS) -verbose
  unset_dont_use [concat $::env(LVT_CELLS) $::env(SLVT_CELLS)]
  set_dont_use $::env(DONT_USE_CELLS)

  # Slew
  # The flavour swaps leave a pin over its limit when its wire sets the
  # slew. On run 16 one net of 83 loads read 344 ps at the slow corner, so
  # such nets are split here, last before legalization.
  set slew_pins [llength [slew_violators]]
  set split [split_for_slew $::env(ECO_SLEW_BUFFER)]
  utl::info FLW 306 "ECO round $round: $slew_pins pins over their slew limit, $split buffers inserted."

  # Legalize only what repair changed
  # Unchanged cells are locked around the legalizer, so that only new and
  # resized cells move and the routed wiring of the rest stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  apply_placement_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Global route of the changed nets
  # The incremental route takes the wires off every net that it routes
  # again. The nets of new, resized or moved cells whose wires are left
  # lose them here too, and keep their guides.
  global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/eco_congestion.rpt
  set touched $moved_nets
  set inserted 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr inserted
    } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend changes [list $inserted $resized [dict size $touched]]
  utl::info FLW 301 "ECO round $round: $inserted cells inserted, $resized resized,\
    [dict size $touched] nets to route again."

  # Detailed route
  # The router stops with DRT-1231 when a wire ends on a pin inside one of
  # its work windows and none of the pin's access points lies in that
  # window. The routed database holds such ends on the M2 part of long pins
  # (scan enable of the scan flops), up to 1.1 um from the access point, and
  # the untouched database stopped so too. Nets with an end on a pin more
  # than one global-route cell from its access points are therefore routed
  # again. Should the router still stop, the nets of the pins that it names
  # lose their wires as well and the route is run again.
  set gcell [lindex [[$block getGCellGrid] getGridX] 1]
  set far [far_contact_nets $gcell]
  dict for {name net} $far {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 304 "ECO round $round: [dict size $far] nets with a wire end on a pin\
    more than $gcell dbu from its access points routed again."
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}[route_arguments]} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins {}
    foreach {line pin_name} [regexp -all -inline -- {Pin (\S+) does not have access point} $log] {
      dict set pins $pin_name 1
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message] || [dict size $pins] == 0} {
      error "ECO detailed route failed: $message"
    }
    set blocked {}
    foreach pin_name [dict keys $pins] {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO detailed route stopped on $pin_name, which is not a connected pin."
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend blocked [$net getName]
      } else {
        lappend blocked "[$net getName] (no wire)"
      }
    }
    utl::warn FLW 302 "ECO detailed route stopped on pins without access point (DRT-1231);\
      routing [llength $blocked] more nets again: [join $blocked]."
  }

  set figures [extract_timing round$round]
  dict set figures violations [detailed_route_num_drvs]
  lappend rounds [dict replace $figures label extracted$round]
  lset changes end end+1 [dict get $figures violations]
  set figures [swap_round $figures round$round]
  if {[dict exists $figures swapped]} {
    lappend rounds [dict replace $figures label swapped$round]
  }
}

# The checkpoint holds the last swaps. The wires were put back after the
# last extraction, so the database is written again here.
if {[dict exists [lindex $rounds end] swapped]} {
  write_db $::eco_dir/routed.odb
}

# Report
set census_after [cell_census]
set report [open $::report_dir/eco.rpt w]
puts $report "Worst slack by ECO round (ps): extracted, and after the flavour swaps on the same"
puts $report "parasitics; nets without wire"
puts $report [format "%-11s %10s %12s %10s %10s %10s %8s" step slow_wns slow_tns slow_hold fast_wns fast_hold unrouted]
foreach figures $rounds {
  puts $report [format "%-11s %10.1f %12.1f %10.1f %10.1f %10.1f %8d" [dict get $figures label] \
    [dict get $figures slow max] [dict get $figures slow max_tns] [dict get $figures slow min] \
    [dict get $figures fast max] [dict get $figures fast min] [dict get $figures unrouted]]
}
foreach swap $::swaps {
  lassign $swap name slew setup
  puts $report "Flavour swaps after $name: $slew for slew, $setup for setup"
}
puts $report "Registers moved from branch to leaf clock nets: $branch_sinks"
set index 1
foreach change $changes {
  lassign $change inserted resized touched violations
  puts $report "Round $index: $inserted cells inserted, $resized resized, $touched nets routed again,\
    $violations router violations"
  incr index
}
puts $report "Pins over their slew limit after the last round: [llength [slew_violators]]"
puts $report "Router violations carried by the routed database: $routed_violations"
foreach {label census} [list before $census_before after $census_after] {
  puts $report [format "Cells %-6s %6d, LVT %5d, SLVT %5d (%.1f %%), dont_touch %d" $label \
    [dict get $census cells] [dict get $census LVT] [dict get $census SLVT] \
    [expr {100.0 * [dict get $census SLVT] / [dict get $census cells]}] [dict get $census dont_touch]]
}
close $report

# Every net must have its wire. Router violations that the rounds leave go
# to the final stage, which routes their nets again in a new session: after
# a route stopped on DRT-1231 and was run again here, the router's later
# iterations no longer took up the violations left (1,361 in run 09), while
# a new session cleared them.
set last [lindex $rounds end]
set unrouted [dict get $last unrouted]
set violations [expr {[dict exists $last violations] ? [dict get $last violations] : $routed_violations}]
if {$unrouted > 0} {
  file copy -force $::eco_dir/routed.odb $::build_dir/9_eco_failed.odb
  error "ECO round left $unrouted nets without wire, see $::report_dir/eco.rpt."
}
if {$violations > $routed_violations} {
  utl::warn FLW 305 "ECO round left $violations router violations (routed database:\
    $routed_violations); the final stage routes their nets again."
}
file copy -force $::eco_dir/routed.odb $::build_dir/9_eco.odb
