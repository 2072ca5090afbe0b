# Hand-off views of the final database: abstract, timing models, constraints

# Each session writes one view (VIEW lef, lib or sdc). A timing model gets
# a session with only its own corner (VIEW_CORNER) loaded, because with
# several corners loaded the model takes its arcs from the slowest one. The
# constraints of each mode (VIEW_MODE) are written with both the slow and
# the fast corner loaded, as the flow reads them.
set view $::env(VIEW)
if {$view eq "lib"} {
  set ::flow_corners [list $::env(VIEW_CORNER)]
} elseif {$view eq "sdc"} {
  set ::flow_corners {slow fast}
} elseif {$view eq "lef"} {
  set ::flow_corners {slow}
} else {
  error "views.tcl: unknown view '$view'"
}

source flow/common.tcl
source flow/rules.tcl

set final_db $::env(FINAL_DB)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $final_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]

# Constraints after the clock tree
# scan_en free is a flow setting only, so it stays unset here and the views
# carry the same case analysis as sign-off.
proc read_final_constraints {mode} {
  foreach corner $::flow_corners {
    set spef [file rootname $::final_db].$corner.spef
    if {![file exists $spef]} {
      utl::error FLW 401 "No parasitics $spef for the $corner corner."
    }
    read_spef -corner $corner $spef
  }
  set ::MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# Constraints of one mode
# write_sdc gives every constraint with its values and objects resolved, so
# the file reads without the repository. It is checked for a command that
# would still reach outside it.
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_final_constraints $mode
  set sdc_file $handoff_dir/$::design.$mode.sdc
  write_sdc -no_timestamp $sdc_file
  set outside [regexp -all -line -inline {^\s*(source|read_sdc|package|namespace|proc)\M.*$} [read_text $sdc_file]]
  if {[llength $outside] > 0} {
    utl::error FLW 420 "$sdc_file is not standalone: [lindex $outside 0]"
  }
  utl::info FLW 402 "Wrote $sdc_file."
  exit
}

# Timing model of one corner
if {$view eq "lib"} {
  # The chip drives the inputs. The block's own input driver would add its
  # delay to every arc from the clock port, so the constraints leave it out
  # when timing_model is set, and the session stops if one is still there.
  # The writer also adds each output's set_load to every load of its
  # table, so the outputs are cleared and the parasitics read again, since
  # a load set after them is timed wrongly until they are.
  set corner $::env(VIEW_CORNER)
  set ::timing_model 1
  read_final_constraints func
  set_load 0 [all_outputs]
  read_spef -corner $corner [file rootname $::final_db].$corner.spef
  set constraints_file $handoff_dir/$::design.$corner.model.sdc
  write_sdc -no_timestamp $constraints_file
  set constraints [read_text $constraints_file]
  file delete $constraints_file
  if {[string first set_driving_cell $constraints] >= 0} {
    utl::error FLW 403 "The constraints still set an input driver with timing_model set."
  }
  foreach {line value} [regexp -all -line -inline {^set_load\s+(?:-\S+\s+)*([-0-9.]+)\s.*$} $constraints] {
    if {$value != 0} {
      utl::error FLW 425 "The constraints still load an output: $line"
    }
  }

  set lib_file $handoff_dir/${::design}_$corner.lib
  set raw_lib $handoff_dir/${::design}_$corner.raw.lib
  write_timing_model -library_name ${::design}_$corner -cell_name $::design $raw_lib

  # Supply pins
  # The writer gives the supply ports as plain inputs. They become pg_pin
  # groups on the library's voltage map, as in the kit's cell views, so
  # that a tool reading the model with the abstract finds the same supplies.
  set text [read_text $raw_lib]
  if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.eE+-]+)\s*;} $text -> indent voltage]} {
    utl::error FLW 421 "$raw_lib states no nominal voltage."
  }
  set voltage_lines {}
  foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pattern [format {\n(\s*)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
    if {![regexp $pattern $text -> pin_indent]} {
      utl::error FLW 422 "$raw_lib has no plain pin for the supply $name."
    }
    set group [format "\n%spg_pin(\"%s\") \{\n%s  pg_type : %s;\n%s  voltage_name : \"%s\";\n%s\}" \
      $pin_indent $name $pin_indent $pg_type $pin_indent $name $pin_indent]
    regsub $pattern $text [string map {\\ \\\\ & \\&} $group] text
    lappend voltage_lines "${indent}voltage_map ($name, $level);"
  }
  if {[llength $voltage_lines] != 2} {
    utl::error FLW 423 "Expected two supplies, found [llength $voltage_lines]."
  }
  regsub {\n(\s*)nom_voltage\s*:[^;]*;} $text "&\n[join $voltage_lines \n]" text
  write_text $lib_file $text
  file delete $raw_lib
  utl::info FLW 404 "Wrote $lib_file with supply pins [join [lmap line $voltage_lines {lindex [regexp -inline {\(([^,]+),} $line] 1}] {, }]."
  exit
}

