# Register balance of a tree built without the tree builder's latency padding (CTS_ARGS with
# -no_insertion_delay): each clock gate's branch is then as deep as its fanout makes it, and the
# early branches are padded here on the timer's arrivals. The caller sets ::lzd_balance_root to
# the database net above the registers to balance, and the SDC's clocks are defined.
source flow/cts_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell [[ord::get_db] findMaster [expr {[info exists ::env(LZD_BALANCE_DELAY_CELL)] ? $::env(LZD_BALANCE_DELAY_CELL) : "BUFx4_ASAP7_75t_R"}]]
set balance_root_name [$::lzd_balance_root getName]

# BALANCE
# Without the tree builder's padding (CTS_ARGS in lzd_top.cts_pre.tcl and lzd_engine.cts_pre.tcl) each clock gate's branch is as deep
# as its fanout makes it. Early branches are padded at their inputs from the root down: the first
# pass to the latest register, four more (LZD_BALANCE_PASSES in all) to the 95th percentile of the
# second pass, since each pass loads the nets above it and a tap's delay grows with its load.
set_propagated_clock [all_clocks]
# With ::lzd_balance_on_routes set (flow/grt_post.tcl), the passes below run again at global
# route: they read the global routes' parasitics, route their chains incrementally, and skip
# the tree stage's own steps (wide leaves, SRAM buffers, far clock pins).
set rebalance [expr {[info exists ::lzd_balance_on_routes] && $::lzd_balance_on_routes}]
proc lzd_balance_estimate {} {
  if {[info exists ::lzd_balance_on_routes] && $::lzd_balance_on_routes} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
lzd_balance_estimate
set stage_delay [expr {[info exists ::env(LZD_BALANCE_STAGE_PS)] ? $::env(LZD_BALANCE_STAGE_PS) : 33.0}] ;# ps, one stage at SS
# A branch is padded once it is (1 - round) of a stage early.
set ::lzd_balance_round [expr {[info exists ::env(LZD_BALANCE_ROUND)] ? $::env(LZD_BALANCE_ROUND) : 0.25}]

# Tree cells on a net, skipping the engines' root gates and chains and the dummy loads. A root
# gate is matched by its own name (::lzd_root_gates, flow/lzd_top.cts_pre.tcl), so that its
# enable register, whose name shares the gate module's prefix, is balanced like any register.
proc lzd_tree_output {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set root_gate [expr {[info exists ::lzd_root_gates] && [lsearch -exact -index 0 $::lzd_root_gates $name] >= 0}]
  if {$root_gate || [regexp {^(lzd_root_clkbuf_|lzd_engine_clk_)} $name] || $master eq "lzd_engine"} {
    return skip
  }
  set clock_pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
  if {![regexp {^(BUF|INV|ICG)} $master] || [get_property $pin lib_pin_name] ne $clock_pin} { return "" }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { return skip }
  return $output
}

# Latest arrival below each net
proc lzd_latest {net} {
  if {[dict exists $::lzd_latest_below $net]} { return [dict get $::lzd_latest_below $net] }
  set latest -1e30
  set children {}
  set sinks {}
  set sinks_latest -1e30
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set output [lzd_tree_output $pin]
    if {$output eq "skip"} continue
    if {$output eq ""} {
      set arrival [get_property $pin arrival_max_rise]
      lappend sinks $pin
      lappend ::lzd_arrivals $arrival
      set sinks_latest [expr {max($sinks_latest, $arrival)}]
      continue
    }
    set below [lzd_latest [get_nets -of_objects $output]]
    lappend children [list $pin $below]
    set latest [expr {max($latest, $below)}]
  }
  dict set ::lzd_latest_below $net [expr {max($latest, $sinks_latest)}]
  dict set ::lzd_children $net $children
  dict set ::lzd_sinks $net [list $sinks_latest $sinks]
  return [expr {max($latest, $sinks_latest)}]
}

# Padding plan
# A branch is padded once it is (1 - round) of a stage early (three quarters by default, half in
# the engine), so that a later pass does not chase its own overshoot. Sinks beside a clock gate on
# one net move together.
proc lzd_stages {target latest stage} {
  return [expr {max(0, int(floor(($target - $latest) / $stage + $::lzd_balance_round)))}]
}

