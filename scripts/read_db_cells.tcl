read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: no block in $::env(CHECK_ODB)"
  exit 1
}
report_design_area

# CORE
set core [$block getCoreArea]
set dbu [$block getDefUnits]
puts "core_um [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]"

# INSTANCES BY MASTER
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts "master $name [$master getType] $count $area"
}
puts "end_of_cells"
