# Release 1.4: detailed routing of the nets that functional_eco.tcl changed, every other wire kept
# The changed nets have no wires (the edit removed them) and new guides from the edit's incremental global route.
# Every other net keeps its wires and gets back the guides that it was routed on in the start database, since the
# edit's global routing rewrote them. Wires with extension points are kept too: the base flow's routed repair
# (route_repair_route.tcl) routes such nets again because the detailed router misread them on route-5's repaired
# databases (DRT-1010), and route-8's final database read without that error.
# Environment: IN_DB, OUT_DB, START_DB, TOUCHED, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, DETAILED_ROUTE_END_ITERATION,
# REPORT_DIR

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set file [open $::env(TOUCHED)]
set touched [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

# The changed nets must be the only routable nets without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
foreach name $unrouted {
  if {![dict exists $touched $name]} {
    error "eco_route: $name has no wires and was not changed by the edit"
  }
}

# Guides of the kept wires, from the start database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_block [[$start_db getChip] getBlock]
set restored 0
foreach start_net [$start_block getNets] {
  set name [$start_net getName]
  if {[$start_net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [$start_net getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer [$guide getBox] \
      [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
  }
  incr restored
}
odb::dbDatabase_destroy $start_db
puts "eco_route: [dict size $touched] nets changed by the edit, [llength $unrouted] of them to route,\
  $restored kept with their wires and start guides"

# Detailed routing and antennas
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 2 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/eco_route_antennas.log
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}

# Supply pins of the new cells (and of dont_touch cells, which global_connect skips, ODB-0383)
set held [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : ""}}] ""]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts "eco_route: $floating supply pins on no net"
if {$floating > 0} {
  error "eco_route: $floating supply pins on no net"
}
write_db $::env(OUT_DB)