proc lzd_plan_padding {net extra target stage} {
  set moves {}
  lassign [dict get $::lzd_sinks $net] sinks_latest sinks
  if {[llength $sinks] && [llength [dict get $::lzd_children $net]]} {
    set stages [lzd_stages $target [expr {$sinks_latest + $extra}] $stage]
    if {$stages} { lappend moves [list $sinks $stages] }
  }
  set plan {}
  foreach child [dict get $::lzd_children $net] {
    lassign $child pin below
    if {$below < -1e29} continue
    # An SRAM's own buffer is padded to the registers' mean, against which the clock budget
    # measures an SRAM's offset; padded to the target (the 95th percentile) it stood 18 to 31 ps
    # after the top's mean at global route, against 27.8 ps.
    set branch_target $target
    if {[string match lzd_sram_clkbuf_* [get_full_name [get_cells -of_objects $pin]]]} {
      set branch_target $::lzd_sram_target
    }
    set stages [lzd_stages $branch_target [expr {$below + $extra}] $stage]
    if {$stages} { lappend moves [list [list $pin] $stages] }
    set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    lappend plan {*}[lzd_plan_padding [get_nets -of_objects $output] [expr {$extra + $stages * $stage}] \
      $target $stage]
  }
  if {[llength $moves]} { lappend plan [list $net $moves] }
  return $plan
}

