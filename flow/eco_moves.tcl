# ECO moves that keep the routed wiring: threshold-flavour swaps, and the
# clock sinks that the tree hung on a branch buffer
#
# A flavour swap keeps the footprint and the pins of a cell, so the routed
# wires and the extracted parasitics stay valid and the slack after a swap is
# the extracted slack. Sourced by flow/eco.tcl.

# Name of the same cell in another flavour (R, L or SL), or "" without one
proc flavour_variant {master_name flavour} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$flavour" variant]} {
    return ""
  }
  if {[[ord::get_db] findMaster $variant] eq "NULL"} {
    return ""
  }
  return $variant
}

proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# Instances that drive a pin of a path, clock network and dont_touch cells
# left out
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port] || [sta::is_clock $pin]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Worst setup slack at the slow corner, in ps
proc slow_setup_wns {} {
  expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}
}

# Setup repair by flavour swaps alone. Each pass takes the paths under the
# margin at the slow corner, worst first, and moves every RVT cell on them
# to LVT; once a path has no RVT cell left, its LVT cells go to SLVT. Hold
# is repaired afterwards by the ECO round. Returns the number of swaps.
proc swap_for_setup {margin_ps max_passes} {
  set swaps 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set moves {}
    foreach path_end $ends {
      set cells [path_cells $path_end]
      set target L
      set candidates [lmap inst $cells {expr {[flavour_of [[$inst getMaster] getName]] eq "R" ? $inst : [continue]}}]
      if {[llength $candidates] == 0} {
        set target SL
        set candidates [lmap inst $cells {expr {[flavour_of [[$inst getMaster] getName]] eq "L" ? $inst : [continue]}}]
      }
      foreach inst $candidates {
        set variant [flavour_variant [[$inst getMaster] getName] $target]
        if {$variant ne ""} {
          dict set moves [$inst getName] $variant
        }
      }
    }
    if {[dict size $moves] == 0} {
      break
    }
    dict for {name variant} $moves {
      replace_cell [get_cells $name] [lindex [get_lib_cells $variant] 0]
    }
    incr swaps [dict size $moves]
    utl::info FLW 311 [format "Flavour pass %d: %d paths under %.0f ps, %d cells swapped, worst setup now %.1f ps." \
      $pass [llength $ends] $margin_ps [dict size $moves] [slow_setup_wns]]
  }
  return $swaps
}

# Pins over their slew limit, from the check report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "slew report names an unknown pin $name"
      }
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return $pins
}

# Slew repair by flavour swaps: the driver of each pin over its limit at the
# slow corner goes one flavour faster. Returns the number of swaps.
proc swap_for_slew {max_passes} {
  set swaps 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set moves {}
    foreach pin [slew_violators] {
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      set drivers [sta::net_driver_pins $net]
      foreach driver $drivers {
        if {[$driver is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set target [dict get {R L L SL SL ""} [flavour_of $master]]
        if {$target eq ""} {
          continue
        }
        set variant [flavour_variant $master $target]
        if {$variant ne ""} {
          dict set moves [$inst getName] $variant
        }
      }
    }
    if {[dict size $moves] == 0} {
      break
    }
    dict for {name variant} $moves {
      replace_cell [get_cells $name] [lindex [get_lib_cells $variant] 0]
    }
    incr swaps [dict size $moves]
    utl::info FLW 312 "Slew pass $pass: [dict size $moves] drivers swapped."
  }
  return $swaps
}

# Slew repair by splitting: each net that still has a pin over its slew
# limit after the flavour swaps gets its loads cut into groups of at most
# 20 along x, and each group its own buffer at the group's centre. On run
# 16 the far loads of one 83-load net read 334 ps at the slow corner even
# with its driver sized from BUFx5 to BUFx12, because the wire, not the
# driver, set the slew. repair_design was tried here first and stopped with
# RSZ-0074 on a buffer that it had itself inserted during the incremental
# global route, so the buffers are inserted without timing in between and
# routed by the round. Returns the number of buffers inserted.
set ::slew_buffers 0
proc split_for_slew {buffer_cell} {
  set nets {}
  foreach pin [slew_violators] {
    set net [$pin net]
    if {$net eq "NULL" || [sta::is_clock $pin]} {
      continue
    }
    dict set nets [get_full_name $net] 1
  }
  set inserted 0
  foreach name [dict keys $nets] {
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net eq "NULL" || [$db_net isSpecial]} {
      continue
    }
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [$iterm getName]]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 19) / 20}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load x y pin_name
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins $pin_name]
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
      incr ::slew_buffers
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pins -location $location \
        -buffer_name eco_slew$::slew_buffers -net_name eco_slew_net$::slew_buffers
      incr inserted
    }
    utl::info FLW 314 "Slew: net $name split into $groups groups of at most $size loads."
  }
  return $inserted
}

proc dont_use_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock sinks on branch nets
# The tool's local trees can hang a register on a branch buffer that also
# drives leaf buffers; on run 07 one SRAM input register of bank 1 was
# clocked 46 ps before every other sink. Each such register moves to the
# leaf net below that branch whose driver lies nearest to it. Returns the
# nets whose wires must be routed again.
proc clock_tree_buffer {inst} {
  expr {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Leaf nets below a clock net: nets of tree buffers that drive no tree buffer
proc leaf_nets_below {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set children {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [clock_tree_buffer $inst]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend children $out
        }
      }
    }
    if {[llength $children] == 0} {
      if {$current ne $net} {
        lappend leaves $current
      }
    } else {
      lappend queue {*}$children
    }
  }
  return $leaves
}

proc move_branch_sinks {} {
  set touched {}
  set moved 0
  foreach net [$::block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![clock_tree_buffer [$driver getInst]]} {
      continue
    }
    set sinks {}
    set branch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_tree_buffer $inst]} {
        set branch 1
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks $iterm
      }
    }
    if {!$branch || [llength $sinks] == 0} {
      continue
    }
    set leaves [leaf_nets_below $net]
    if {[llength $leaves] == 0} {
      continue
    }
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      set best ""
      set best_distance inf
      foreach leaf $leaves {
        lassign [[[net_driver $leaf] getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      utl::info FLW 313 "Clock sink [[$sink getInst] getName] moved from branch net [$net getName]\
        to leaf net [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver."
      $sink disconnect
      $sink connect $best
      dict set touched [$net getName] $net
      dict set touched [$best getName] $best
      incr moved
    }
  }
  return $touched
}
