# Time from rst_n falling at the pin to each cleared output at its reset level, at one corner

foreach name {RESET_TIMING_DB RESET_TIMING_SPEF RESET_TIMING_LIBS RESET_TIMING_MODE RESET_TIMING_CORNER RESET_TIMING_OUT FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset_timing: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(RESET_TIMING_DB) $::env(RESET_TIMING_SPEF) $::env(RESET_TIMING_LIBS)] {
  if {![file readable $file]} {
    puts "reset_timing: cannot read $file"
    exit 1
  }
}
set table $::env(RESET_TIMING_OUT)
set report [file rootname $table].rpt
file delete -force $table $report

foreach lib $::env(RESET_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(RESET_TIMING_DB)

# Propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/purcell_edp_$::env(RESET_TIMING_MODE).sdc

read_spef $::env(RESET_TIMING_SPEF)

# OpenSTA leaves out the arcs from a flop's reset and set pins to its output unless told, and then no path from
# rst_n reaches an output at all
set sta_preset_clear_arcs_enabled 1

# Outputs at a low reset level, each driven by a flop that rst_n clears through its domain's reset synchronizer.
# scan_clock_observe is not among them: it goes low once its clock gate's latch has taken the cleared
# observe_enable in a low phase of the core clock, so no clear arc reaches it.
if {[info exists ::env(RESET_TIMING_PORTS)] && $::env(RESET_TIMING_PORTS) ne ""} {
  set port_names $::env(RESET_TIMING_PORTS)
} else {
  set port_names {afe_gain_step rec_valid rec_data rec_last reg_ack reg_rdata}
}

# Latest fall at every bit of one output after rst_n falls, read from the report's text. Each time counts from
# the arrival at the rst_n pin, so the delay of the SDC's driving cell on rst_n is left out. A bit's row holds
# its name, then ok with its time and the reset and set arcs of its path, or failure with the cause.
set report_channel [open $report w]
proc reset_paths {bits} {
  sta::redirect_string_begin
  report_checks -path_delay max -fall_from [get_ports rst_n] -fall_to $bits -unconstrained \
    -group_path_count [llength $bits] -endpoint_path_count 1 -format full -fields {input_pins} -digits 4
  set text [sta::redirect_string_end]
  puts $::report_channel $text

  # One report a path
  set results {}
  set found {}
  set chunks [lrange [split [string map [list "Startpoint:" "\x01"] $text] "\x01"] 1 end]
  if {[llength $chunks] == 0 && ![string match "*No paths found*" $text]} {
    foreach bit $bits {
      lappend results [list [get_full_name $bit] failure "cannot parse the report"]
    }
    return $results
  }
  foreach chunk $chunks {
    set points {}
    set arrival ""
    foreach line [split $chunk "\n"] {
      if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$} $line \
             -> delay time edge pin cell]} {
        lappend points [list $pin $cell $delay $time]
      } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9]+\.[0-9]+)\s+data arrival time\s*$} $line -> time]} {
        set arrival $time
      }
    }
    if {$arrival eq "" || [llength $points] < 3} {
      lappend results [list "" failure "cannot parse the report"]
      continue
    }
    lassign [lindex $points 0] first_pin - - start_time
    lassign [lindex $points end] last_pin - - end_time
    if {$first_pin ne "rst_n" || abs($end_time - $arrival) > 0.0001} {
      lappend results [list $last_pin failure "cannot parse the report (path from $first_pin to $last_pin)"]
      lappend found $last_pin
      continue
    }
    lappend found $last_pin

    # Reset and set arcs: a RESET_B or SET_B point followed by the same instance's output
    set arcs {}
    set previous {}
    foreach point $points {
      lassign $point pin cell delay
      if {[regexp {^(.*)/(RESET_B|SET_B)$} [lindex $previous 0] -> instance] \
            && [regexp {^(.*)/[^/]+$} $pin -> output_instance] && $output_instance eq $instance} {
        lappend arcs [list $instance $cell $delay]
      }
      set previous $point
    }
    set zero {}
    foreach arc $arcs {
      lassign $arc instance cell delay
      if {$delay <= 0.0} {
        lappend zero "$instance ($cell)"
      }
    }
    if {[llength $arcs] == 0} {
      lappend results [list $last_pin failure "no reset or set arc on the path"]
    } elseif {[llength $zero] > 0} {
      lappend results [list $last_pin failure "zero delay on the reset arc of [join $zero {, }]"]
    } else {
      lappend results [list $last_pin ok [list [expr {$arrival - $start_time}] $arcs]]
    }
  }

  foreach bit $bits {
    if {[lsearch -exact $found [get_full_name $bit]] < 0} {
      lappend results [list [get_full_name $bit] failure "no path from rst_n"]
    }
  }
  return $results
}

# Every bit with the SDC's derates, then without them
set failures 0
foreach derates {on off} {
  if {$derates eq "off"} {
    unset_timing_derate
  }
  foreach name $port_names {
    set bits [get_ports -quiet $name]
    if {$bits eq ""} {
      if {$derates eq "on"} {
        puts "reset_timing: no port $name"
        incr failures
      }
      continue
    }
    foreach result [reset_paths $bits] {
      lassign $result bit_name status detail
      if {$status ne "ok"} {
        puts "reset_timing: $bit_name, derates $derates: $detail"
        incr failures
        continue
      }
      set path($derates,$bit_name) $detail
    }
  }
}
close $report_channel
if {$failures > 0} {
  puts "reset_timing: $failures failures, see $report"
  exit 1
}

# One row a port: its latest bit with derates, and the same bit without them. The start cell is the first
# reset arc's flop (the reset synchronizer) and the end cell the last one's (the flop that drives the output).
set channel [open $table w]
puts $channel [join {port pin corner derated_ns no_derates_ns start_cell end_cell} "\t"]
foreach name $port_names {
  set latest ""
  foreach bit [get_ports $name] {
    set bit_name [get_full_name $bit]
    if {$latest eq "" || [lindex $path(on,$bit_name) 0] > [lindex $path(on,$latest) 0]} {
      set latest $bit_name
    }
  }
  lassign $path(on,$latest) derated arcs
  set no_derates [lindex $path(off,$latest) 0]
  lassign [lindex $arcs 0] start_instance start_cell
  lassign [lindex $arcs end] end_instance end_cell
  set row [list $name $latest $::env(RESET_TIMING_CORNER) [format %.3f $derated] [format %.3f $no_derates] \
             "$start_instance ($start_cell)" "$end_instance ($end_cell)"]
  puts $channel [join $row "\t"]
  puts "reset_timing: [join $row { }]"
}
close $channel
puts "reset_timing: wrote $table"
