source flow/cts_pre.tcl

# ENGINE ROOT GATES
# The four root gates leave the tree. Each is driven afterwards straight from the clock port
# by a buffer of its own, so that the engines, whose own trees take most of the insertion
# delay, are clocked as early as the top allows (lzd_top.cts_balance.tcl).
set ::lzd_root_gates {}
set block [ord::get_db_block]
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne "lzd_engine"} continue
  set net [[$engine findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    lappend ::lzd_root_gates [list [$gate getName] [$engine getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "cts_pre: [llength $::lzd_root_gates] engine root gates taken off the tree"