# The tree stage's own steps, before the passes.
if {!$rebalance} {
  # WIDE LEAVES
  # A leaf whose registers lie far apart cannot be padded: its far register sets the leaf's latest
  # arrival and the rest stays early. Such a leaf's later half moves to a copy of its buffer at
  # their centre, fed from the same net, as the routed repair splits a leaf for slew.
  set split_spread [expr {$stage_delay / 2}]
  set splits 0
  set ::lzd_latest_below [dict create]
  set ::lzd_children [dict create]
  set ::lzd_sinks [dict create]
  set ::lzd_arrivals {}
  lzd_latest [get_nets $balance_root_name]
  dict for {net entry} $::lzd_sinks {
    set sinks [lmap pin [lindex $entry 1] { list [get_property $pin arrival_max_rise] $pin }]
    if {[llength [dict get $::lzd_children $net]] || [llength $sinks] < 2} continue
    set driver_cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![string match BUF* [get_property $driver_cell ref_name]]} continue
    set sinks [lsort -real -index 0 $sinks]
    set early [lindex $sinks 0 0]
    set late [lindex $sinks end 0]
    if {$late - $early <= $split_spread} continue
    set moved {}
    foreach item $sinks {
      if {[lindex $item 0] > ($early + $late) / 2} { lappend moved [lindex $item 1] }
    }
    set sx 0
    set sy 0
    foreach pin $moved {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set inst [sta::sta_to_db_inst $driver_cell]
    set copy_net [lzd_clock_net lzd_leaf_copy_net_$splits]
    set copy [lzd_buffer lzd_leaf_copy_$splits [$inst getMaster] [[$inst findITerm A] getNet] $copy_net \
      [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]]
    foreach pin $moved {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts [format "cts_balance: %s spread %.1f ps, %d of %d registers to %s" [get_full_name $net] \
      [expr {$late - $early}] [llength $moved] [llength $sinks] [$copy getName]]
    incr splits
  }
  puts "cts_balance: $splits wide leaves split"
  estimate_parasitics -placement

  # SRAM buffers moved up the tree
  # From a leaf's input net the BUFx4 into the 25 fF pin came out later than the registers beside
  # it (run 38), so it is fed from a net LZD_SRAM_CLIMB buffers above (default 1) and padded like
  # any branch, to the registers' mean. One level up left the top's SRAM pins 20.5 to 33.4 ps
  # after the mean at the tree stage (trial on run 41's placement), with no padding to remove;
  # two levels, with a wire repeater counted as one, -8.5 to +30.0 ps.
  set sram_climb [expr {[info exists ::env(LZD_SRAM_CLIMB)] ? $::env(LZD_SRAM_CLIMB) : 1}]
  foreach inst [$block getInsts] {
    if {![string match lzd_sram_clkbuf_* [$inst getName]]} continue
    set input [$inst findITerm A]
    for {set level 0} {$level < $sram_climb} {incr level} {
      set feeder ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set feeder [$iterm getInst] }
      }
      if {$feeder eq "" || ![string match BUF* [[$feeder getMaster] getName]]} break
      set upper [[$feeder findITerm A] getNet]
      $input disconnect
      $input connect $upper
      puts "cts_balance: [$inst getName] fed from [$upper getName] above [$feeder getName]"
      # The tree builder's wire repeaters are not a level of the tree.
      if {[string match wire* [$feeder getName]]} { incr level -1 }
    }
  }
  estimate_parasitics -placement

  # FAR CLOCK PINS
  # The global router keeps a clock net on the clock layers (M4 and M5) only while it drives tree
  # cells alone; a net that reaches a register's or a clock gate's clock pin is routed on the
  # signal layers (M2 to M5). On run 62's engine one such net ran from a chain beside its driver in
  # the window channel to a clock gate in the port strip, across an SRAM column: 73 um apart, it
  # was routed 215 um, 122 um of it on M2 and M3, and read 118.4 ps of wire delay routed (the
  # placement estimate read 11.5 ps), which no later trim could take up. Where LZD_FAR_LEAF_UM is
  # set, each register or clock-gate clock pin farther than that from its net's driver gets a
  # buffer beside it (pins within 20 um of each other share one), before the branches are
  # balanced, so that the long part of the net drives a buffer and stays on the clock layers.
  if {[info exists ::env(LZD_FAR_LEAF_UM)]} {
    set far_reach [expr {$::env(LZD_FAR_LEAF_UM) * $dbu}]
    set far_group [expr {20 * $dbu}]
    set far_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set far_count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] ok dx dy
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(ICG|SDF|DFF)} [$master getName]]} continue
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $dx) + abs($y - $dy) > $far_reach} { lappend far [list $iterm $x $y] }
      }
      while {[llength $far]} {
        lassign [lindex $far 0] first fx fy
        set group {}
        set rest {}
        foreach item $far {
          lassign $item iterm x y
          if {abs($x - $fx) + abs($y - $fy) <= $far_group} { lappend group $item } else { lappend rest $item }
        }
        set far $rest
        set sx 0
        set sy 0
        foreach item $group {
          incr sx [lindex $item 1]
          incr sy [lindex $item 2]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        set out [lzd_clock_net lzd_far_net_$far_count]
        set buffer [lzd_buffer lzd_far_buf_$far_count $far_cell $net $out $cx $cy]
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $out
        }
        puts [format "cts_balance: %d clock pins %.1f um from %s's driver on lzd_far_buf_%d" [llength $group] \
          [expr {double(abs($cx - $dx) + abs($cy - $dy)) / $dbu}] [$net getName] $far_count]
        incr far_count
      }
    }
    puts "cts_balance: $far_count buffers beside far clock pins"
    estimate_parasitics -placement
  }
}

