# Clock muxes at the centroid of their sinks, before the tree is built
# The ADC clocks run on a buffered trunk from the west pins to the core mux (the two clock gates, the OR and the
# scan mux); the tree below the mux then has the same depth to every core sink. The fab_clk scan mux goes to the
# centroid of the fab_clk sinks in the same way.

set block [ord::get_db_block]

proc ::clock_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centroid of the instances on a clock net, the driver left out
proc ::clock_sink_centroid {net} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [::clock_centre [$iterm getInst]] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {$count == 0} {
    error "clock_mux_place: no sink on [$net getName]"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Move instances to one point; detailed placement then finds the nearest free sites
proc ::clock_move {names x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock_mux_place: no instance $name"
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    puts [format "clock_mux_place: %s to (%.1f, %.1f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

set dbu [$block getDbUnitsPerMicron]
set core_mux [$block findInst u_clock_reset.u_core_scan_mux.u_cell]
set fab_mux [$block findInst u_clock_reset.u_fab_scan_mux.u_cell]
if {$core_mux eq "NULL" || $fab_mux eq "NULL"} {
  error "clock_mux_place: scan mux cells not found"
}

lassign [::clock_sink_centroid [[$core_mux findITerm X] getNet]] core_x core_y core_count
puts [format "clock_mux_place: %d core sinks, centroid (%.1f, %.1f) um" $core_count \
  [expr {double($core_x) / $dbu}] [expr {double($core_y) / $dbu}]]
# The clock gates and OR of the ADC clocks sit with the mux, and so do the other flops on the ADC clocks (the enable
# chains and their reset synchronizers), so that the trunk from the west pins has no branch
set core_cells {u_clock_reset.u_core_scan_mux.u_cell u_clock_reset.u_core_clock_or.u_cell
                u_clock_reset.u_hr_clock_gate.u_cell u_clock_reset.u_lr_clock_gate.u_cell}
foreach inst [$block getInsts] {
  if {[string match "u_clock_reset.u_hr_enable_sync.*" [$inst getName]] ||
      [string match "u_clock_reset.u_lr_enable_sync.*" [$inst getName]] ||
      [string match "u_clock_reset.u_adc_hr_reset_sync.*" [$inst getName]] ||
      [string match "u_clock_reset.u_adc_lr_reset_sync.*" [$inst getName]]} {
    if {[[$inst getMaster] isSequential]} {
      lappend core_cells [$inst getName]
    }
  }
}
::clock_move $core_cells $core_x $core_y

lassign [::clock_sink_centroid [[$fab_mux findITerm X] getNet]] fab_x fab_y fab_count
puts [format "clock_mux_place: %d fab_clk sinks, centroid (%.1f, %.1f) um" $fab_count \
  [expr {double($fab_x) / $dbu}] [expr {double($fab_y) / $dbu}]]
::clock_move {u_clock_reset.u_fab_scan_mux.u_cell} $fab_x $fab_y

detailed_placement
foreach name [concat $core_cells u_clock_reset.u_fab_scan_mux.u_cell] {
  lassign [::clock_centre [$block findInst $name]] x y
  puts [format "clock_mux_place: %s placed at (%.1f, %.1f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
