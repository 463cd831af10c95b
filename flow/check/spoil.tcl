read_db $::env(LZD_CHECK_DB)
set block [ord::get_db_block]

# FLIPPED BANK
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    break
  }
}

# MOVED PORT
set die [$block getDieArea]
set port [$block findBTerm sts_idle]
set old [lindex [$port getBPins] 0]
set layer [[lindex [$old getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 24}] \
  [expr {[$die xMax] / 2 + 24}] [$die yMax]
$pin setPlacementStatus PLACED

write_db $::env(LZD_SPOILED_DB)
exit
