# Cells and nets that the clock-tree scripts add after the tree builder: a placed buffer between
# two nets, and a new net of the clock type. Sourced by flow/cts_register_balance.tcl and the
# top's flow/lzd_top.cts_balance.tcl.
proc lzd_buffer {name master net_in net_out x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc lzd_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
