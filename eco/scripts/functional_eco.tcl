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

# New cells with a free way in to each pin from Metal2
# The ECO's router holds every wire that the edit keeps (eco_route.tcl with HOLD_KEPT=1), and a cell input or output
# is reached from Metal2 through a via on one of the Metal2 tracks that cross it. On route-9, 12 of the 19 new cells
# had a pin under a signal net's Metal2 wire where this step looked only at clock wires, and the router tore up and
# rerouted 31 neighbouring nets. A pin is free when at least one track that crosses it has no kept Metal2 segment
# (widened by 0.1 um) within 0.355 um of the track beside the pin and within 0.4 um of the pin above or below it:
# the via's landing (0.145 um to either side, 0.1 um up and down, more for its minimum area) and the spacing (0.21
# um). A trial without the margin above and below left a kept wire ending 0.12 um below a new cell's pin, where
# the router could not reach it. A cell with a pin that is not free has its target stepped one site at a time along
# its row, then along the rows on either side, nearest first, and the new cell alone is legalized again. The wires
# of the nets that the edit changes are removed before routing and do not count.
set wire_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $::changed [$net getName]]} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous ""
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    }
    if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT
                               ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous ne "" && $layer eq "Metal2"} {
        lassign $previous x0 y0
        lassign $point x1 y1
        lappend wire_boxes [list [expr {min($x0, $x1) - 100}] [expr {min($y0, $y1) - 100}] \
          [expr {max($x0, $x1) + 100}] [expr {max($y0, $y1) + 100}]]
      }
      set previous $point
    }
  }
  $decoder -delete
}
puts "functional_eco: [llength $wire_boxes] kept Metal2 segments"

set track_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer Metal2]]
if {$track_grid eq "NULL"} {
  ::fail "no Metal2 track grid"
}
set ::track_xs [lsort -integer -unique [$track_grid getGridX]]

proc ::pin_blocked {cell boxes} {
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set free 0
    foreach x $::track_xs {
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      set clear 1
      foreach wire $boxes {
        lassign $wire x0 y0 x1 y1
        if {$x0 < $x + 355 && $x1 > $x - 355 && $y0 < [$box yMax] + 400 && $y1 > [$box yMin] - 400} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set free 1
        break
      }
    }
    if {!$free} {
      return 1
    }
  }
  return 0
}

# Targets one site apart along the cell's row and the two rows on either side, up to 40 sites (19.2 um) away,
# nearest first; each new cell is tried against the segments within reach of its target
set max_steps 40
set row_height [[[lindex $::added 0 0] getMaster] getHeight]
set offsets {}
for {set rows -2} {$rows <= 2} {incr rows} {
  for {set sites [expr {-$max_steps}]} {$sites <= $max_steps} {incr sites} {
    if {$rows != 0 || $sites != 0} {
      lappend offsets [list [expr {abs($sites) * 480 + abs($rows) * $row_height}] [expr {$sites * 480}] \
        [expr {$rows * $row_height}]]
    }
  }
}
set offsets [lsort -integer -index 0 $offsets]
foreach entry $::added {
  lassign $entry cell x y
  set reach [expr {$max_steps * 480 + 10000}]
  set near {}
  foreach wire $wire_boxes {
    lassign $wire x0 y0 x1 y1
    if {$x1 > $x - $reach && $x0 < $x + $reach && $y1 > $y - $reach && $y0 < $y + $reach} {
      lappend near $wire
    }
  }
  set step 0
  while {[::pin_blocked $cell $near]} {
    if {$step >= [llength $offsets]} {
      ::fail "[$cell getName] has a pin with no free Metal2 track at every target tried"
    }
    lassign [lindex $offsets $step] distance dx dy
    incr step
    $cell setLocation [expr {int($x) + $dx}] [expr {int($y) + $dy}]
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
  if {$step > 0} {
    puts "functional_eco: [$cell getName] has a free Metal2 track over each pin at the target's offset $step,\
      [format %.2f [expr {$distance / 1000.0}]] um"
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
