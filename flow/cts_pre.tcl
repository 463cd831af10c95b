# Ahead of the clock tree: SRAM clock pins leave their nets, so that the tree builder puts them
# on no macro tree of their own; cts_post.tcl hangs each one on the register tree with its own
# driver. Hooks are sourced inside a procedure, so the shared list is global.
set ::lzd_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "cts_pre: [$inst getName]/clk is not connected" }
  lappend ::lzd_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::lzd_sram_clocks] SRAM clock pins taken off the tree"

# The platform estimates clock wires at 51 ohm/um, where M5 (the tree's layer) has 19.
set_wire_rc -clock -layer M5
