# Before the final routing: the wires of every net that the final passes changed are removed, and the nets are
# listed once for eco/scripts/eco_route.tcl, which routes them and keeps every other wire
# Environment: IN_DB, OUT_DB, TOUCHED_FILES (files of net names), TOUCHED (file written)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set names [dict create]
foreach path $::env(TOUCHED_FILES) {
  set file [open $path]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
}
set out [open $::env(TOUCHED) w]
set removed 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts $out $name
}
close $out
puts "route_final_wires: [dict size $names] nets changed by the final passes, $removed wires removed"
write_db $::env(OUT_DB)
