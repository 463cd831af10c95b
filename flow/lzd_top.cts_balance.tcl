# Engine clocks after the top's tree is built. Each root gate gets a buffer from the clock
# port, and a chain of buffers carries its output to the engine's clock pin. The top's own
# tree is then delayed at its root until the top's registers are clocked with the engines'
# registers, whose insertion delay inside the engine comes from its Liberty view.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_net [[$block findBTerm clk] getNet]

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
global_connect
detailed_placement

# ENGINE INSERTION DELAY
# The mean of the view's min and max clock tree paths at the slow corner stands for the mean
# arrival at the engine's registers.
set view [open $::env(LZD_VIEWS)/lzd_engine_slow.lib]
set text [read $view]
close $view
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
set inside {}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    error "cts_balance: no ${kind}_clock_tree_path in the engine's slow view"
  }
  lappend inside $value
}
set engine_inside [expr {([lindex $inside 0] + [lindex $inside 1]) / 2.0}]

proc lzd_engine_arrival {engine_inside} {
  set latest 0
  foreach inst [get_cells -filter "ref_name == lzd_engine"] {
    set pin [get_pins [get_full_name $inst]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $times clk slow]]
    set latest [expr {max($latest, $arrival + $engine_inside)}]
  }
  return $latest
}

# TOP TREE DELAY
# A BUFx4 chain goes in between the clock port and the top's tree, one stage at a time, until
# the top's mean register arrival is within one stage of the engines'.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {![string match lzd_root_clkbuf_* [[$iterm getInst] getName]]} { lappend tree_loads $iterm }
}
if {![llength $tree_loads]} { error "cts_balance: the clock port drives no tree" }
set stages 0
set chain_end $port_net
lassign [[[lindex $tree_loads 0] getInst] getLocation] tx ty
while {1} {
  set top_mean [mean_clock_arrival clk slow]
  set engines [lzd_engine_arrival $engine_inside]
  puts [format "cts_balance: %d stages, top registers %.1f ps, engine registers %.1f ps" \
    $stages $top_mean $engines]
  if {$engines - $top_mean < 15.0 || $stages >= 40} break
  set next [lzd_clock_net lzd_tree_delay_$stages]
  lzd_buffer lzd_tree_delaybuf_$stages $delay_cell $chain_end $next [expr {$tx - ($stages + 1) * 2 * $dbu}] $ty
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $next
  }
  set chain_end $next
  incr stages
  estimate_parasitics -placement
}
global_connect
detailed_placement
