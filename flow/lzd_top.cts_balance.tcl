# Engine clocks after the top's tree is built. Each root gate gets a buffer from the clock
# port, and a chain of buffers carries its output to the engine's clock pin. The top's own
# tree is then delayed at its root until the top's registers are clocked with the engines'
# registers, whose insertion delay inside the engine comes from its Liberty view.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_net [[$block findBTerm clk] getNet]

source flow/cts_cells.tcl

# A chain of strong buffers at most 50 um apart, from a point along the rise to the sink's
# height and then across to it. The last buffer stands 3 um short of the sink.
proc lzd_chain {source x0 y0 x1 y1 prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set rise [expr {abs($y1 - $y0)}]
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$rise + $run - 3 * $dbu}]
  set segments [expr {max(1, int(ceil($length / (50.0 * $dbu))))}]
  set distances [list [expr {0.5 * $dbu}]]
  for {set k 1} {$k <= $segments} {incr k} {
    lappend distances [expr {$k * $length / $segments}]
  }
  set index 0
  foreach d $distances {
    if {$d <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $d : -$d)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? $d - $rise : $rise - $d)}]
      set y $y1
    }
    set next [lzd_clock_net ${prefix}_$index]
    lzd_buffer ${prefix}buf_$index $strong $source $next $x $y
    set source $next
    incr index
  }
  puts "cts_balance: $prefix has $index buffers over [format %.1f [expr {($rise + $run) / double($dbu)}]] um"
  return $source
}

# ROOT GATES
# One chain carries the clock from the port up the spine to the four root gates at its centre.
set first [$block findInst [lindex $::lzd_root_gates 0 0]]
lassign [$first getLocation] gx gy
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
set gates_net [lzd_chain $port_net $port_x $port_y $gx $gy lzd_root_clk]
foreach entry $::lzd_root_gates {
  [[$block findInst [lindex $entry 0]] findITerm CLK] connect $gates_net
}

# ENGINE CHAINS
# From each gate along the spine to the engine pin's height, then across the channel.
set count 0
foreach entry $::lzd_root_gates {
  lassign $entry gate_name engine_name old_net
  lassign [[$block findInst $gate_name] getLocation] gx gy
  set engine_pin [[$block findInst $engine_name] findITerm clk]
  set net [$engine_pin getNet]
  lassign [$engine_pin getAvgXY] ok px py
  $engine_pin disconnect
  $engine_pin connect [lzd_chain $net $gx $gy $px $py lzd_engine_clk_$count]
  incr count
}

# TOP TREE ROOT
# The top's tree hangs on the end of the spine chain beside the root gates, so that a path across
# an engine's boundary shares the spine and its derates cancel there. The tree builder's
# repeaters between the port and the tree's root buffer go.
proc lzd_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}
set tree_input ""
foreach iterm [lzd_loads $port_net] {
  if {[string match lzd_root_clkbuf_* [[$iterm getInst] getName]]} continue
  if {$tree_input ne ""} { error "cts_balance: the clock port drives more than the tree and the spine" }
  set tree_input $iterm
}
if {$tree_input eq ""} { error "cts_balance: the clock port drives no tree" }
set removed 0
while {[string match wire* [[$tree_input getInst] getName]]} {
  set output_net [[[$tree_input getInst] findITerm Y] getNet]
  set loads [lzd_loads $output_net]
  if {[llength $loads] != 1} break
  set repeater [$tree_input getInst]
  set tree_input [lindex $loads 0]
  $tree_input disconnect
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output_net
  incr removed
}
$tree_input disconnect
$tree_input connect $gates_net
puts "cts_balance: top tree root [[$tree_input getInst] getName] on [$gates_net getName], $removed repeaters taken out"
global_connect
detailed_placement

# ENGINE INSERTION DELAY
# The mean of the view's min and max clock tree paths at each corner stands for the mean
# arrival at the engine's registers.
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
set engine_inside [dict create]
foreach corner {slow fast} {
  set view [open $::env(LZD_VIEWS)/lzd_engine_$corner.lib]
  set text [read $view]
  close $view
  set inside {}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      error "cts_balance: no ${kind}_clock_tree_path in the engine's $corner view"
    }
    lappend inside $value
  }
  dict set engine_inside $corner [expr {([lindex $inside 0] + [lindex $inside 1]) / 2.0}]
}

