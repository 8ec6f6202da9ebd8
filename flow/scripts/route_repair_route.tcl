# Routing after the repair passes: the nets that the passes changed, incrementally, then antennas
# Every other net keeps its wires and gets back the guides that it was routed on (GUIDE_DB, the round's input), since
# each pass's global routing rewrites the guides. Routing every signal net again moved slack by up to 1.5 ns from
# one round's routing to the next (route-5); route-5's second round, routed again from its stored guides in full,
# missed on other paths than the sign-off run did (trial kg-1).
# Wires with an extension point at a turn are misread by the detailed router (DRT-1010, non-orthogonal wire), so
# every net with an extension point is routed again too.
# Environment: IN_DB, OUT_DB, GUIDE_DB, TOUCHED, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, DETAILED_ROUTE_END_ITERATION,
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

# Guides of the kept wires
set guide_db [odb::dbDatabase_create]
odb::read_db $guide_db $::env(GUIDE_DB)
set guide_block [[$guide_db getChip] getBlock]
set restored 0
foreach guide_net [$guide_block getNets] {
  set name [$guide_net getName]
  if {[$guide_net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [$guide_net getGuides] {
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
odb::dbDatabase_destroy $guide_db

# Wires with extension points
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      odb::dbWire_destroy $wire
      incr extended
      break
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "route_repair_route: [dict size $touched] nets changed by the passes, $restored kept with their guides,\
  $extended with extension points, $unrouted nets to route"

# Detailed routing and antennas
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORT_DIR)/route_repair_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 2 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/route_repair_antennas.log
if {![design_is_routed]} {
  error "route_repair_route: unrouted nets remain"
}

# Supply pins of dont_touch cells
# global_connect skips dont_touch cells (ODB-0383), so the stitch's scan_out port buffers had no supply nets in
# route-6 (sign-off's grid and ir groups); their flag is cleared around one global_connect.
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
puts "route_repair_route: [llength $held] dont_touch cells connected to the supplies, $floating supply pins on no net"
if {$floating > 0} {
  error "route_repair_route: $floating supply pins on no net"
}
write_db $::env(OUT_DB)
