# Duty trim of scan_clock_observe: dummy loads on the observe clock gate's output net
# The low phase of the core clock at scan_clock_observe is the ADC clock's half period plus the sum of rise minus
# fall delay over the clock path. The core clock's path up to the scan mux takes about 56 ps (slow corner) from the
# low phase, and the observe path after it gives some back: its clock gate and port buffer rise slower than they
# fall, the more so the heavier their load. On route-8 the port's wire held 119.5 fF and the low phase at the port
# was 3.568 ns (slow); route-9's routing of the same net held 99.3 fF, and the low phase fell to 3.556 ns. The
# loads here make that figure a choice and not an outcome of the port net's routing: inverters with their outputs
# open, on the gate's output net next to the gate, bring the low phase as close to the half period as they can
# without passing it at either corner, so that the high phase stays at or above the half period.
#
# MODE=measure, one corner a session: the low phase at the port buffer's output for each candidate load, by
# OpenSTA's arrivals of the rising and the falling edge on the routed parasitics (SPEF), written to TABLE.
# Environment: IN_DB, LIB_FILES_CORNER, SPEF, SDC, TABLE; CANDIDATES=current measures the database as it is.
# MODE=apply: the candidate chosen from the two tables (TABLES), its cells placed beside the gate with every other
# cell held, and the gate's output net left without wires for eco/scripts/eco_route.tcl.
# Environment: IN_DB, OUT_DB, TABLES, EXCLUDE, ALLOWANCE, CHOSEN and TOUCHED (files written), FLOW_DIR,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER

set gate_name u_clock_reset.u_observe_clock_gate.u_cell
set port_name scan_clock_observe
# Candidate loads, lightest first; the input capacitance of inv_1, inv_2, inv_4 and inv_8 is about 2.6, 5.2, 10.4
# and 21 fF at the slow corner
set candidates {
  {}
  {sg13g2_inv_1}
  {sg13g2_inv_2}
  {sg13g2_inv_2 sg13g2_inv_1}
  {sg13g2_inv_2 sg13g2_inv_2}
  {sg13g2_inv_4}
  {sg13g2_inv_4 sg13g2_inv_1}
  {sg13g2_inv_4 sg13g2_inv_2}
  {sg13g2_inv_8}
  {sg13g2_inv_8 sg13g2_inv_1}
  {sg13g2_inv_8 sg13g2_inv_2}
  {sg13g2_inv_8 sg13g2_inv_4}
}
# The chosen low phase stays this far below the half period at each corner: the timed runs' 1 ps step and the
# difference between this extraction and sign-off's (under 1 ps on the port's low phase in route-9)
set margin 0.001

