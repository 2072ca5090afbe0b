# Floorplan, placement and scan checks on a placed, routed or final database
source flow/common.tcl
source flow/rules.tcl
source flow/scan.tcl

set odb_file $::env(CHECK_ODB)
read_db $odb_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Outline
set aspect [expr {[$core dx] / double([$core dy])}]
result [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.02 * $::env(CORE_ASPECT)}] outline \
  "core [um [$core dx]] x [um [$core dy]] um, aspect [format %.3f $aspect], target $::env(CORE_ASPECT)"

# Utilization at the floorplan: the synthesized cells at their scan twins'
# area and the SRAMs over the core, read from the floorplan checkpoint,
# since repair has added buffers since
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set sram_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set twin [scan_master [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[$floorplan_core dx] * [$floorplan_core dy] / double($dbu * $dbu)}]
set utilization [expr {100 * ($cell_area + $sram_area) / $core_area}]
result [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= $::env(CHECK_UTILIZATION_TOLERANCE)}] utilization \
  "[format %.2f $utilization] % ([format %.0f $cell_area] um2 scan-inserted cells, [format %.0f $sram_area] um2 SRAM), target $::env(CORE_UTILIZATION) +- $::env(CHECK_UTILIZATION_TOLERANCE)"
set same_core [expr {[$floorplan_core xMin] == [$core xMin] && [$floorplan_core yMin] == [$core yMin] \
  && [$floorplan_core xMax] == [$core xMax] && [$floorplan_core yMax] == [$core yMax]}]
result $same_core core_unchanged "placed core equals the floorplan core"

set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    lappend cells $inst
  }
}

# SRAM block
# Twelve SRAMs, bank by bank from the west, flush with the north and east
# core edges; in each bank the left column is mirrored and both columns
# face a channel of the planned width.
set sram_ok [expr {[llength $srams] == 12}]
set detail "[llength $srams] SRAMs"
set block_x0 [$core xMax]
set block_y0 [$core yMax]
foreach inst $srams {
  set box [$inst getBBox]
  lassign [regexp -all -inline {[0-9]+} [$inst getName]] bank lane
  set place($bank,$lane) $inst
  set block_x0 [expr {min($block_x0, [$box xMin])}]
  set block_y0 [expr {min($block_y0, [$box yMin])}]
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER) || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    set sram_ok 0
    append detail ", [$inst getName] not a fixed $::env(SRAM_MASTER)"
  }
  set expected [expr {$lane < 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    set sram_ok 0
    append detail ", [$inst getName] is [$inst getOrient] not $expected"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set sram_ok 0
    append detail ", [$inst getName] outside the core"
  }
}
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set row_gap [expr {round($::env(SRAM_ROW_GAP) * $dbu)}]
for {set bank 0} {$bank < 3} {incr bank} {
  foreach {upper lower} {0 1 2 3} {
    if {![info exists place($bank,$upper)] || ![info exists place($bank,$lower)]} {
      set sram_ok 0
      append detail ", bank $bank lanes $upper and $lower missing"
      continue
    }
    set top [$place($bank,$upper) getBBox]
    set bottom [$place($bank,$lower) getBBox]
    if {[$top yMax] != [$core yMax] || [$bottom yMax] != [$top yMin] - $row_gap || [$bottom xMin] != [$top xMin]} {
      set sram_ok 0
      append detail ", bank $bank lanes $upper/$lower not stacked from the north edge $::env(SRAM_ROW_GAP) um apart"
    }
  }
  if {[info exists place($bank,0)] && [info exists place($bank,2)]} {
    set gap [expr {[[$place($bank,2) getBBox] xMin] - [[$place($bank,0) getBBox] xMax]}]
    if {$gap != $channel} {
      set sram_ok 0
      append detail ", bank $bank channel [um $gap] um"
    }
  }
}
if {[info exists place(2,2)] && [[$place(2,2) getBBox] xMax] != [$core xMax]} {
  set sram_ok 0
  append detail ", not flush with the east edge"
}
foreach bank {0 1} {
  set next [expr {$bank + 1}]
  if {[info exists place($bank,2)] && [info exists place($next,0)] \
        && [[$place($bank,2) getBBox] xMax] != [[$place($next,0) getBBox] xMin]} {
    set sram_ok 0
    append detail ", banks $bank and $next do not meet"
  }
}
result $sram_ok sram_block "$detail, block at ([um $block_x0], [um $block_y0])"

