# One planted defect in a copy of a database, for scripts/plant_faults.sh

source flow/common.tcl
source flow/rules.tcl

set defect $::env(PLANT_DEFECT)
set output $::env(PLANT_OUTPUT)
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Straight segments of a routed wire: {layer x0 y0 x1 y1}
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if {[llength $last] == 3 && [lindex $last 2] eq $layer} {
        lappend segments [list $layer {*}[lrange $last 0 1] $x $y]
      }
      set last [list $x $y $layer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {[llength $last] == 3} {
        set last [lreplace $last 2 2 [[$decoder getLayer] getName]]
      }
    }
  }
  return $segments
}

# A new wire for a net, one path for each segment
proc write_segments {net segments} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
  }
  $encoder end
}

switch $defect {
  trunk {
    # The trunk net with the most M6 and M7 wire, every segment of it laid
    # on M4 instead, vias dropped
    read_constraints
    set longest 0
    foreach name [lindex [clock_trunk_nets] 0] {
      set net [$block findNet $name]
      if {[$net getWire] eq "NULL"} {
        continue
      }
      set length 0
      foreach segment [wire_segments [$net getWire]] {
        lassign $segment layer x0 y0 x1 y1
        if {$layer in {M6 M7}} {
          incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
      }
      if {$length > $longest} {
        set longest $length
        set victim $net
      }
    }
    set segments [lmap segment [wire_segments [$victim getWire]] {lreplace $segment 0 0 M4}]
    write_segments $victim $segments
    puts [format "PLANTED trunk net %s: %.1f um of M6 and M7 wire moved to M4" \
      [$victim getName] [expr {double($longest) / $dbu}]]
  }

  reserved {
    # A 2 um M6 wire on the middle reserved M6 track, at the middle of the
    # die, on a net of its own
    set positions [reserved_tracks M6]
    set track [lindex $positions [expr {[llength $positions] / 2}]]
    set die [$block getDieArea]
    set net [odb::dbNet_create $block planted_reserved]
    if {[[$tech findLayer M6] getDirection] eq "HORIZONTAL"} {
      set middle [expr {([$die xMin] + [$die xMax]) / 2}]
      write_segments $net [list [list M6 [expr {$middle - $dbu}] $track [expr {$middle + $dbu}] $track]]
    } else {
      set middle [expr {([$die yMin] + [$die yMax]) / 2}]
      write_segments $net [list [list M6 $track [expr {$middle - $dbu}] $track [expr {$middle + $dbu}]]]
    }
    puts [format "PLANTED M6 wire of 2 um on the reserved track at %.3f um (net planted_reserved)" \
      [expr {double($track) / $dbu}]]
  }

  skew {
    # The clock buffer that drives the most register clock pins, on BUFx2
    set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set most 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {[master_kind $master_name] ne "buffer"} {
        continue
      }
      set sinks 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && [master_kind [[[$load getInst] getMaster] getName]] eq "flop"} {
              incr sinks
            }
          }
        }
      }
      if {$sinks > $most} {
        set most $sinks
        set victim $inst
        set victim_master $master_name
      }
    }
    $victim setDoNotTouch 0
    $victim swapMaster $weak
    $victim setDoNotTouch 1
    puts "PLANTED clock buffer [$victim getName] ($most register clock pins) swapped from $victim_master to BUFx2_ASAP7_75t_R"
  }

  floorplan {
    # The SRAM of bank 0, lane 0 moved 2.16 um west of its place
    set victim [$block findInst {u_payload_buffer.gen_bank\[0\].gen_lane\[0\].u_sram.u_ram}]
    lassign [$victim getLocation] x y
    $victim setPlacementStatus PLACED
    $victim setLocation [expr {$x - round(2.16 * $dbu)}] $y
    $victim setPlacementStatus FIRM
    puts "PLANTED SRAM [$victim getName] moved 2.16 um west"
  }

  padding {
    # The first padded cell, row by row from the south-west, that stands
    # exactly one site from a cell on its west, moved west to abut it. The
    # filler in the gap is removed.
    foreach name [padded_masters] {
      set is_padded($name) 1
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        dict lappend rows [[$inst getBBox] yMin] $inst
      }
    }
    set victim ""
    foreach y [lsort -integer [dict keys $rows]] {
      set cells {}
      set fillers {}
      foreach inst [dict get $rows $y] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
          lappend fillers $inst
        } else {
          lappend cells [list [[$inst getBBox] xMin] $inst]
        }
      }
      set cells [lsort -integer -index 0 $cells]
      for {set i 1} {$i < [llength $cells] && $victim eq ""} {incr i} {
        set left [lindex $cells [expr {$i - 1}] 1]
        set right [lindex $cells $i 1]
        if {[info exists is_padded([[$right getMaster] getName])] && [$right getPlacementStatus] eq "PLACED"
            && [[$right getBBox] xMin] - [[$left getBBox] xMax] == $site_width} {
          set victim $right
          set neighbour $left
          set row_fillers $fillers
        }
      }
      if {$victim ne ""} {
        break
      }
    }
    if {$victim eq ""} {
      error "no padded cell one site from its neighbour"
    }
    lassign [$victim getLocation] x y
    $victim setLocation [expr {$x - $site_width}] $y
    set box [$victim getBBox]
    set removed 0
    foreach filler $row_fillers {
      set filler_box [$filler getBBox]
      if {[$filler_box xMax] > [$box xMin] && [$filler_box xMin] < [$box xMax]} {
        odb::dbInst_destroy $filler
        incr removed
      }
    }
    puts [format "PLANTED %s (%s) moved %.3f um west to abut %s, %d filler cells removed" \
      [$victim getName] [[$victim getMaster] getName] [expr {double($site_width) / $dbu}] [$neighbour getName] $removed]
  }

  keep-out {
    # The first placed buffer moved into the keep-out west of the SRAM of
    # bank 0, lane 0, half the halo from its edge
    set sram [$block findInst {u_payload_buffer.gen_bank\[0\].gen_lane\[0\].u_sram.u_ram}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    set victim ""
    foreach inst [$block getInsts] {
      if {[master_kind [[$inst getMaster] getName]] eq "buffer" && [$inst getPlacementStatus] eq "PLACED"} {
        set victim $inst
        break
      }
    }
    set sram_box [$sram getBBox]
    set x [expr {[$sram_box xMin] - round($::env(SRAM_HALO) * $dbu / 2) - [[$victim getMaster] getWidth]}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {[$sram_box yMin] + $row_height}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    $victim setLocation $x $y
    puts [format "PLANTED %s (%s) moved to (%.3f, %.3f) um, %.3f um west of %s" \
      [$victim getName] [[$victim getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double([$sram_box xMin] - [[$victim getBBox] xMax]) / $dbu}] [$sram getName]]
  }

  default {
    error "unknown defect $defect"
  }
}

write_db $output
