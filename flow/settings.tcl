source $::env(PLATFORM_DIR)/platform.tcl

set design nts
set results $::env(PNR_DIR)
set tap_cell TAPCELL_ASAP7_75t_L
set flow_variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : ""}]

proc read_libraries {} {
  foreach lib $::SLOW_LIB_FILES {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $::SET_RC_TCL
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# slow and fast corners
# ASAP7 has one set of wire RC, so both corners share the platform's values.
proc read_corners {} {
  define_corners slow fast
  foreach lib $::SLOW_LIB_FILES {
    read_liberty -corner slow $lib
  }
  foreach lib $::FAST_LIB_FILES {
    read_liberty -corner fast $lib
  }
}

# A stage after the clock tree reads the SDC with the tree built, so that the port
# budgets count from the mean arrival at the registers. Its constraints go in a mode
# named func, because the first mode that is named takes the place of the default one
# and drops its constraints.
proc load_built_stage {odb} {
  read_corners
  read_db $odb
  set_mode func
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::SET_RC_TCL
}