# SRAM pins face the channel and sit on M4 tracks
set pin_ok 1
set pin_detail ""
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
foreach track $m4_tracks {
  set on_m4_track($track) 1
}
foreach inst $srams {
  set box [$inst getBBox]
  set lane [lindex [regexp -all -inline {[0-9]+} [$inst getName]] 1]
  set facing [expr {$lane < 2 ? [$box xMax] : [$box xMin]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] != $facing && [$pin_box xMax] != $facing} {
      set pin_ok 0
      set pin_detail "[$inst getName]/[[$iterm getMTerm] getName] not on the channel side"
    }
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![info exists on_m4_track($centre)]} {
      set pin_ok 0
      set pin_detail "[$inst getName]/[[$iterm getMTerm] getName] off the M4 tracks"
    }
  }
}
result $pin_ok sram_pins [expr {$pin_ok ? "every signal pin on the channel side and on an M4 track" : $pin_detail}]

# Legal placement
# A cell is legal on the site grid inside a row. Global placement
# (CHECK_PLACEMENT=global) is not legal yet, and there padding and the
# keep-outs wait for legalization. Any other database must be legal, and
# every item is judged on it.
set global_placement [expr {$::env(CHECK_PLACEMENT) eq "global"}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  lappend row_spans([$row_box yMin]) [list [$row_box xMin] [$row_box xMax]]
}
set illegal 0
set example ""
foreach inst $cells {
  set box [$inst getBBox]
  set in_row 0
  if {[info exists row_spans([$box yMin])]} {
    foreach span $row_spans([$box yMin]) {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set in_row 1
      }
    }
  }
  if {!$in_row || ([$box xMin] - [$core xMin]) % $site_width != 0} {
    incr illegal
    set example [$inst getName]
  }
}
set legal [expr {$illegal == 0}]
set judged [expr {$legal || !$global_placement}]
if {!$global_placement} {
  result $legal placement_legal "$illegal of [llength $cells] cells off the site grid or outside a row $example"
}

# Keep-outs: no row, and once legal no standard cell, within the halo of
# an SRAM
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set rows_in 0
set intruders 0
set example ""
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      incr rows_in
    }
  }
  if {!$judged} {
    continue
  }
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
      set example [$inst getName]
    }
  }
}
result [expr {$rows_in == 0}] keep_out_rows "$rows_in rows within $::env(SRAM_HALO) um of an SRAM"
if {$judged} {
  result [expr {$intruders == 0}] keep_out_cells "[llength $cells] cells, $intruders within $::env(SRAM_HALO) um of an SRAM $example"
} else {
  puts "SKIP keep_out_cells: global placement, $illegal cells not legal yet"
}

