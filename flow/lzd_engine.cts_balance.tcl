# The engine's registers, SRAMs and clock gates below its clock port, balanced on the timer's
# arrivals once the tree is built without the builder's padding (lzd_engine.cts_pre.tcl).
set ::lzd_balance_root [[[ord::get_db_block] findBTerm clk] getNet]
source flow/cts_register_balance.tcl
global_connect
detailed_placement
estimate_parasitics -placement
