# Release 1.4 on route-9's final database: saturating error counters and ID 0x4544_5002
# The fill comes out here and goes back in at the flow's fill stage, whose filler names give row and site, so only
# the gaps that the new cells take change. route_repair_route.tcl routes the nets listed in TOUCHED.
# Environment: IN_DB, OUT_DB, TOUCHED (file of net names, written), FLOW_DIR, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::block $block
set ::changed [dict create]
set ::added {}

proc ::fail {message} {
  error "functional_eco: $message"
}

proc ::net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    ::fail "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc ::driver_of {net} {
  set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
  if {[llength $drivers] != 1} {
    ::fail "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc ::is_register {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

proc ::expect_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    ::fail "[$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
}

# Moves a pin to another net; both nets are routed again
proc ::move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

# A new cell at a target point, which legalization moves to the nearest free site
proc ::add_cell {master name x y pins} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    ::fail "cannot create $name ($master)"
  }
  $cell setOrient R0
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  foreach {pin net} $pins {
    if {$net eq "new"} {
      set net [odb::dbNet_create $::block ${name}_y]
      $net setSigType SIGNAL
    }
    ::move_pin [$cell findITerm $pin] $net
  }
  lappend ::added [list $cell $x $y]
  return $cell
}

proc ::centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc ::output_net {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Fill and global routes
remove_fillers
source $::env(FLOW_DIR)/scripts/fastroute.tcl
global_route -allow_congestion
global_route -start_incremental

# Instances by name, with the brackets that the database escapes taken as written in the netlist
set start [dict create]
set ::by_name [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  dict set ::by_name [string map {\\\[ \[ \\\] \]} [$inst getName]] $inst
}
set names [dict keys $::by_name]

# Saturating error counters
# The increment of each counter enters at its bit 0, as the event on one input of a nand2 (carry) and of a nor2
# (sum). Both pins move to a new net that carries the event only while the count is below 0xFFFF: four nand4
# over the nibbles, a nor4 that is high at all ones, and a nor2b that passes the event otherwise.
foreach {counter event} {skipped_count shot_skipped dropped_count record_dropped overflow_count shot_overflow} {
  set registers {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set matches [lsearch -all -inline -glob $names "u_core_control.${counter}\\\[$bit\\\]*"]
    if {[llength $matches] != 1} {
      ::fail "$counter\[$bit\] matches [llength $matches] instances: $matches"
    }
    set register [dict get $::by_name [lindex $matches 0]]
    if {![::is_register $register]} {
      ::fail "[$register getName] is no register"
    }
    lappend registers $register
  }
  set total [llength [lsearch -all -glob $names "u_core_control.${counter}\\\[*"]]
  if {$total != 16} {
    ::fail "$counter has $total registers, not 16"
  }
  set bits [lmap register $registers {::net_of $register Q}]

  # The event and the buffers that copy it
  set event_net [$block findNet $event]
  if {$event_net eq "NULL"} {
    ::fail "no net $event"
  }
  set event_nets [list $event_net]
  for {set index 0} {$index < [llength $event_nets]} {incr index} {
    foreach iterm [[lindex $event_nets $index] getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend event_nets [::output_net [$iterm getInst]]
      }
    }
  }

  # Carry-in pins: loads of bit 0 whose other input is a copy of the event
  set carry_in {}
  foreach iterm [[lindex $bits 0] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [::is_register $gate]} {
      continue
    }
    foreach other [$gate getITerms] {
      if {$other ne $iterm && [$other isInputSignal] && [lsearch -exact $event_nets [$other getNet]] >= 0} {
        lappend carry_in $other
      }
    }
  }
  set gates [lsort [lmap iterm $carry_in {[[$iterm getInst] getMaster] getName}]]
  if {$gates ne {sg13g2_nand2_1 sg13g2_nor2_1}} {
    ::fail "$counter: carry-in pins on $gates, not one nand2 and one nor2"
  }
  set carry_gates [lmap iterm $carry_in {$iterm getInst}]
  foreach iterm $carry_in {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_nand2_1"} {
      set carry_net [$iterm getNet]
    }
  }

  set nibbles {}
  for {set nibble 0} {$nibble < 4} {incr nibble} {
    set first [expr {4 * $nibble}]
    lassign [::centre [lrange $registers $first [expr {$first + 3}]]] x y
    lappend nibbles [::add_cell sg13g2_nand4_1 eco_${counter}_nibble_$nibble $x $y \
      [list A [lindex $bits $first] B [lindex $bits $first+1] C [lindex $bits $first+2] D [lindex $bits $first+3] Y new]]
  }
  lassign [::centre $carry_gates] x y
  set full [::add_cell sg13g2_nor4_1 eco_${counter}_full $x $y \
    [list A [::output_net [lindex $nibbles 0]] B [::output_net [lindex $nibbles 1]] \
          C [::output_net [lindex $nibbles 2]] D [::output_net [lindex $nibbles 3]] Y new]]
  set increment [::add_cell sg13g2_nor2b_1 eco_${counter}_increment $x $y \
    [list A [::output_net $full] B_N $carry_net Y new]]
  foreach iterm $carry_in {
    ::move_pin $iterm [::output_net $increment]
  }
  puts "functional_eco: $counter carry-in on [lmap gate $carry_gates {$gate getName}], event $event"
}

