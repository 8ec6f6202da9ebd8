# Slew ECO at the SRAM inputs, on the routed design at the slow corner
# The repair_design passes of the rounds run with the antenna diodes disconnected (route_repair.tcl), so they do not
# see the wire and the pin of an SRAM input's diode. In route-9 that left u_shot_buffers.u_raw_b.u_macro/A_DIN[45]
# at 0.615 ns against the SRAMs' 0.5952 ns and the filter_a buffer's A_REN at 0.599 ns (sign-off's slow extraction).
# The driver of an SRAM input whose slew (wires from the extraction of this database, diodes connected) lies within
# SLEW_ECO_MARGIN percent of the limit, or over it, gets the next drive strength of the same function. Only the
# swapped cells are legalized; their nets are appended to TOUCHED for routing.
# The limit is the smallest max_transition that the SRAMs' Liberty files of the corner give a pin.
# Environment: IN_DB, OUT_DB, SDC, SPEF (slow, diodes connected), LIB_FILES_CORNER, DONT_USE_CELLS,
# SLEW_ECO_MARGIN, TOUCHED (file of net names, appended), PLATFORM_DIR

set limit ""
foreach lib $::env(LIB_FILES_CORNER) {
  read_liberty $lib
  if {![string match "*RM_IHPSG13_*" [file tail $lib]]} {
    continue
  }
  set file [open $lib]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  close $file
}
if {$limit eq ""} {
  error "route_slew: no SRAM max_transition in LIB_FILES_CORNER"
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db_libs [[ord::get_db] getLibs]
read_spef $::env(SPEF)
set bound [expr {$limit * (1.0 - $::env(SLEW_ECO_MARGIN) / 100.0)}]

proc ::drive_strength {master} {
  if {[regexp {^(.*)_([0-9]+)$} $master -> base size]} {
    return [list $base $size]
  }
  return [list $master ""]
}

set swaps [dict create]
set checked 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    incr checked
    set name "[$macro getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew <= $bound} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "route_slew: $name has no cell driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [::drive_strength $master] base size
    set choice ""
    if {$size ne ""} {
      set sizes {}
      foreach lib $db_libs {
        foreach candidate [$lib getMasters] {
          lassign [::drive_strength [$candidate getName]] other other_size
          if {$other eq $base && $other_size ne "" && $other_size > $size
              && [lsearch -exact $::env(DONT_USE_CELLS) [$candidate getName]] < 0} {
            lappend sizes [list $other_size [$candidate getName]]
          }
        }
      }
      if {[llength $sizes] > 0} {
        set choice [lindex [lsort -integer -index 0 $sizes] 0 1]
      }
    }
    puts [format "route_slew: %s %.4f ns, limit %.4f ns, driver %s (%s) -> %s" $name $slew $limit [$inst getName] \
      $master [expr {$choice eq "" ? "no larger cell" : $choice}]]
    if {$choice eq ""} {
      error "route_slew: no larger drive strength of $master"
    }
    if {[$inst isDoNotTouch]} {
      error "route_slew: [$inst getName] is dont_touch"
    }
    dict set swaps [$inst getName] $choice
  }
}
puts "route_slew: $checked SRAM inputs checked, [dict size $swaps] drivers to swap, limit $limit ns,\
  SLEW_ECO_MARGIN $::env(SLEW_ECO_MARGIN)%"

set touched [open $::env(TOUCHED) a]
if {[dict size $swaps] > 0} {
  set changed {}
  dict for {name choice} $swaps {
    replace_cell $name $choice
    lappend changed [$block findInst $name]
  }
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
    puts $touched $name
  }
  puts "route_slew: [llength $changed] cells swapped, [dict size $again] nets to route again"
}
close $touched
write_db $::env(OUT_DB)
