# core in the centre column
# The first global placement keeps the core's registers and the logic cones behind them in the
# macro-free centre column, 80 um wide, where release 2.0's placement put the core, so that the
# rows and columns of every port reach it over the same distance. Left free, release 3.0's larger
# input units pushed the core about 60 um west and the credit loop gained over 100 ps of wire.
# The group is formed here, after the scan flops replaced the synthesized ones, and the placement
# step removes it after the first global placement.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half_column [expr {40 * $dbu}]
set region [odb::dbRegion_create $block centre_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half_column}] [$core yMin] [expr {$centre + $half_column}] [$core yMax]
set group [odb::dbGroup_create $region core]
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_core.* [$inst getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "no u_core registers for the centre column"
}

# the synthesized gates have no hierarchical names, so the core's gates are the cones behind its registers
set members [dict create]
set pending $registers
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $members $inst]} {
    continue
  }
  dict set members $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && ![[$cell getMaster] isSequential] && ![dict exists $members $cell]} {
        lappend pending $cell
      }
    }
  }
}
dict for {inst flag} $members {
  $group addInst $inst
}
puts [format "place: %d core registers and %d gates in the centre column, %.1f to %.1f um" [llength $registers] \
  [expr {[dict size $members] - [llength $registers]}] [expr {($centre - $half_column) / double($dbu)}] \
  [expr {($centre + $half_column) / double($dbu)}]]