# ID 0x4544_5002
# Bit 0 of the read data takes the ID decode on pin B of a nand3b. B joins C's net, so the gate gives A_N | !C and
# the decode drops out. The decode's nand3, which served bit 0 alone, then drives a new nand2b that ORs it into
# bit 1. The other one-bits of the ID read a twin of that nand3.
foreach bit {0 1} {
  set matches [lsearch -all -inline -glob $names "u_register_port.reg_rdata\\\[$bit\\\]*"]
  if {[llength $matches] != 1} {
    ::fail "reg_rdata\[$bit\] matches [llength $matches] instances: $matches"
  }
  set read_bit_$bit [dict get $::by_name [lindex $matches 0]]
}
set bit_0_gate [[::driver_of [::net_of $read_bit_0 D]] getInst]
::expect_master $bit_0_gate sg13g2_nand3b_1
set decode_net [::net_of $bit_0_gate B]
set decode [[::driver_of $decode_net] getInst]
::expect_master $decode sg13g2_nand3_1
if {[llength [$decode_net getITerms]] != 2} {
  ::fail "ID decode [$decode_net getName] has other loads than [$bit_0_gate getName]"
}
set decode_inputs [lsort [lmap pin {A B C} {[::net_of $decode $pin] getName}]]
set twins 0
foreach iterm [[::net_of $decode A] getITerms] {
  set gate [$iterm getInst]
  if {$gate ne $decode && [[$gate getMaster] getName] eq "sg13g2_nand3_1"
      && [lsort [lmap pin {A B C} {[::net_of $gate $pin] getName}]] eq $decode_inputs} {
    incr twins
  }
}
if {$twins != 1} {
  ::fail "[$decode getName] has $twins twins that decode the ID for its other bits, not 1"
}
::move_pin [$bit_0_gate findITerm B] [::net_of $bit_0_gate C]

set bit_1_net [::net_of $read_bit_1 D]
if {[llength [$bit_1_net getITerms]] != 2} {
  ::fail "read data bit 1 [$bit_1_net getName] has other loads than its register"
}
set bit_1_box [$read_bit_1 getBBox]
set bit_1_gate [::add_cell sg13g2_nand2b_1 eco_id_bit_1 [$bit_1_box xMin] [$bit_1_box yMin] \
  [list A_N $bit_1_net B $decode_net Y new]]
::move_pin [$read_bit_1 findITerm D] [::output_net $bit_1_gate]
puts "functional_eco: ID bit 0 off [$bit_0_gate getName]/B, bit 1 from [$decode getName] through [$bit_1_gate getName]"

# Changed nets
foreach name [dict keys $::changed] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    ::fail "the edit reaches $name, a [$net getSigType] net"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      ::fail "the edit reaches [[$iterm getInst] getName], which is dont_touch"
    }
  }
}

# Legalize the new cells only
set new_cells [lmap entry $::added {lindex $entry 0}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# New cells clear of clock wires on Metal2
# The ECO's router holds every clock wire, so a new cell's signal pin under or within 0.21 um of a clock net's Metal2
# segment (widened by 0.1 um) cannot be reached. Such a cell's target steps along its row, one site at a time to
# either side, and the new cell alone is legalized again.
set clock_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous ""
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    }
    if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous ne "" && $layer eq "Metal2"} {
        lassign $previous x0 y0
        lassign $point x1 y1
        lappend clock_boxes [list [expr {min($x0, $x1) - 100}] [expr {min($y0, $y1) - 100}] \
          [expr {max($x0, $x1) + 100}] [expr {max($y0, $y1) + 100}]]
      }
      set previous $point
    }
  }
  $decoder -delete
}

proc ::under_clock {cell boxes} {
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    foreach clock $boxes {
      lassign $clock x0 y0 x1 y1
      if {[$box xMin] - 210 < $x1 && [$box xMax] + 210 > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return 1
      }
    }
  }
  return 0
}

foreach entry $::added {
  lassign $entry cell x y
  set step 0
  while {[::under_clock $cell $clock_boxes]} {
    incr step
    if {$step > 20} {
      ::fail "[$cell getName] stays under a clock wire"
    }
    set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * 480}]
    puts "functional_eco: [$cell getName] at [$cell getLocation] under a clock wire, target moved by $offset"
    $cell setLocation [expr {int($x) + $offset}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    foreach other $::added {
      if {[lindex $other 0] ne $cell} {
        [lindex $other 0] setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach other $::added {
      if {[lindex $other 0] ne $cell} {
        [lindex $other 0] setPlacementStatus PLACED
      }
    }
  }
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]
      && [dict get $start $name] ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "functional_eco: start cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  ::fail "$moved start cells moved"
}
set dbu [$block getDbUnitsPerMicron]
foreach entry $::added {
  lassign $entry cell x y
  lassign [$cell getLocation] placed_x placed_y
  puts [format "functional_eco: %s (%s) at %.2f %.2f um, %.2f um from its target" [$cell getName] \
    [[$cell getMaster] getName] [expr {1.0 * $placed_x / $dbu}] [expr {1.0 * $placed_y / $dbu}] \
    [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]]
}

# Global routes of the changed nets, and their wires removed for the detailed router
global_route -end_incremental -allow_congestion
set touched [open $::env(TOUCHED) w]
foreach name [lsort [dict keys $::changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $touched $name
}
close $touched

set types [dict create]
foreach entry $::added {
  dict incr types [[[lindex $entry 0] getMaster] getName]
}
puts "functional_eco: cells added [llength $::added] ([join [lmap {master count} $types {format "%d %s" $count $master}] ", "])"
puts "functional_eco: cells moved $moved"
puts "functional_eco: nets changed [dict size $::changed]"
write_db $::env(OUT_DB)
