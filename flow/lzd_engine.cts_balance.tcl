# The engine's registers, SRAMs and clock gates below its clock port, balanced on the timer's
# arrivals once the tree is built without the builder's padding (lzd_engine.cts_pre.tcl).
# A branch is padded once it is half a stage early: on run 49's placement that took the tree
# stage's register skew at SS from 69.3 ps (a quarter) to 43.7 ps (run 53).
if {![info exists ::env(LZD_BALANCE_ROUND)]} {
  set ::env(LZD_BALANCE_ROUND) 0.5
}
# Register and clock-gate clock pins more than 35 um from their net's driver get a buffer beside
# them (flow/cts_register_balance.tcl, FAR CLOCK PINS).
if {![info exists ::env(LZD_FAR_LEAF_UM)]} {
  set ::env(LZD_FAR_LEAF_UM) 35
}
set ::lzd_balance_root [[[ord::get_db_block] findBTerm clk] getNet]
source flow/cts_register_balance.tcl