# Abstract
# The writer obstructs every layer that the block uses over the whole
# outline, reserved tracks included. M6 and M7 are written again as bands
# between the reserved tracks. A band ends one spacing from the wire on the
# reserved track, which is exactly the edge of the block's wires on the
# next track. DESIGNRULEWIDTH lets the chip's router space its wire from a
# band as from a single wire, since the bands are wide and the wide-wire
# spacing would leave the reserved track unusable.
# The supply pin layer (M9) holds nothing but the supply straps, which are
# the pins, so it gets no obstruction and the chip's grid can land on the
# straps. Implant and other layers that no router reads are left out.
set raw_lef $handoff_dir/$::design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [dict keys $supply_layers]

set die [$block getDieArea]
set bands {}
foreach layer_name $::reserved_track_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {$horizontal} {
    set start [$die yMin]
    set end [$die yMax]
  } else {
    set start [$die xMin]
    set end [$die xMax]
  }
  foreach track [reserved_tracks $layer_name] {
    if {$track - $clearance > $start} {
      dict lappend bands $layer_name [list $start [expr {$track - $clearance}]]
    }
    set start [expr {$track + $clearance}]
  }
  if {$end > $start} {
    dict lappend bands $layer_name [list $start $end]
  }
}

proc microns {value} {
  format "%.*f" $::digits [expr {double($value) / $::dbu}]
}

set band_lines {}
dict for {layer_name layer_bands} $bands {
  set layer [$tech findLayer $layer_name]
  lappend band_lines "    LAYER $layer_name DESIGNRULEWIDTH [microns [$layer getWidth]] ;"
  foreach band $layer_bands {
    lassign $band low high
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set box [list [$die xMin] $low [$die xMax] $high]
    } else {
      set box [list $low [$die yMin] $high [$die yMax]]
    }
    lappend band_lines "     RECT  [join [lmap value $box {microns $value}]] ;"
  }
}

set stream [open $raw_lef]
set raw_lines [split [read $stream] \n]
close $stream
set lines {}
set in_obstructions 0
set dropped 0
set obstruction_sections 0
foreach line $raw_lines {
  if {!$in_obstructions} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
      set skip 0
      incr obstruction_sections
    }
    lappend lines $line
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    lappend lines {*}$band_lines $line
    set in_obstructions 0
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    set skip [expr {$layer eq "NULL" || [$layer getType] ne "ROUTING" \
      || $layer_name in $::reserved_track_layers || $layer_name in $supply_layers}]
  }
  if {$skip} {
    incr dropped
  } else {
    lappend lines $line
  }
}
if {$obstruction_sections != 1} {
  utl::error FLW 405 "Expected one OBS section in $raw_lef, found $obstruction_sections."
}
set lef_file $handoff_dir/$::design.lef
set checked_lef $handoff_dir/$::design.unchecked.lef
set stream [open $checked_lef w]
puts -nonewline $stream [join $lines \n]
close $stream
file delete $raw_lef
set band_count 0
dict for {layer_name layer_bands} $bands {
  incr band_count [llength $layer_bands]
}
utl::info FLW 406 "Dropped $dropped obstruction lines (M6, M7, [join $supply_layers {, }] and non-routing layers) and wrote $band_count M6 and M7 bands."

