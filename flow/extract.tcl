# Parasitics of a routed layout, read from its DEF and extracted by OpenROAD's extractor with
# the kit's extraction rules, for the timing views that a top reads. The flow's own
# extraction gave the link inputs of release 2.0 up to 6 ps more slack than this one, which
# is the extraction that sign-off times the flat layout with, so views written from it read
# back against flat timing without that offset.
#
# Reads PLATFORM_DIR's platform.tcl, FLOW_HOME, EXTRACT_DEF and EXTRACT_SPEF.

source $::env(PLATFORM_DIR)/platform.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so each cut layer takes the kit's via
# resistance from the platform's RC file, in kilohms there and in ohms in the database.
set tech [ord::get_db_tech]
set channel [open $SET_RC_TCL]
set vias 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      continue
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    puts [format "extract: %s %.2f ohm a cut" $via [$layer getResistance]]
    incr vias
  }
}
close $channel
# M1 to M7 are joined by V1 to V6, and an extraction without them would be optimistic.
if {$vias < 6} {
  puts "Error: extract: $vias cut resistances read from $SET_RC_TCL, 6 expected"
  exit 1
}

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
