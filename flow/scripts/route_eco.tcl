# Capacitance ECO on the routed and repaired design, at the slow corner
# A driver whose net's capacitance (wires from the extraction of this database, antenna diodes connected, plus pin
# loads) is within CAP_MARGIN percent of its Liberty limit, or over it, is swapped for the next drive strength of the
# same function whose limit leaves that margin. Only the swapped cells are legalized; their nets are listed for the
# routing stage (route_repair_route.tcl), which routes them again and keeps every other wire.
# The repair_design passes of the rounds left u_record_fifo.mouth_data[26] at 317.2 fF against 300 fF in route-7
# (sign-off's slow extraction). The second round's repair_design pass had it at 296 fF of wire (diodes disconnected),
# over its 25% margin, and left it as it was; why is not traced.
# Environment: IN_DB, OUT_DB, SDC, SPEF (slow, diodes connected), LIB_FILES_CORNER, DONT_USE_CELLS, CAP_MARGIN,
# TOUCHED (file of net names, written), PLATFORM_DIR, FLOW_DIR, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER

# Output pins' capacitance limits from the Liberty files: cell -> pin -> limit in pF
set limits [dict create]
foreach lib $::env(LIB_FILES_CORNER) {
  read_liberty $lib
  set file [open $lib]
  set cell ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell $pin $value
    }
  }
  close $file
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db_libs [[ord::get_db] getLibs]
read_spef $::env(SPEF)
set scene [sta::cmd_scene]
set margin [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]

proc ::drive_strength {master} {
  if {[regexp {^(.*)_([0-9]+)$} $master -> base size]} {
    return [list $base $size]
  }
  return [list $master ""]
}

# Drivers near or over their limits
set swaps {}
set checked 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $limits $master $pin_name]} {
      continue
    }
    incr checked
    set limit [dict get $limits $master $pin_name]
    set cap [expr {[sta::Net_capacitance [sta::find_net [$net getName]] $scene max] * 1e12}]
    if {$cap <= $limit * $margin} {
      continue
    }
    lassign [::drive_strength $master] base size
    set choice ""
    if {$size ne ""} {
      set sizes {}
      foreach lib $db_libs {
        foreach candidate [$lib getMasters] {
          lassign [::drive_strength [$candidate getName]] other other_size
          if {$other eq $base && $other_size ne "" && $other_size > $size
              && [dict exists $limits [$candidate getName] $pin_name]
              && [lsearch -exact $::env(DONT_USE_CELLS) [$candidate getName]] < 0} {
            lappend sizes [list $other_size [$candidate getName]]
          }
        }
      }
      foreach entry [lsort -integer -index 0 $sizes] {
        set name [lindex $entry 1]
        if {$cap <= [dict get $limits $name $pin_name] * $margin} {
          set choice $name
          break
        }
      }
    }
    puts [format "route_eco: %s/%s (%s) %.1f fF, limit %.1f fF -> %s" [$inst getName] $pin_name $master \
      [expr {$cap * 1000}] [expr {$limit * 1000}] [expr {$choice eq "" ? "no larger cell" : $choice}]]
    if {$choice eq ""} {
      error "route_eco: no drive strength of $master meets [format %.1f [expr {$cap * 1000}]] fF with the margin"
    }
    if {[$inst isDoNotTouch]} {
      error "route_eco: [$inst getName] is dont_touch"
    }
    lappend swaps [list $inst $choice]
  }
}
puts "route_eco: $checked driver pins checked, [llength $swaps] to swap, CAP_MARGIN $::env(CAP_MARGIN)%"
report_worst_slack -max

set touched [open $::env(TOUCHED) w]
if {[llength $swaps] > 0} {
  source $::env(FLOW_DIR)/scripts/fastroute.tcl
  global_route -allow_congestion
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_spef $::env(SPEF)
  set changed {}
  foreach entry $swaps {
    lassign $entry inst choice
    replace_cell [$inst getName] $choice
    lappend changed $inst
  }
  # Legalize the swapped cells only
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  set again [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set again [$net getName] 1
      }
    }
  }
  foreach name [dict keys $again] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $touched $name
  }
  puts "route_eco: [llength $changed] cells swapped, [dict size $again] nets to route again"
  report_worst_slack -max
}
close $touched
write_db $::env(OUT_DB)