# Tapped chains
# One chain per padded net, beside its driver. A tap takes the driver's size (BUFx8 below a clock
# gate), since it drives the same spread of loads.
# A chain runs away from any macro or hardened block beside its driver. On run 49 six chain
# cells put 2 um steps to the right of a driver at an SRAM's edge lay on the SRAM, and the
# legalizer moved them about 22 um, to its far side; their nets, limited to M4 and M5, then went
# round the SRAM (about 100 um of wire for 27 um between the cells) and their registers were
# clocked 20 to 60 ps late.
set ::lzd_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::lzd_blocks [$inst getBBox] }
}
proc lzd_on_block {x y} {
  set margin [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $::lzd_blocks {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}
# Step of a chain from its driver: 2 um to the right, or to the left, whichever keeps its longest
# chain off the blocks, else none (the legalizer then spreads the cells round the driver).
proc lzd_chain_step {x y longest} {
  set step [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach direction {1 -1} {
    set clear 1
    for {set k 1} {$k <= $longest} {incr k} {
      if {[lzd_on_block [expr {$x + $direction * $k * $step}] $y]} { set clear 0; break }
    }
    if {$clear} { return [expr {$direction * $step}] }
  }
  return 0
}

set leaf_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set count 0
set chain_prefix [expr {$rebalance ? "lzd_rebalance" : "lzd_balance"}]
set passes [expr {[info exists ::env(LZD_BALANCE_PASSES)] ? $::env(LZD_BALANCE_PASSES) : 5}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set ::lzd_latest_below [dict create]
  set ::lzd_children [dict create]
  set ::lzd_sinks [dict create]
  set ::lzd_arrivals {}
  set root [get_nets $balance_root_name]
  set latest [lzd_latest $root]
  set ordered [lsort -real $::lzd_arrivals]
  set target [expr {$pass == 1 && !$rebalance ? $latest : [lindex $ordered [expr {int(0.95 * [llength $ordered])}]]}]
  # The passes after the second keep the second's target (LZD_BALANCE_HOLD_TARGET, default 1).
  # Recomputed in every pass, the 95th percentile rose with each pass's overshoot: on run 49's
  # placement the engine's target climbed from 571.2 to 614.3 ps over five passes, every pass
  # still padded 39 to 54 nets, and the tree stage read 56.5 ps of register skew at SS. Held, the
  # fifth pass padded nothing, and the skew read 36.3 ps at a mean insertion 40 ps lower
  # (runs/balanced_trees.rst, run 57).
  if {![info exists ::env(LZD_BALANCE_HOLD_TARGET)] || $::env(LZD_BALANCE_HOLD_TARGET)} {
    if {$pass == 2} { set held_target $target }
    if {$pass > 2} { set target $held_target }
  }
  set sum 0.0
  foreach arrival $ordered { set sum [expr {$sum + $arrival}] }
  set ::lzd_sram_target [expr {$sum / [llength $ordered]}]
  set plan [lzd_plan_padding $root 0.0 $target $stage_delay]
  set added 0
  if {$rebalance} { global_route -start_incremental }
  foreach entry $plan {
    lassign $entry net moves
    set source [sta::sta_to_db_net $net]
    set taps [dict create]
    set longest 0
    foreach move $moves {
      lassign $move pins stages
      dict lappend taps $stages {*}[lmap pin $pins { sta::sta_to_db_pin $pin }]
      set longest [expr {max($longest, $stages)}]
    }
    set x ""
    set stage_cell $leaf_cell
    foreach iterm [$source getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set stage_cell [[$iterm getInst] getMaster] }
    }
    if {$x eq ""} { lassign [[[lindex [dict get $taps $longest] 0] getInst] getLocation] x y }
    set step [lzd_chain_step $x $y $longest]
    for {set k 1} {$k <= $longest} {incr k} {
      set next [lzd_clock_net ${chain_prefix}_net_$count]
      lzd_buffer ${chain_prefix}_buf_$count [expr {[dict exists $taps $k] ? $stage_cell : $delay_cell}] $source $next \
        [expr {$x + $k * $step}] $y
      set source $next
      incr count
      incr added
      if {[dict exists $taps $k]} {
        foreach iterm [dict get $taps $k] {
          $iterm disconnect
          $iterm connect $source
        }
      }
    }
  }
  puts [format "cts_balance: pass %d, latest register %.1f ps against %.1f ps, %d nets padded with %d stages" \
    $pass $latest $target [llength $plan] $added]
  if {$rebalance} {
    detailed_placement
    global_route -end_incremental
  }
  lzd_balance_estimate
  if {!$added} break
}
global_connect
if {!$rebalance} {
  detailed_placement
}
lzd_balance_estimate

# Chain cells that the legalizer took more than 10 um from their driver, for the log.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ${chain_prefix}_buf_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] dx dy
    lassign [$inst getLocation] cx cy
    set distance [expr {double(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
    if {$distance > 10} {
      puts [format "cts_balance: %s stands %.1f um from its driver %s" [$inst getName] $distance \
        [[$iterm getInst] getName]]
      incr moved
    }
  }
}
puts "cts_balance: $count chain cells, $moved more than 10 um from their driver"