# Abstract check
# The abstract is read back as a library. No M6 or M7 obstruction may come
# within one spacing of a reserved track's wire, every M6 and M7 shape of
# the block must lie within one obstruction rectangle, every supply layer
# shape within a supply pin, every other layer the block uses must be
# obstructed over the whole outline, and every pin must keep its shapes.
read_lef -library $checked_lef
set master [[ord::get_db] findMaster $::design]
if {$master eq "NULL"} {
  utl::error FLW 407 "The abstract has no macro $::design."
}

set failures 0
proc flag {message} {
  incr ::failures
  if {$::failures <= 20} {
    utl::warn FLW 408 $message
  }
}

set obstruction_boxes {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  dict lappend obstruction_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$layer getName] in $::reserved_track_layers && [$box getDesignRuleWidth] != [$layer getWidth]} {
    flag "An obstruction on [$layer getName] has no design rule width of one wire."
  }
}

# Obstructions near reserved tracks
foreach layer_name $::reserved_track_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set tracks [lsort -integer [reserved_tracks $layer_name]]
  set touching 0
  set count 0
  if {[dict exists $obstruction_boxes $layer_name]} {
    foreach box [dict get $obstruction_boxes $layer_name] {
      lassign $box x1 y1 x2 y2
      set low [expr {$horizontal ? $y1 : $x1}]
      set high [expr {$horizontal ? $y2 : $x2}]
      set first [lsearch -sorted -integer -bisect $tracks [expr {$low - $clearance}]]
      for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$track - $clearance >= $high} {
          break
        }
        if {$track + $clearance > $low} {
          incr touching
        }
      }
      incr count
    }
  }
  if {$count == 0} {
    flag "The abstract has no obstruction on $layer_name."
  }
  if {$touching > 0} {
    flag "$layer_name obstructions come within one spacing of a reserved track in $touching places."
  }
  dict set reserved_summary $layer_name [list $count $touching [llength $tracks]]
}

# Shapes of the block by layer
# Wires, supply wires with their vias, and pins. A patch is taken as one
# wire width around its anchor point, because the Tcl binding gives no
# patch offsets. Shapes on M6, M7 and the supply pin layer are kept for
# the containment checks, and the other layers are only recorded as used.
set used_layers {}
set shapes {}
proc add_shape {layer x1 y1 x2 y2 owner} {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  dict set ::used_layers $name 1
  if {$name in $::reserved_track_layers || $name in $::supply_layers} {
    dict lappend ::shapes $name [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
      [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] $owner]
  }
}

proc add_via {via x y owner} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      add_shape $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
    }
  }
}

set decoder [odb::dbWireDecoder]
set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set point_codes [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
set via_codes [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  set owner [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set last {}
    set width 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $path_codes} {
        set last {}
        set width [[$decoder getLayer] getWidth]
      } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
        set layer_rule [$decoder getRule]
        if {$layer_rule ne "NULL"} {
          set width [$layer_rule getWidth]
        }
      } elseif {$opcode in $point_codes} {
        lassign [$decoder getPoint] x y
        set layer [$decoder getLayer]
        set half [expr {$width / 2}]
        if {[llength $last] == 3 && [lindex $last 2] eq $layer} {
          lassign $last x0 y0
          add_shape $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
            [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}] $owner
        }
        set last [list $x $y $layer]
      } elseif {$opcode in $via_codes} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        add_via $via $x $y $owner
        set last [lreplace $last 2 2 [$decoder getLayer]]
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        lassign $last x y
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        add_shape $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] \
          "$owner (patch)"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        add_via $via $x $y $owner
      } else {
        add_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $owner
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"
    }
  }
}