# The earliest and latest engine register arrival at a corner.
proc lzd_engine_arrivals {corner inside} {
  set arrivals {}
  foreach inst [get_cells -filter "ref_name == lzd_engine"] {
    set pin [get_pins [get_full_name $inst]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [expr {[sta::time_sta_ui [dict get $times clk $corner]] + $inside}]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# REGISTER BALANCE
# The top's own registers, SRAMs and clock gates below the spine (flow/cts_register_balance.tcl).
# A branch is padded once it is half a stage early: on the placement of the trial of 86913f7 that
# took the tree stage's register skew at SS from 68.6 ps (a quarter) to 36.5 ps.
if {![info exists ::env(LZD_BALANCE_ROUND)]} {
  set ::env(LZD_BALANCE_ROUND) 0.5
}
set ::lzd_balance_root $gates_net
source flow/cts_register_balance.tcl

# TOP TREE DELAY
# A BUFx4 chain goes in between the spine and the top's tree, one stage at a time, for as long as
# the engines' registers come nearer to the top's mean at the worse of the slow and fast corners.
# The engine's view slows less from FF to SS than the top's tree, so both corners cannot be met
# exactly.
proc lzd_engine_offset {inside} {
  set worst 0.0
  set line ""
  foreach corner {slow fast} {
    set top_mean [mean_clock_arrival clk $corner]
    lassign [lzd_engine_arrivals $corner [dict get $inside $corner]] early late
    set worst [expr {max($worst, abs($early - $top_mean), abs($late - $top_mean))}]
    append line [format ", %s: top registers %.1f ps, engine registers %+.1f to %+.1f ps" \
      $corner $top_mean [expr {$early - $top_mean}] [expr {$late - $top_mean}]]
  }
  return [list $worst $line]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_loads [list $tree_input]
set stages 0
set chain_end $gates_net
lassign [[[lindex $tree_loads 0] getInst] getLocation] tx ty
# The chain runs in 2 um steps to whichever side keeps its first twelve stages off the engines and
# SRAMs (lzd_chain_step, flow/cts_register_balance.tcl), since a stage on a block is legalized to
# its far side.
set tree_step [lzd_chain_step $tx $ty 12]
lassign [lzd_engine_offset $engine_inside] worst line
puts "cts_balance: 0 stages$line"
while {$stages < 40} {
  set next [lzd_clock_net lzd_tree_delay_$stages]
  set stage [lzd_buffer lzd_tree_delaybuf_$stages $delay_cell $chain_end $next \
    [expr {$tx + ($stages + 1) * $tree_step}] $ty]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $next
  }
  estimate_parasitics -placement
  lassign [lzd_engine_offset $engine_inside] after line
  puts "cts_balance: [expr {$stages + 1}] stages$line"
  if {$after >= $worst} {
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $chain_end
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $next
    estimate_parasitics -placement
    break
  }
  set worst $after
  set chain_end $next
  incr stages
}
# Legalized now, so that the fine step below judges the chain where it stays: on the trial of
# 86913f7 the final legalization moved the top's registers 11.3 ps later at SS than the step had
# judged them.
global_connect
detailed_placement
estimate_parasitics -placement
lassign [lzd_engine_offset $engine_inside] worst line
puts [format "cts_balance: %d stages between the spine and the top's tree, engine registers within %.1f ps%s" \
  $stages $worst $line]

# FINE STEP
# A BUFx4 stage moves the engines' registers by about 34 ps against the top's at SS and 17 ps at
# FF, so whole stages can leave one corner about 35 ps off the top's mean (run 50: +36.9 ps at FF
# with seven stages, -34.1 ps at SS with eight; the budget is 27.8 ps). One more stage is tried
# with the chain's stages made faster one at a time, each first in LVT and then in SLVT, which
# takes back part of a stage, more at SS than at FF; the chain is kept as it was unless that
# brings the engines nearer.
set lzd_fast_masters [list [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]]
set next [lzd_clock_net lzd_tree_delay_$stages]
set extra [lzd_buffer lzd_tree_delaybuf_$stages $delay_cell $chain_end $next \
  [expr {$tx + ($stages + 1) * $tree_step}] $ty]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $next
}
set chain_cells {}
for {set k 0} {$k <= $stages} {incr k} {
  lappend chain_cells [$block findInst lzd_tree_delaybuf_$k]
}
estimate_parasitics -placement
lassign [lzd_engine_offset $engine_inside] fine_worst line
puts "cts_balance: [expr {$stages + 1}] stages, none faster$line"
set best_worst $fine_worst
set best_swaps {}
set swaps {}
foreach cell $chain_cells {
  foreach master $lzd_fast_masters {
    $cell swapMaster $master
    lappend swaps [list $cell $master]
    estimate_parasitics -placement
    lassign [lzd_engine_offset $engine_inside] after line
    puts "cts_balance: [expr {$stages + 1}] stages, [$cell getName] in [$master getName]$line"
    if {$after < $best_worst} {
      set best_worst $after
      set best_swaps $swaps
    }
  }
  if {$after > $best_worst + 5.0} break
}
foreach cell $chain_cells { $cell swapMaster $delay_cell }
if {$best_worst < $worst} {
  set kept {}
  foreach swap $best_swaps {
    lassign $swap cell master
    $cell swapMaster $master
    dict set kept [$cell getName] [$master getName]
  }
  set chain_end $next
  incr stages
  set worst $best_worst
  puts [format "cts_balance: fine step kept, %d stages (%s), engine registers within %.1f ps" $stages \
    [join [lmap {name master} $kept { list $name $master }] ", "] $worst]
} else {
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $chain_end
  }
  odb::dbInst_destroy $extra
  odb::dbNet_destroy $next
  puts [format "cts_balance: fine step not kept (best %.1f ps)" $best_worst]
}
estimate_parasitics -placement
global_connect
detailed_placement
