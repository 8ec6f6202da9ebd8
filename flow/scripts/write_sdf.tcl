# SDF of a routed database at one corner, for the timed mode-switch runs

foreach name {SDF_DB SDF_SPEF SDF_LIBS SDF_MODE SDF_OUT FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_sdf: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SDF_DB) $::env(SDF_SPEF) $::env(SDF_LIBS)] {
  if {![file readable $file]} {
    puts "write_sdf: cannot read $file"
    exit 1
  }
}

foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(SDF_DB)

# Propagated clocks, so that the clock nets carry their routed slews and not the ideal ones
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/purcell_edp_$::env(SDF_MODE).sdc

# Parasitics
read_spef $::env(SDF_SPEF)
report_parasitic_annotation -report_unannotated > $::env(SDF_OUT).parasitics.txt
set channel [open $::env(SDF_OUT).parasitics.txt]
set annotation [split [read $channel] "\n"]
close $channel
# A driver without parasitics is allowed only where its net reaches no load
set loaded {}
set unloaded 0
foreach line $annotation {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    lappend loaded "$name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "write_sdf: $unloaded drivers without parasitics drive no load"
if {[llength $loaded] > 0} {
  puts "write_sdf: drivers without parasitics on nets with loads: [join $loaded { }]"
  exit 1
}

# Asynchronous reset arcs: without this setting all 5,501 reset arcs of route-7's slow SDF were written with zero
# delay, and the timed run saw rst_n reach afe_gain_step in 4.96 ns against 6.07 ns in OpenSTA at the slow corner
set sta_preset_clear_arcs_enabled 1

# The mode's case analysis removes no arc: on route-1 the SDF of hr was the same with and without it
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)

# Reset arcs with zero delay
set channel [open $::env(SDF_OUT)]
set zero 0
set arcs 0
while {[gets $channel line] >= 0} {
  if {[regexp {IOPATH\s+\(?(?:negedge\s+|posedge\s+)?(RESET_B|SET_B)\)?\s+\S+\s+(.*)$} $line -> pin delays]} {
    incr arcs
    if {![regexp {[1-9]} $delays]} {
      incr zero
    }
  }
}
close $channel
puts "write_sdf: $arcs reset and set arcs, $zero of them with zero delay"
if {$arcs == 0 || $zero > 0} {
  puts "write_sdf: reset and set arcs must be present and have delays"
  exit 1
}
# Mean fab_clk arrival at the block's registers, from which the bench counts the fabric ports' budgets
set fab_insertion [mean_clock_arrival fab_clk]
if {![string is double -strict $fab_insertion] || $fab_insertion <= 0.0} {
  puts "write_sdf: no mean fab_clk arrival ($fab_insertion)"
  exit 1
}
set channel [open [file rootname $::env(SDF_OUT)].fab_insertion w]
puts $channel [format %.4f $fab_insertion]
close $channel
puts "write_sdf: fab_clk mean arrival at the registers [format %.4f $fab_insertion] ns"
puts "write_sdf: wrote $::env(SDF_OUT)"
