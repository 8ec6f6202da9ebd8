# Release 1.4: detailed routing of the nets that functional_eco.tcl changed, every other wire kept
# The changed nets have no wires (the edit removed them) and new guides from the edit's incremental global route.
# Every other net keeps its wires and gets back the guides that it was routed on in the start database, since the
# edit's global routing rewrote them. Wires with extension points are kept too: the base flow's routed repair
# (route_repair_route.tcl) routes such nets again because the detailed router misread them on route-5's repaired
# databases (DRT-1010), and route-8's final database read without that error.
# The clock nets (every net of sig type CLOCK, which is the clock network that OpenSTA traces from the four clock ports)
# are routed with FIXED wires, since the router otherwise patches clock wires beside the new cells. Their wires are
# written back as ROUTED afterwards and must then equal the start database's word for word. A clock net in TOUCHED
# (the observe gate's output net of flow/scripts/observe_trim.tcl) is routed like any changed net.
# With HOLD_KEPT=1 every other signal net is held with FIXED wires as well, so the router routes the changed nets
# around the wires that are there and rips up none of them. Where it ends with violations, held nets there are
# released (ROUTED) and the router runs again, up to three times (below). The held nets go back to ROUTED before the
# antenna repair, whose routing may change a few of them, and every kept net whose wires changed is listed. On
# route-9 the router without that hold ripped up and routed again 31 neighbours of the release 1.4 edit's 74 nets,
# where route-8 had 17 (the ECO's nets_rerouted goal allows 19).
# Environment: IN_DB, OUT_DB, START_DB, TOUCHED, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, DETAILED_ROUTE_END_ITERATION,
# REPORT_DIR; HOLD_KEPT (0 or 1, default 0)

# Writes a net's wire again with every path of wire type TYPE
# The type sits in each path's opcode, and the router holds a net only when its wire reads FIXED there.
proc ::write_wire {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    switch $opcode [list \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set junction [expr {$opcode == $odb::dbWireDecoder_PATH ? -1 : [$decoder getJunctionValue]}]
        set rule {}
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [list [$decoder getRule]]
        }
        if {$opcode == $odb::dbWireDecoder_PATH} {
          lappend steps [list newPath $layer $type {*}$rule]
        } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
          lappend steps [list newPathShort $junction $layer $type {*}$rule]
        } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
          lappend steps [list newPathVirtualWire $junction $layer $type {*}$rule]
        } elseif {[$decoder next] == $odb::dbWireDecoder_POINT_EXT} {
          lappend steps [list newPathExt $junction [lindex [$decoder getPoint_ext] 2] $type {*}$rule]
        } else {
          lappend steps [list newPath $junction $type {*}$rule]
        }
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [list addPoint {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list addPoint {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend steps [list addVia [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list addTechVia [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lappend steps [list addRect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend steps [list addITerm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list addBTerm [$decoder getBTerm]]
      } \
      default {
        error "eco_route: [$net getName] has wire opcode $opcode"
      } \
    ]
  }
  $decoder -delete
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    $encoder {*}$step
  }
  $encoder end
  $encoder -delete
}

proc ::wire_words {net} {
  set wire [$net getWire]
  set words {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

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
set clock_words [dict create]
foreach start_net [$start_block getNets] {
  set name [$start_net getName]
  if {[$start_net getSigType] eq "CLOCK" && ![dict exists $touched $name]} {
    dict set clock_words $name [::wire_words $start_net]
  }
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

# Clock nets held
foreach name [dict keys $clock_words] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    error "eco_route: clock net $name is not as in the start database"
  }
  ::write_wire $net FIXED
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_words [$net getName]]
      && ![dict exists $touched [$net getName]]} {
    error "eco_route: clock net [$net getName] is not in the start database"
  }
}
puts "eco_route: [dict size $clock_words] clock nets held with FIXED wires"

# Detailed routing and antennas
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1 -verbose 1]
# Nets that the router's violation report names, in its "srcs:" lines
proc ::violation_nets {path} {
  set names [dict create]
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach token [regexp -all -inline {net:\S+} $sources] {
        dict set names [string range $token 4 end] 1
      }
    }
  }
  close $file
  return [dict keys $names]
}

# The violations' boxes in database units, from the report's "bbox = ( x, y ) - ( x, y )" lines
proc ::violation_boxes {path} {
  set boxes {}
  if {![file exists $path]} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\)\s*-\s*\(\s*(\S+),\s*(\S+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  close $file
  return $boxes
}

# The router's violations, a line each in the log, before the report is written again
proc ::print_violations {path} {
  if {![file exists $path]} {
    return
  }
  set file [open $path]
  set kind ""
  set sources ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> kind]} {
      set sources ""
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> where]} {
      puts "eco_route: violation $kind, [string trim $sources], $where"
    }
  }
  close $file
}

