# Clock insertion and skew of one mode at one corner, from each tree's pin to its sinks
# Environment: CLOCK_DB, CLOCK_MODE (hr or lr), CLOCK_CORNER, CLOCK_LIB_FILES, CLOCK_OUT, FLOW_DIR, PLATFORM_DIR,
# and CLOCK_SPEF (optional)

foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set edp_mode $::env(CLOCK_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/purcell_edp_$edp_mode.sdc

# Parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics: SPEF $::env(CLOCK_SPEF)"
} elseif {$routed} {
  # The routed wires have no SPEF beside them: extract with the platform's rules into a scratch file.
  set spef [file join $::env(CLOCK_OUT) extracted_$::env(CLOCK_MODE)_$::env(CLOCK_CORNER).spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "parasitics: extracted from the routed wires into $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
sta::worst_slack_cmd max

# Sinks of a tree: register clock pins reached from its root through buffers, inverters, muxes and clock gates
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

proc tree_sinks {root_net} {
  global register_cells register_clock_pins
  set sinks {}
  set ports {}
  set nets [list $root_net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { lappend ports [get_full_name $port] }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $register_clock_pins [get_full_name $pin]]} {
        lappend sinks $pin
      } elseif {![dict exists $register_cells [get_full_name $cell]]} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return [list $sinks $ports]
}

# Late arrival of the clock's rising edge at a pin, in ns, or an empty string
proc rise_arrival {pin clock} {
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
      if {$name ne $clock || $mark ne "^"} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {$arrival eq "" || $time > $arrival} { set arrival $time }
    }
    $paths finish
  }
  return $arrival
}

# Trees of the mode
set on_trees [dict create]
set trees [list \
  core u_clock_reset.u_core_scan_mux.u_cell/X adc_${edp_mode}_clk \
  fab_clk fab_clk fab_clk]
foreach {clock root source} $trees {
  # The timer gives no net of a port's pin: take the port's net from the database
  set port [$block findBTerm $root]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set root_net [get_nets -quiet [[$port getNet] getName]]
  } else {
    set root_net [get_nets -quiet -of_objects [get_pins -quiet $root]]
  }
  if {$root_net eq "" || $root_net eq "NULL"} {
    puts "error: tree $clock has no root $root"
    continue
  }
  lassign [tree_sinks $root_net] sinks ports
  foreach output $ports {
    puts "left out: port $output, driven by tree $clock, forwards the clock and is no sink"
  }
  set arrivals {}
  set reached {}
  set macros [dict create]
  foreach pin $sinks {
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      puts "error: no arrival of $clock at [get_full_name $pin]"
      continue
    }
    lappend arrivals $arrival
    lappend reached [get_full_name $pin]
    dict set on_trees [get_full_name $pin] 1
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13* [get_property $cell ref_name]]} {
      dict set macros [get_full_name $cell] 1
    }
  }
  if {![llength $arrivals]} {
    puts "tree $clock source $source sinks 0 macros 0"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set early [lindex $reached [lsearch -exact $arrivals $low]]
  set late [lindex $reached [lsearch -exact $arrivals $high]]
  puts [format "tree %s source %s sinks %d macros %d min %.4f max %.4f skew %.4f" $clock $source \
    [llength $arrivals] [dict size $macros] $low $high [expr {$high - $low}]]
  puts "earliest $clock: $early"
  puts "latest $clock: $late"
}
set outside {}
dict for {pin flag} $register_clock_pins {
  if {![dict exists $on_trees $pin]} { lappend outside $pin }
}
puts "on neither tree: [llength $outside] register clock pins"
foreach pin [lsort $outside] {
  puts "off the trees: $pin"
}
puts "clock report complete: mode $edp_mode corner $::env(CLOCK_CORNER)"
