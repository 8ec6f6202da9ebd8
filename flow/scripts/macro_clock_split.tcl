# Core clock to the SRAMs: one leaf buffer a macro, after the tree is built
# The tree builder puts the seven core-clock macro pins on two leaves whatever its macro cluster settings (a cluster
# size of 1 left them unchanged): in route-5 each of two buf_16 drove three or four macro clock pins over up to 1 mm
# of wire, and the A_CLK slew was 0.534 ns at the typical corner (limit 0.476). Every further macro pin on such a
# leaf gets a buffer of its own beside the leaf, fed from the leaf's input, so that each buffer drives one macro.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
}
set added 0
dict for {name pins} $leaves {
  if {[llength $pins] < 2} {
    continue
  }
  set net [$block findNet $name]
  set leaf ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match "sg13g2_buf_*" [[$leaf getMaster] getName]]} {
    error "macro_clock_split: net $name has no buffer driving it"
  }
  set input_net [[$leaf findITerm A] getNet]
  lassign [$leaf getLocation] x y
  foreach pin [lrange $pins 1 end] {
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$added"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "clknet_macro_$added"]
    $out_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $out_net
    $pin disconnect
    $pin connect $out_net
    puts "macro_clock_split: [[$pin getInst] getName]/[[$pin getMTerm] getName] from $name to clkbuf_macro_$added"
    incr added
  }
}
puts "macro_clock_split: $added macro clock buffers added"
