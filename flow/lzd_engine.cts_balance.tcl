# The engine's registers, SRAMs and clock gates below its clock port, balanced on the timer's
# arrivals once the tree is built without the builder's padding (lzd_engine.cts_pre.tcl).
# A branch is padded once it is half a stage early: on run 49's placement that took the tree
# stage's register skew at SS from 69.3 ps (a quarter) to 43.7 ps (run 53).
if {![info exists ::env(LZD_BALANCE_ROUND)]} {
  set ::env(LZD_BALANCE_ROUND) 0.5
}
set ::lzd_balance_root [[[ord::get_db_block] findBTerm clk] getNet]
source flow/cts_register_balance.tcl
