# One repair pass on the routed design, at one corner in one mode
# Parasitics are the routed wires' own, extracted with the platform's rules; nets that an earlier pass of the round
# changed are estimated from their global routes. Only new and resized cells are legalized, and every net whose pins
# changed is listed for the routing stage.
# Environment: IN_DB, OUT_DB, CORNER, SDC, REPAIR (design, hold or setup), LIB_FILES_CORNER, DONT_USE_CELLS,
# HOLD_SLACK_MARGIN, SETUP_SLACK_MARGIN, SLEW_MARGIN, CAP_MARGIN, SPEF (the routed wires at this corner),
# TOUCHED (file of net names, appended), MIN_ROUTING_LAYER, MAX_ROUTING_LAYER

foreach lib $::env(LIB_FILES_CORNER) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Antenna diodes count as fanout for the resizer: a repair_design pass with them split the reset tree's nets into
# buf_1 chains (trial eco-1, recovery -2.03 ns). For that pass they are disconnected, and connected again afterwards
# to the nets that they were on; the routing stage checks and repairs antennas on the new routes.
set diodes {}
if {$::env(REPAIR) eq "design"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend diodes [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}

# Global routes for the resizer's buffer trees and its incremental updates (without a router it crashes in
# addDirtyNet, and the stored guides miss the antenna diodes); the routing stage judges congestion
source $::env(FLOW_DIR)/scripts/fastroute.tcl
global_route -allow_congestion
global_route -start_incremental

# Parasitics: extraction for the routed nets (route_extract.tcl, in a session of its own), global routes for the
# nets that earlier passes of the round changed (they have no wires). With placement estimates in their place,
# route-5's second round judged place14069's output (seven loads over 530 um) at 33 fF and the path from rec_ready
# to the FIFO's rec_data[21] at +1.11 ns; routed, the net had 277 fF and the path -0.75 ns.
estimate_parasitics -global_routing
read_spef $::env(SPEF)
# Hold passes estimate the nets that they change from their global routes, which the incremental router keeps up
# to date. Buffering cannot build its trees from those routes on the routed database (RSZ-0074 on some nets whose
# pins share a routing cell), so the design and setup passes estimate the nets that they create from placement; the
# next pass of the round estimates them from their global routes, and the round ends with a second setup pass.
if {$::env(REPAIR) eq "hold"} {
  est::set_parasitics_src global_routing
} else {
  est::set_parasitics_src placement
}
puts "route_repair: $::env(CORNER) corner, [file tail $::env(SDC)], $::env(REPAIR), [llength $diodes] diodes disconnected"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells and net pins before repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc ::net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [::net_pins $net]
  }
}

if {$::env(REPAIR) eq "design"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
} elseif {$::env(REPAIR) eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  # Buffering first; on some nets it stops with RSZ-0074 (no route tree from the global routes), and the pass then
  # goes on with sizing alone from where it stopped
  set sizing [list -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal]
  if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_gate_cloning \
                -skip_buffer_removal -verbose} message]} {
    puts "route_repair: buffering stopped ($message); sizing only"
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$sizing -verbose
  }
}

# Legalize the new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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

# Nets to route again: new pins, or a cell that is new, resized or moved
set again [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [::net_pins $net]} {
    dict set again $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set again [$net getName] 1
    }
  }
}
set touched [open $::env(TOUCHED) a]
foreach name [dict keys $again] {
  puts $touched $name
}
close $touched
puts "route_repair: [llength $changed] new or resized cells, [dict size $again] nets to route again"
foreach entry $diodes {
  lassign $entry iterm name
  $iterm connect [$block findNet $name]
}

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUT_DB)