proc ::fail {message} {
  puts "observe_trim: $message"
  exit 1
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set gate [$block findInst $gate_name]
if {$gate eq "NULL" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
  ::fail "no sg13g2_slgcp_1 $gate_name"
}
set trim_net [[$gate findITerm GCLK] getNet]
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
  ::fail "no port $port_name"
}
set port_driver ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_driver $iterm
  }
}
if {$port_driver eq ""} {
  ::fail "$port_name has no driver"
}
# The gate's output net must reach the port through the port buffer alone
set loads [lmap iterm [$trim_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
set port_buffer [$port_driver getInst]
foreach load $loads {
  if {$load ne $port_buffer && ![string match observe_trim_load_* [$load getName]]} {
    ::fail "[$trim_net getName] has load [$load getName], not only the port buffer and trim loads"
  }
}

if {$::env(MODE) eq "measure"} {
  foreach lib $::env(LIB_FILES_CORNER) {
    read_liberty $lib
  }
  # Propagated clocks: the mode's SDC reads the clock tree as built
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set period [get_property [get_clocks core] period]
  set pin [get_pins "[$port_buffer getName]/[[$port_driver getMTerm] getName]"]
  set net [get_nets -of_objects [get_pins $gate_name/GCLK]]
  # Low phase at the port buffer's output; the port's wire adds under 0.1 ps of rise/fall difference
  proc ::low_phase {} {
    set rise [get_property $::pin arrival_max_rise]
    set fall [get_property $::pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
      ::fail "no arrival at [get_full_name $::pin]"
    }
    return [expr {$::period - ($fall - $rise)}]
  }
  set table [open $::env(TABLE) w]
  puts $table "# period $period"
  if {[info exists ::env(CANDIDATES)] && $::env(CANDIDATES) eq "current"} {
    set trim_cells [lmap load $loads {expr {[string match observe_trim_load_* [$load getName]] ? [[$load getMaster] getName] : [continue]}}]
    set low [::low_phase]
    puts $table [format "%.5f %s" $low [expr {$trim_cells eq {} ? "none" : [join $trim_cells +]}]]
    puts [format "observe_trim: period %.4f ns, low phase %.4f ns with the loads as placed (%s)" $period $low \
      [expr {$trim_cells eq {} ? "none" : [join $trim_cells +]}]]
  } else {
    foreach candidate $candidates {
      set made {}
      set index 0
      foreach master $candidate {
        set name observe_trim_probe_$index
        make_instance $name [get_lib_cells */$master]
        connect_pin $net $name/A
        lappend made $name
        incr index
      }
      set low [::low_phase]
      foreach name $made {
        disconnect_pin $net $name/A
        delete_instance $name
      }
      puts $table [format "%.5f %s" $low [expr {$candidate eq {} ? "none" : [join $candidate +]}]]
      puts [format "observe_trim: %-28s low phase %.4f ns" [expr {$candidate eq {} ? "none" : [join $candidate +]}] $low]
    }
  }
  close $table
  exit 0
}

if {$::env(MODE) ne "apply"} {
  ::fail "MODE is $::env(MODE), not measure or apply"
}

# The choice: the highest low phase over both corners' lower one, with every corner's at least the margin below
# the half period, among the candidates not in EXCLUDE (names joined by +, as in the tables); none if none is.
# The estimate leaves out the wires to the loads. flow/scripts/observe_trim.sh measures the routed result, and
# after an attempt that ends over the bound it excludes that candidate and passes the wires' share that it saw,
# per load cell and corner (ALLOWANCE, one figure in ns for each table), which counts here for each cell.
set lows [dict create]
set half {}
foreach path $::env(TABLES) {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {![regexp {^# period (\S+)$} [lindex $lines 0] -> period]} {
    ::fail "$path has no period line"
  }
  lappend half [expr {$period / 2.0}]
  if {[llength $lines] != [llength $candidates] + 1} {
    ::fail "$path has [expr {[llength $lines] - 1}] candidates, not [llength $candidates]"
  }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(\S+) (\S+)$} $line -> low name]} {
      ::fail "$path: unread line '$line'"
    }
    dict lappend lows $name $low
  }
}
if {[llength $half] != 2 || [lindex $half 0] != [lindex $half 1]} {
  ::fail "need two tables of one period, have [llength $half]"
}
set half [lindex $half 0]
set chosen {}
set best -1
set exclude [expr {[info exists ::env(EXCLUDE)] ? $::env(EXCLUDE) : ""}]
set allowance [expr {[info exists ::env(ALLOWANCE)] && $::env(ALLOWANCE) ne "" ? $::env(ALLOWANCE) : {0 0}}]
if {[llength $allowance] != 2} {
  ::fail "ALLOWANCE is '$allowance', not one figure for each table"
}
puts "observe_trim: wires' allowance per load cell [join $allowance { and }] ns"
foreach candidate $candidates {
  set name [expr {$candidate eq {} ? "none" : [join $candidate +]}]
  if {[lsearch -exact $exclude $name] >= 0} {
    puts "observe_trim: $name excluded"
    continue
  }
  set values {}
  foreach value [dict get $lows $name] share $allowance {
    lappend values [expr {$value + $share * [llength $candidate]}]
  }
  set lower [tcl::mathfunc::min {*}$values]
  set upper [tcl::mathfunc::max {*}$values]
  set fits [expr {$upper <= $half - $margin}]
  puts [format "observe_trim: %-28s low phase %s ns%s" $name [join [lmap v $values {format %.4f $v}] " and "] \
    [expr {$fits ? "" : ", over the half period less the margin"}]]
  if {$fits && $lower > $best} {
    set best $lower
    set chosen $candidate
  }
}
puts [format "observe_trim: chosen %s (half period %.4f ns, margin %.4f ns)" \
  [expr {$chosen eq {} ? "none" : [join $chosen +]}] $half $margin]
set file [open $::env(CHOSEN) w]
puts $file [expr {$chosen eq {} ? "none" : [join $chosen +]}]
close $file

set out [open $::env(TOUCHED) w]
if {$chosen ne {}} {
  source $::env(FLOW_DIR)/scripts/fastroute.tcl
  global_route -allow_congestion
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set box [$gate getBBox]
  set index 0
  foreach master $chosen {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] observe_trim_load_$index]
    $cell setOrient R0
    $cell setLocation [$box xMax] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $trim_net
    incr index
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [$trim_net getITerms] {
    set inst [$iterm getInst]
    if {[string match observe_trim_load_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      puts [format "observe_trim: %s (%s) at %.2f %.2f um, %.2f um from the gate" [$inst getName] \
        [[$inst getMaster] getName] [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}] \
        [expr {(abs($x - [$box xMax]) + abs($y - [$box yMin])) / double($dbu)}]]
    }
  }
  global_route -end_incremental -allow_congestion
  if {[$trim_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$trim_net getWire]
  }
  puts $out [$trim_net getName]
  # Supply pins of the new cells
  set held [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : ""}}] ""]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
close $out
write_db $::env(OUT_DB)
