source [file dirname [info script]]/settings.tcl

read_db $results/1_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# every DFFHQN becomes the SDFH of the same drive and Vt, SI and SE left for the stitch
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match ICG* $master_name] || [string match SDFH* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master_name -> suffix]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    error "no SDFH$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan swap: $swapped flops"

save_stage 1_2_scan
