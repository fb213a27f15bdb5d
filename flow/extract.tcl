# Routed parasitics of a layout, extracted in OpenROAD from the DEF
if {[catch {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)

  # The technology LEF gives the cuts no resistance. They take the kit's values, which the
  # platform's wire file gives in kilohms a cut.
  set tech [ord::get_db_tech]
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl r]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $channel

  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "Error: $message"
  exit 1
}
