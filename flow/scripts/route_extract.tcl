# Extraction of the routed wires at one corner, for one repair pass, in a session of its own
# Extraction rewrites the wires in the database that it runs on, and the detailed router then misreads them: an
# incremental detailed route on an extracted copy of a clean routed database had 178,967 violations in its first
# iteration, against none on the copy that was not extracted (trials drt-2 and drt-4). So no database is written
# here, and the pass reads the SPEF.
# Environment: IN_DB, CORNER, REPAIR, SPEF, PLATFORM_DIR

read_db $::env(IN_DB)
# The design pass disconnects the antenna diodes (route_repair.tcl), so its parasitics leave them out as well
if {$::env(REPAIR) eq "design"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
    }
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# The rules are nominal; sign-off takes the slow and fast corners' capacitance as 1.12 and 0.88 times theirs
if {$::env(CORNER) eq "slow"} {
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
} elseif {$::env(CORNER) eq "fast"} {
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
}
write_spef $::env(SPEF)
