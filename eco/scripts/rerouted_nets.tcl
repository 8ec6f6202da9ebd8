# Nets whose wires differ between the start and the ECO database, by kind, for the run record
# Sign-off's [frozen] group judges the total (nets_rerouted); this listing only splits it into the nets that the
# edit changed (TOUCHED), clock nets and other neighbours.
# Environment: START_DB, ECO_DB, TOUCHED

proc ::wire_words {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set words {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

set touched [dict create]
set file [open $::env(TOUCHED)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_block [[$start_db getChip] getBlock]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_DB)
set eco_block [[$eco_db getChip] getBlock]

# Compare wires net by net
set kinds [dict create changed {} clock {} neighbour {}]
foreach net [$eco_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set start_net [$start_block findNet $name]
  if {$start_net ne "NULL" && [::wire_words $start_net] eq [::wire_words $net]} {
    continue
  }
  if {[dict exists $touched $name]} {
    dict lappend kinds changed $name
  } elseif {[$net getSigType] eq "CLOCK"} {
    dict lappend kinds clock $name
  } else {
    dict lappend kinds neighbour $name
  }
}

set total 0
dict for {kind names} $kinds {
  puts "rerouted $kind [llength $names]"
  incr total [llength $names]
}
puts "rerouted total $total"
dict for {kind names} $kinds {
  if {$kind ne "changed"} {
    puts "$kind: [lsort $names]"
  }
}
