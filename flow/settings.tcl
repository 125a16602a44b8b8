source $::env(PLATFORM_DIR)/platform.tcl

set design nts
set results $::env(PNR_DIR)
set tap_cell TAPCELL_ASAP7_75t_L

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
