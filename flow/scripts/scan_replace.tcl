# Scan flops, swapped ahead of the power grid
# OpenROAD's scan_replace crashes on this kit once the grid is built, and execute_dft_plan mixes clocks in a chain,
# so the flops are swapped here by odb and stitched by location after global placement.

set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

# Flops on the ADC clocks (mux enable chains and their reset synchronizers) never see scan_clk
set adc_clock_nets {}
foreach port {adc_hr_clk adc_lr_clk} {
  lappend adc_clock_nets [[$block findBTerm $port] getNet]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]

  # Mux enable chains and first synchronizer stages stay plain flops
  if {[string match *enable_sync* $name] || [string match *sync_stage1* $name] || $clock in $adc_clock_nets} {
    lappend kept $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  # Each flop shifts its own output until the chains are stitched
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
puts "scan_replace: $swapped flops swapped to scan flops, [llength $kept] kept: [join $kept {, }]"
