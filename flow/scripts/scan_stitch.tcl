# Scan chains stitched by location after global placement
# Eight chains of equal length: chains 0 to 5 hold core flops only; chains 6 and 7 hold every fab_clk flop, topped
# up with the easternmost core flops ahead of a lockup latch, so that each chain ends on its own tree.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# The flow sources hooks inside a procedure, so the tree roots that clock_tree reads are namespace variables
set ::scan_core_root [[[$block findInst u_clock_reset.u_core_scan_mux.u_cell] findITerm X] getNet]
set ::scan_fabric_root [[[$block findInst u_clock_reset.u_fab_scan_mux.u_cell] findITerm X] getNet]

# Tree of a clock net: back through buffers, inverters and clock gates to a scan mux output
proc clock_tree {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $::scan_core_root} {
      return core
    }
    if {$net eq $::scan_fabric_root} {
      return fabric
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: north through the west half, back south through the east half
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[location $flop]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Scan flops by tree
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  switch [clock_tree [[$inst findITerm CLK] getNet]] {
    core {lappend core_flops $inst}
    fabric {lappend fabric_flops $inst}
    default {error "scan_stitch: [$inst getName] is on neither the core nor the fab_clk tree"}
  }
}
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
set length [expr {($total + 7) / 8}]
set fabric_half [expr {([llength $fabric_flops] + 1) / 2}]
if {$fabric_half > $length} {
  error "scan_stitch: [llength $fabric_flops] fab_clk flops do not fit two chains of $length"
}

# Core flops by x: the easternmost top up chains 6 and 7, the rest fill chains 0 to 5 west to east
set core_by_x [lmap entry [lsort -integer -index 1 [lmap flop $core_flops {list $flop {*}[location $flop]}]] {lindex $entry 0}]
set fabric_by_y [lmap entry [lsort -integer -index 2 [lmap flop $fabric_flops {list $flop {*}[location $flop]}]] {lindex $entry 0}]
set fabric_parts [list [lrange $fabric_by_y 0 [expr {$fabric_half - 1}]] [lrange $fabric_by_y $fabric_half end]]
set top_up [expr {2 * $length - [llength $fabric_flops]}]
set eastern [lrange $core_by_x end-[expr {$top_up - 1}] end]
set western [lrange $core_by_x 0 end-$top_up]
set eastern_by_y [lmap entry [lsort -integer -index 2 [lmap flop $eastern {list $flop {*}[location $flop]}]] {lindex $entry 0}]
set eastern_parts [list \
  [lrange $eastern_by_y 0 [expr {$length - [llength [lindex $fabric_parts 0]] - 1}]] \
  [lrange $eastern_by_y [expr {$length - [llength [lindex $fabric_parts 0]]}] end]]

set chains {}
set per_core_chain [expr {([llength $western] + 5) / 6}]
for {set chain 0} {$chain < 6} {incr chain} {
  set start [expr {$chain * $per_core_chain}]
  lappend chains [list [serpentine [lrange $western $start [expr {$start + $per_core_chain - 1}]]] {}]
}
foreach core_part $eastern_parts fabric_part $fabric_parts {
  lappend chains [list [serpentine $core_part] [serpentine $fabric_part]]
}

# Stitching
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set gate_master [$db findMaster sg13g2_and2_2]
set port_buffer_master [$db findMaster sg13g2_buf_1]

# scan_mode after its port buffer, if it has one
set scan_mode_net [[$block findBTerm scan_mode] getNet]
foreach iterm [$scan_mode_net getITerms] {
  if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
    set scan_mode_net [[[$iterm getInst] findITerm X] getNet]
    break
  }
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach entry $chains {
  lassign $entry first_part second_part
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  set members {}
  foreach flop $first_part {
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    lappend members [$flop getName]
  }

  # Lockup latch, open while the core clock is low, so the fab_clk flop that follows sees the old bit
  if {[llength $second_part]} {
    set last [lindex $first_part end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$chain"]
    set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    set previous [odb::dbNet_create $block "scan_lockup_out_$chain"]
    [$latch findITerm Q] connect $previous
    lappend members [$latch getName]
    foreach flop $second_part {
      [$flop findITerm SCD] disconnect
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      lappend members [$flop getName]
    }
  }

  # Chain output: the port's tie is replaced by a gate from the last flop, so that scan_out stays low with
  # scan_mode low, as the interface specifies, and a port buffer like every other output's
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gate_net
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $gate_net
  [$port_buffer findITerm X] connect $port_net
  # Global placement's remove_buffers took these out in rel-3, and its port buffering skipped the scan outputs;
  # dont_touch is set once the pins are connected (ODB-0369 refuses a connection to a dont_touch cell)
  $port_buffer setDoNotTouch 1

  puts $report "chain $chain [expr {[llength $first_part] + [llength $second_part]}] flops: [join $members { }]"
  incr chain
}
close $report
puts "scan_stitch: 8 chains of $length flops at most ([llength $core_flops] core, [llength $fabric_flops] fab_clk)"