# Pin sides
# Each port group must be on its edge, in its order along the edge, with
# its bits together (no other group's pin between its first and last).
proc pin_spans {pattern} {
  set spans {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $spans
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  lassign $box x0 y0 x1 y1
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  return inside
}

# Range along the edge of a group: {low high} in dbu
proc group_range {spans edge} {
  set low ""
  set high ""
  foreach box $spans {
    lassign $box x0 y0 x1 y1
    if {$edge in {west east}} {
      set a $y0
      set b $y1
    } else {
      set a $x0
      set b $x1
    }
    if {$low eq "" || $a < $low} { set low $a }
    if {$high eq "" || $b > $high} { set high $b }
  }
  return [list $low $high]
}

proc check_group {name pattern edge} {
  set spans [pin_spans $pattern]
  if {[llength $spans] == 0} {
    result 0 pins_$name "no pins match $pattern"
    return {}
  }
  set wrong 0
  foreach box $spans {
    if {[edge_of $box] ne $edge} {
      incr wrong
    }
  }
  set range [group_range $spans $edge]
  result [expr {$wrong == 0}] pins_$name "[llength $spans] pins, $wrong off the $edge edge, from [um [lindex $range 0]] to [um [lindex $range 1]] um"
  return $range
}

# Ingress 0 to 3 on the west edge, port 0 at the north end
foreach port {0 1 2 3} {
  set range($port) [check_group in$port "in${port}_*" west]
}
set order_ok 1
foreach {upper lower} {0 1 1 2 2 3} {
  if {[lindex $range($upper) 0] <= [lindex $range($lower) 1]} {
    set order_ok 0
  }
}
result $order_ok pins_west_order "ports 0 to 3 from north to south, groups apart"

# Ingress 4 to 7 on the south edge, port 4 at the west end, over the span
foreach port {4 5 6 7} {
  set range($port) [check_group in$port "in${port}_*" south]
}
set order_ok 1
foreach {west east} {4 5 5 6 6 7} {
  if {[lindex $range($west) 1] >= [lindex $range($east) 0]} {
    set order_ok 0
  }
}
result $order_ok pins_south_order "ports 4 to 7 from west to east, groups apart"
set south_span [expr {([lindex $range(7) 1] - [lindex $range(4) 0]) / double($dbu)}]
result [expr {$south_span >= $::env(CHECK_SOUTH_MIN_SPAN)}] pins_south_span \
  "ingress 4 to 7 cover [format %.1f $south_span] um of the south edge, at least $::env(CHECK_SOUTH_MIN_SPAN)"

# Minimum pin pitch on each ingress edge: two tracks of the pin layer
foreach {edge layer_name ports} [list west $::env(PIN_LAYER_HORIZONTAL) {0 1 2 3} south $::env(PIN_LAYER_VERTICAL) {4 5 6 7}] {
  set positions {}
  foreach port $ports {
    foreach box [pin_spans "in${port}_*"] {
      lassign $box x0 y0 x1 y1
      lappend positions [expr {$edge eq "west" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    }
  }
  set positions [lsort -integer $positions]
  set pitch [expr {2 * [[$tech findLayer $layer_name] getPitch]}]
  set tight 0
  for {set i 1} {$i < [llength $positions]} {incr i} {
    if {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]] < $pitch} {
      incr tight
    }
  }
  result [expr {$tight == 0}] pins_${edge}_pitch "$tight ingress pin pairs closer than two $layer_name tracks"
}

# Egress on the east edge below the SRAMs
set egress [check_group egress "out_*" east]
result [expr {[lindex $egress 1] <= $block_y0}] pins_egress_below "egress pins end at [um [lindex $egress 1]] um, SRAMs start at [um $block_y0] um"

# Configuration, clocks, resets and scan on the north edge west of the SRAMs
set north_high 0
foreach {name pattern} {csr "csr_*" clk "clk" cfg_clk "cfg_clk" rst_n "rst_n" cfg_rst_n "cfg_rst_n" scan "scan_*"} {
  set north [check_group $name $pattern north]
  set north_high [expr {max($north_high, [lindex $north 1])}]
}
result [expr {$north_high <= $block_x0}] pins_north_west "north pins end at [um $north_high] um, SRAMs start at [um $block_x0] um"

# Routing layers
# Signals on M2 to M7, power alone on M8 and M9, supply pins on M9, and the
# reserved M6 and M7 tracks blocked and clear of the grid.
set layer_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7" && $::trunk_layers eq "M6-M7"}]
result $layer_ok routing_settings "signals $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clock trunks $::trunk_layers"

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
result [expr {$high_pins == 0}] signal_pin_layers "$high_pins signal pin shapes above M7"

set supply_ok 1
set supply_detail ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "M9"} {
    set supply_ok 0
  }
  append supply_detail "$net_name pins on {$layers} "
}
result $supply_ok supply_pins $supply_detail

foreach layer_name $::reserved_track_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set expected [reserved_tracks $layer_name]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$horizontal} {
      set full [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set full [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$full} {
      lappend blocked $centre
    }
  }
  set missing 0
  foreach position $expected {
    if {$position ni $blocked} {
      incr missing
    }
  }
  set grid_tracks [llength [[$block findTrackGrid $layer] [expr {$horizontal ? "getGridY" : "getGridX"}]]]
  result [expr {$missing == 0 && [llength $expected] * $::reserved_track_period >= $grid_tracks}] reserved_$layer_name \
    "[llength $blocked] of $grid_tracks tracks blocked over the die, $missing reserved tracks unblocked"

  set clashes 0
  set half_width [expr {[$layer getWidth] / 2}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
        set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
        foreach position $expected {
          if {$position + $half_width > $low && $position - $half_width < $high} {
            incr clashes
          }
        }
      }
    }
  }
  result [expr {$clashes == 0}] grid_clear_$layer_name "$clashes supply shapes on reserved $layer_name tracks"
}

# Signal wires: each segment by its layer, each via by its top layer
set signal_shapes 0
set signal_high 0
set routed_nets 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      incr signal_shapes
      if {[$layer getRoutingLevel] > 7} {
        incr signal_high
      }
    }
  }
}
result [expr {$signal_high == 0}] signal_wire_layers \
  "$signal_high of $signal_shapes signal wire shapes above M7, on $routed_nets routed nets"