# M6 and M7 shapes under obstructions
# Each shape must lie within a single rectangle. The bands never abut, so
# this is the same as lying within their union.
foreach layer_name $::reserved_track_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set boxes {}
  if {[dict exists $obstruction_boxes $layer_name]} {
    set boxes [lsort -integer -index [expr {$horizontal ? 1 : 0}] [dict get $obstruction_boxes $layer_name]]
  }
  set starts [lmap box $boxes {lindex $box [expr {$horizontal ? 1 : 0}]}]
  set layer_shapes {}
  if {[dict exists $shapes $layer_name]} {
    set layer_shapes [dict get $shapes $layer_name]
  }
  set uncovered 0
  foreach shape $layer_shapes {
    lassign $shape x1 y1 x2 y2 owner
    set index [lsearch -sorted -integer -bisect $starts [expr {$horizontal ? $y1 : $x1}]]
    set covered 0
    for {} {$index >= 0} {incr index -1} {
      lassign [lindex $boxes $index] bx1 by1 bx2 by2
      if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
        set covered 1
        break
      }
      if {($horizontal ? $by2 : $bx2) < ($horizontal ? $y1 : $x1)} {
        break
      }
    }
    if {!$covered} {
      incr uncovered
      flag [format "%s shape of %s (%s %s %s %s) is not under an obstruction." $layer_name $owner \
        [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
    }
  }
  dict set covered_summary $layer_name [list [llength $layer_shapes] $uncovered]
}

# Supply pin layer
# Every shape of the block there must lie within one supply pin rectangle,
# and the layer must carry no obstruction.
set supply_boxes {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend supply_boxes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach layer_name $supply_layers {
  if {[dict exists $obstruction_boxes $layer_name]} {
    flag "The supply pin layer $layer_name carries obstructions."
  }
  set boxes {}
  if {[dict exists $supply_boxes $layer_name]} {
    set boxes [dict get $supply_boxes $layer_name]
  }
  set layer_shapes {}
  if {[dict exists $shapes $layer_name]} {
    set layer_shapes [dict get $shapes $layer_name]
  }
  set outside 0
  foreach shape $layer_shapes {
    lassign $shape x1 y1 x2 y2 owner
    set covered 0
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr outside
      flag [format "%s shape of %s (%s %s %s %s) is not within a supply pin." $layer_name $owner \
        [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
    }
  }
  utl::info FLW 424 [format "%s: %d supply pin rectangles, %d of %d block shapes outside them." \
    $layer_name [llength $boxes] $outside [llength $layer_shapes]]
}

# Other layers
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set full_layers {}
dict for {layer_name used} $used_layers {
  if {$layer_name in $::reserved_track_layers || $layer_name in $supply_layers} {
    continue
  }
  if {![dict exists $obstruction_boxes $layer_name] || $die_box ni [dict get $obstruction_boxes $layer_name]} {
    flag "$layer_name is used by the block but not obstructed over the whole outline."
  } else {
    lappend full_layers $layer_name
  }
}

# Pins
set pins 0
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    flag "Pin [$bterm getName] is missing from the abstract."
    continue
  }
  set pin_boxes [lsort [lmap box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set port_boxes [lsort [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  if {$pin_boxes ne $port_boxes} {
    flag "Pin [$bterm getName] has other shapes in the abstract."
  }
  incr pins
}

foreach layer_name $::reserved_track_layers {
  lassign [dict get $reserved_summary $layer_name] count touching tracks
  lassign [dict get $covered_summary $layer_name] checked uncovered
  utl::info FLW 409 [format "%s: %d obstruction bands, %d within one spacing of the %d reserved tracks, %d of %d block shapes outside them." \
    $layer_name $count $touching $tracks $uncovered $checked]
}
utl::info FLW 410 "Obstructed over the whole outline: [join [lsort $full_layers] {, }]. $pins pins checked."
if {$failures > 0} {
  utl::error FLW 411 "The abstract fails $failures checks, kept as $checked_lef."
}
file rename -force $checked_lef $lef_file
utl::info FLW 412 "Wrote $lef_file."
