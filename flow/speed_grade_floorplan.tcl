source [file join [file dirname [info script]] low_power_floorplan.tcl]