# Padding: no flop, clock gate or five-pin cell has a neighbour closer
# than one site on either side. Filler may stand in the padding.
set padded [padded_masters]
foreach name $padded {
  set is_padded($name) 1
}
set by_row [dict create]
set padded_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set padded_cell [info exists is_padded([$master getName])]
  incr padded_cells $padded_cell
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $padded_cell [$inst getName]]
}
if {!$judged} {
  puts "SKIP padding: global placement, $illegal cells not legal yet"
} else {
  set close 0
  set examples {}
  dict for {y row} $by_row {
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      lassign [lindex $row [expr {$i - 1}]] left_x0 left_x1 left_padded left_name
      lassign [lindex $row $i] right_x0 right_x1 right_padded right_name
      set gap [expr {$right_x0 - $left_x1}]
      if {($left_padded || $right_padded) && $gap < $site_width} {
        incr close
        if {[llength $examples] < 5} {
          lappend examples "$left_name | $right_name ([um $gap] um at y [um $y])"
        }
      }
    }
  }
  result [expr {$close == 0 && $padded_cells > 0}] padding \
    "$padded_cells padded cells checked, $close neighbour pairs closer than one site ([um $site_width] um)[join [linsert $examples 0 {}] {, }]"
}

# Scan chains
# The chain file must match the netlist: every scan flop in one chain, SI
# from scan_in or the previous QN, scan_out from the last QN, SE from
# scan_en, one clock per chain, chains balanced. Repair may have put
# buffers on any of these nets, so each is traced back through buffers.
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[master_kind [[$inst getMaster] getName]] ne "buffer"} {
      return [list pin [$inst getName]/[[$driver getMTerm] getName]]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set chain_file $::env(BUILD_DIR)/scan/chains.txt
set scan_ok 1
set scan_detail ""
set problems 0
proc scan_problem {text} {
  global scan_ok scan_detail problems
  set scan_ok 0
  incr problems
  if {$problems <= 5} {
    append scan_detail "$text, "
  }
}
if {![file exists $chain_file]} {
  result 0 scan_chains "no chain file $chain_file"
} else {
  set file [open $chain_file]
  set chain -1
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)} $line -> chain clock length]} {
      set chain_clock($chain) $clock
      set chain_length($chain) $length
      set members($chain) {}
    } elseif {[regexp {^\s+[0-9]+ (\S+)} $line -> name]} {
      lappend members($chain) $name
    }
  }
  close $file

  set chain_count [array size members]
  if {$chain_count != $::env(SCAN_CHAINS)} {
    scan_problem "$chain_count chains"
  }
  set core_lengths {}
  set in_chain [dict create]
  foreach chain [lsort -integer [array names members]] {
    set expected [list port [[find_bus_port scan_in $chain] getName]]
    set clocks {}
    foreach name $members($chain) {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        scan_problem "$name missing"
        continue
      }
      dict incr in_chain $name
      if {[source_through_buffers [[$inst findITerm SI] getNet]] ne $expected} {
        scan_problem "chain $chain broken at $name"
      }
      if {[source_through_buffers [[$inst findITerm SE] getNet]] ne {port scan_en}} {
        scan_problem "$name SE not from scan_en"
      }
      set master [$inst getMaster]
      lappend clocks [clock_port [[$inst findITerm [[clock_mterm $master] getName]] getNet]]
      set expected [list pin $name/QN]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || $clocks ne $chain_clock($chain)} {
      scan_problem "chain $chain clocks {$clocks}"
    }
    if {$chain == $chain_count - 1} {
      if {$clocks ne "cfg_clk"} {
        scan_problem "last chain not cfg_clk"
      }
    } else {
      lappend core_lengths [llength $members($chain)]
      if {$clocks ne "clk"} {
        scan_problem "chain $chain not clk"
      }
    }
    if {[source_through_buffers [[find_bus_port scan_out $chain] getNet]] ne $expected} {
      scan_problem "scan_out\[$chain\] not driven from the last flop"
    }
    if {[llength $members($chain)] != $chain_length($chain)} {
      scan_problem "chain $chain length differs from its header"
    }
  }

  set unstitched 0
  set twice 0
  foreach inst [$block getInsts] {
    if {[master_kind [[$inst getMaster] getName]] ne "flop"} {
      continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      scan_problem "[$inst getName] is not a scan flop"
    }
    set count [expr {[dict exists $in_chain [$inst getName]] ? [dict get $in_chain [$inst getName]] : 0}]
    if {$count == 0} {
      incr unstitched
    } elseif {$count > 1} {
      incr twice
    }
  }
  if {$unstitched > 0 || $twice > 0} {
    scan_problem "$unstitched flops in no chain, $twice in two"
  }
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if {$longest - $shortest > 1} {
    scan_problem "clk chains from $shortest to $longest flops"
  }
  result $scan_ok scan_chains "$problems problems, ${scan_detail}$chain_count chains, clk chains of $shortest to $longest flops, cfg_clk chain of [llength $members([expr {$chain_count - 1}])]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $odb_file"
  exit 1
}
puts "check_floorplan: every check passed on $odb_file"
