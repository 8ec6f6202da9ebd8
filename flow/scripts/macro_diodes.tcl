# Antenna diodes at the SRAMs: one sg13g2_antennanp beside each SRAM input and beside each cell input that an SRAM
# output drives
# The technology LEF's antenna rule, read on the GDS with the SRAMs' own wires and gates, counts a driver or a diode
# only from the metal that joins it. An SRAM input's gate sees its own wire (up to 41% of the limit) and the routed
# wire up to the first driver or diode; a cell input that an SRAM drives sees the routed wire, since the SRAM's
# driver joins it only through the SRAM's own metal. The flow's antenna check reads the SRAMs from their LEF and
# does not see either.
# Each diode records the pin that it protects (property antenna_pin, "instance/pin"). The first run, before global
# routing, places every diode. A later run on the routed database keeps each diode on its pin's net: repair that
# moved a pin to a new net, or gave an SRAM output a new load, gets the diode moved or a new one, and the nets that
# changed are listed for routing.
# Placement: an SRAM pin's diode just outside the pin edge's halo, at the pin's x; a load's diode next to its cell.
# Only the diodes move in legalization.
# Environment: IN_DB, OUT_DB; on a routed database also TOUCHED (file of net names, written), MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, FLOW_DIR

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  error "macro_diodes: no sg13g2_antennanp"
}
set routed [info exists ::env(TOUCHED)]
# The pin-edge halo, as floorplan.py draws it
set halo [expr {20 * $dbu}]
set diode_height [$master getHeight]

# Pins to protect: SRAM inputs, and cell inputs on SRAM output nets
set pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]
            && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
          lappend pins $load
        }
      }
    }
  }
}

proc ::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Diodes placed by an earlier run
set diode_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set property [odb::dbStringProperty_find $inst antenna_pin]
  if {$property ne "NULL"} {
    dict set diode_of [$property getValue] $inst
  }
}

# Spot for a pin's diode
proc ::diode_spot {iterm halo diode_height} {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set macro_box [$inst getBBox]
    set y_pin [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y_pin - [$macro_box yMin] < [$macro_box yMax] - $y_pin} {
      set y [expr {[$macro_box yMin] - $halo - $diode_height}]
    } else {
      set y [expr {[$macro_box yMax] + $halo}]
    }
  } else {
    set cell_box [$inst getBBox]
    set x [$cell_box xMax]
    set y [$cell_box yMin]
  }
  return [list $x $y]
}

if {$routed} {
  source $::env(FLOW_DIR)/scripts/fastroute.tcl
  global_route -allow_congestion
  global_route -start_incremental
}

set added {}
set moved {}
set kept 0
set again [dict create]
set index [llength [dict keys $diode_of]]
foreach iterm $pins {
  set name [::pin_name $iterm]
  set net [$iterm getNet]
  if {[dict exists $diode_of $name]} {
    set diode [dict get $diode_of $name]
    set diode_iterm [$diode findITerm A]
    set old [$diode_iterm getNet]
    if {$old eq $net} {
      incr kept
      continue
    }
    if {$old ne "NULL"} {
      dict set again [$old getName] 1
      $diode_iterm disconnect
    }
    $diode_iterm connect $net
    dict set again [$net getName] 1
    lappend moved $diode
  } else {
    while {[$block findInst "ANTENNA_SRAM_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "ANTENNA_SRAM_$index"]
    incr index
    odb::dbStringProperty_create $diode antenna_pin $name
    [$diode findITerm A] connect $net
    dict set diode_of $name $diode
    dict set again [$net getName] 1
    lappend added $diode
  }
  lassign [::diode_spot $iterm $halo $diode_height] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
puts "macro_diodes: [llength $pins] pins to protect, [llength $added] diodes added, [llength $moved] moved to their\
  pin's new net, $kept kept"

# Legalize the new and moved diodes only
set free [concat $added $moved]
set locked {}
if {[llength $free] > 0} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $free $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Distance from each diode to its pin, and supply pins
set farthest 0
set farthest_pin ""
foreach iterm $pins {
  set name [::pin_name $iterm]
  set diode [dict get $diode_of $name]
  if {[[$diode findITerm A] getNet] ne [$iterm getNet]} {
    error "macro_diodes: the diode of $name is not on its net"
  }
}
foreach iterm $pins {
  set name [::pin_name $iterm]
  set diode [dict get $diode_of $name]
  set box [$iterm getBBox]
  set diode_box [$diode getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$diode_box xMin] + [$diode_box xMax]) / 2)
                       + abs(([$box yMin] + [$box yMax]) / 2 - ([$diode_box yMin] + [$diode_box yMax]) / 2)) / double($dbu)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_pin $name
  }
}
set floating 0
foreach diode [dict values $diode_of] {
  foreach iterm [$diode getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts [format "macro_diodes: %d diodes in all, farthest from its pin %.1f um (Manhattan, %s)" \
  [dict size $diode_of] $farthest $farthest_pin]
if {$floating > 0} {
  error "macro_diodes: $floating diode supply pins on no net"
}

if {$routed} {
  global_route -end_incremental -allow_congestion
  set touched [open $::env(TOUCHED) w]
  foreach name [dict keys $again] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $touched $name
  }
  close $touched
  puts "macro_diodes: [dict size $again] nets to route again"
}
write_db $::env(OUT_DB)