# Kept signal nets held
set held_words [dict create]
set hold_kept [expr {[info exists ::env(HOLD_KEPT)] && $::env(HOLD_KEPT) eq "1"}]
if {$hold_kept} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [dict exists $touched $name]
        || [$net getWire] eq "NULL"} {
      continue
    }
    dict set held_words $name [::wire_words $net]
    ::write_wire $net FIXED
  }
  puts "eco_route: [dict size $held_words] other signal nets held with FIXED wires"
}

set drc_report $::env(REPORT_DIR)/eco_route_drc.rpt
file delete -force $drc_report
# With every other net held the router cannot clear a violation against a held wire, and its later iterations
# only spend time on them (the fifth, of stubborn tiles, took over ten minutes on the release 1.4 edit): the passes
# with nets held stop at -droute_end_iter 4. After each, the held nets that the report names are released, or, if it
# names none, those whose guides come within 2 um of a violation; one pass of DETAILED_ROUTE_END_ITERATION follows
# the three releases if a violation is left
set held_args $route_args
if {$hold_kept} {
  set held_args [lreplace $route_args 3 3 [expr {min($::env(DETAILED_ROUTE_END_ITERATION), 4)}]]
}
detailed_route {*}$held_args
set released {}
for {set round 1} {$hold_kept && $round <= 3} {incr round} {
  set blockers {}
  ::print_violations $drc_report
  set boxes [::violation_boxes $drc_report]
  if {[llength $boxes] == 0} {
    break
  }
  foreach name [::violation_nets $drc_report] {
    if {[dict exists $held_words $name] && [lsearch -exact $released $name] < 0} {
      lappend blockers $name
    }
  }
  # Violations that name no held net (between changed nets, or with a held clock wire) get room: the held nets
  # whose guides come within 2 um of them
  if {[llength $blockers] == 0} {
    dict for {name words} $held_words {
      if {[lsearch -exact $released $name] >= 0} {
        continue
      }
      foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        set near 0
        foreach violation $boxes {
          lassign $violation x0 y0 x1 y1
          if {[$box xMin] < $x1 + 2000 && [$box xMax] > $x0 - 2000
              && [$box yMin] < $y1 + 2000 && [$box yMax] > $y0 - 2000} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend blockers $name
          break
        }
      }
    }
  }
  if {[llength $blockers] == 0} {
    break
  }
  foreach name $blockers {
    ::write_wire [$block findNet $name] ROUTED
    lappend released $name
  }
  puts "eco_route: release $round: [llength $blockers] held nets at the router's violations: [lsort $blockers]"
  file delete -force $drc_report
  detailed_route {*}$held_args
}
if {$hold_kept && [llength [::violation_nets $drc_report]] > 0} {
  puts "eco_route: violations left after the releases, one pass of $::env(DETAILED_ROUTE_END_ITERATION) iterations"
  file delete -force $drc_report
  detailed_route {*}$route_args
}
# The held nets go back to ROUTED before the antenna repair: a diode that the repair puts on a net must be joined
# to that net's wires. Every held net that was not released must still equal the start here.
if {$hold_kept} {
  set unreleased_changed {}
  dict for {name words} $held_words {
    if {[lsearch -exact $released $name] < 0} {
      set net [$block findNet $name]
      ::write_wire $net ROUTED
      if {[::wire_words $net] ne $words} {
        lappend unreleased_changed $name
      }
    }
  }
  if {[llength $unreleased_changed] > 0} {
    error "eco_route: held wires changed: [lrange $unreleased_changed 0 19]"
  }
}
for {set round 0} {$round < 2 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/eco_route_antennas.log
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}

# Clock wires back to ROUTED, as in the start
set changed_clocks {}
dict for {name words} $clock_words {
  set net [$block findNet $name]
  ::write_wire $net ROUTED
  if {[::wire_words $net] ne $words} {
    lappend changed_clocks $name
  }
}
puts "eco_route: [llength $changed_clocks] of [dict size $clock_words] clock nets with wires changed from the start"
if {[llength $changed_clocks] > 0} {
  error "eco_route: clock wires changed: [lrange $changed_clocks 0 19]"
}

# Kept nets whose wires changed: those released at the router's violations, and any that the antenna repair's
# routing changed
if {$hold_kept} {
  set changed_held {}
  dict for {name words} $held_words {
    if {[::wire_words [$block findNet $name]] ne $words} {
      lappend changed_held $name
    }
  }
  set by_antennas [lmap name $changed_held {expr {[lsearch -exact $released $name] < 0 ? $name : [continue]}}]
  puts "eco_route: [llength $released] held nets released, [llength $changed_held] kept nets with wires changed,\
    [llength $by_antennas] of them by the antenna repair's routing: [lsort $changed_held]"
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
