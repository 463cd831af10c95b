# Register skew repair on the extracted routing, for the routed repair (flow/route_fix.tcl).
# The tree's cells above the sink farthest out of the window are changed one at a time and each
# change is kept only when it brings the sinks closer to the targets: a late branch goes one Vt
# faster, an early one goes one Vt slower or, at RVT, one size smaller. A Vt swap keeps the
# outline and the pins, so its nets keep their wires. A smaller size keeps the origin inside the
# old outline, and its nets are routed again by the repair. Arrivals are judged at the slow and the fast corner together, since a Vt
# swap moves a cell's delay about half as much at FF as at SS while a wire's delay stays.

# Clock pins of the registers on clk, of the SRAMs, and of other hard blocks (the engines at
# the top). A block's own tree lies behind its pin, so no cell above a block's pin is changed.
# With a block target, a block's registers are judged at its pin's arrival plus the mean of its
# view's two clock tree paths, as the top's tree stage and clock-tree check read them, and a
# block outside the target moves the cells above every register and SRAM pin (the top's tree
# delay chain) the other way.
proc lzd_skew_sinks {} {
  set registers {}
  set srams {}
  set blocks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master getType] ne "BLOCK"} {
      lappend registers $pin
    } elseif {[string match fakeram* [$master getName]]} {
      lappend srams $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [string match fakeram* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      lappend blocks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [list $registers $srams $blocks]
}

# Arrivals at the slow corner's late and the fast corner's early paths, the largest and the
# smallest of the session, each taken back to its corner's mid-point by the SDC's 5% derates
# (as the clock-tree check reads a corner).
proc lzd_skew_arrivals {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach time [list $late $early] {
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      error "clock_skew_fix: no clock arrival at [get_full_name $pin]"
    }
  }
  return [list [expr {$late / 1.05}] [expr {$early / 0.95}]]
}

# Tree cells above a sink, from its leaf up: buffers, inverters and clock gates, up to the root.
proc lzd_skew_cells_above {pin} {
  set cells {}
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
    } elseif {[regexp {^ICG} $master]} {
      set input CLK
    } else {
      break
    }
    lappend cells [get_full_name $cell]
    set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/$input]]
  }
  return $cells
}

# The next slower or faster master of a tree cell, or "" when there is none. Slower goes down
# in Vt first and, at RVT, down one size of a buffer's family.
proc lzd_skew_step {master direction} {
  if {![regexp {^(.*?)(x[0-9]+[a-z]*)_ASAP7_75t_(R|L|SL)$} $master -> base size vt]} { return "" }
  set order {R L SL}
  set index [lsearch $order $vt]
  if {$direction eq "faster"} {
    if {$index == 2} { return "" }
    return ${base}${size}_ASAP7_75t_[lindex $order [expr {$index + 1}]]
  }
  if {$index > 0} { return ${base}${size}_ASAP7_75t_[lindex $order [expr {$index - 1}]] }
  if {$base ne "BUF"} { return "" }
  set smaller ""
  set own_area [get_property [lindex [get_lib_cells "*_SS_*/$master"] 0] area]
  set best_area 0
  foreach cell [get_lib_cells "*_SS_*/BUFx*_ASAP7_75t_R"] {
    set name [get_property $cell name]
    if {![regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_R$} $name]} continue
    set area [get_property $cell area]
    if {$area < $own_area && $area > $best_area} {
      set best_area $area
      set smaller $name
    }
  }
  return $smaller
}

proc lzd_skew_swap {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells "*_SS_*/$master"] 0]
}

# Excess (ps), over both corners, as {over sum}: over is the registers' spread beyond the skew
# target plus each SRAM pin's distance from their mean beyond its target; sum adds up every
# register's distance outside half the skew target from the mean and the SRAM pins' excess.
# The sum, unlike the spread, falls with each branch brought in, though another stands as far
# out. Also lists the sinks outside their window, worst first, as {pin direction over}.
proc lzd_skew_state {target sram_target} {
  set excess 0.0
  set spread 0.0
  set sram_over 0.0
  set outside {}
  set summary {}
  foreach pin [concat $::lzd_skew_registers $::lzd_skew_srams $::lzd_skew_blocks] {
    dict set ::lzd_skew_times $pin [lzd_skew_arrivals $pin]
  }
  foreach corner {0 1} {
    set low 1e30
    set high -1e30
    set sum 0.0
    set ends {"" ""}
    foreach pin $::lzd_skew_registers {
      set time [lindex [dict get $::lzd_skew_times $pin] $corner]
      set sum [expr {$sum + $time}]
      if {$time < $low} { lset ends 0 $pin }
      if {$time > $high} { lset ends 1 $pin }
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    dict set ::lzd_skew_ends $corner [list {*}$ends [expr {$low - $sum / [llength $::lzd_skew_registers]}] \
      [expr {$high - $sum / [llength $::lzd_skew_registers]}]]
    set mean [expr {$sum / [llength $::lzd_skew_registers]}]
    set spread [expr {$spread + max(0.0, $high - $low - $target)}]
    foreach pin $::lzd_skew_registers {
      set offset [expr {[lindex [dict get $::lzd_skew_times $pin] $corner] - $mean}]
      set over [expr {abs($offset) - $target / 2.0}]
      if {$over > 0} {
        set excess [expr {$excess + $over}]
        lappend outside [list $pin [expr {$offset > 0 ? "faster" : "slower"}] $over]
      }
    }
    set worst_offset 0.0
    foreach pin $::lzd_skew_srams {
      set offset [expr {[lindex [dict get $::lzd_skew_times $pin] $corner] - $mean}]
      if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
      set over [expr {abs($offset) - $sram_target}]
      if {$over > 0} {
        set excess [expr {$excess + $over}]
        set sram_over [expr {$sram_over + $over}]
        lappend outside [list $pin [expr {$offset > 0 ? "faster" : "slower"}] $over]
      }
    }
    set worst_block 0.0
    foreach pin $::lzd_skew_blocks {
      set inside [lindex [dict get $::lzd_skew_block_inside $pin] $corner]
      set offset [expr {[lindex [dict get $::lzd_skew_times $pin] $corner] + $inside - $mean}]
      if {abs($offset) > abs($worst_block)} { set worst_block $offset }
      set over [expr {abs($offset) - $::lzd_skew_block_target}]
      if {$over > 0} {
        set excess [expr {$excess + $over}]
        set sram_over [expr {$sram_over + $over}]
        lappend outside [list $pin [expr {$offset > 0 ? "slower" : "faster"}] $over]
      }
    }
    set line [format "%s skew %.1f ps, SRAM %+.1f ps" [lindex {slow fast} $corner] [expr {$high - $low}] $worst_offset]
    if {[llength $::lzd_skew_blocks]} { append line [format ", blocks %+.1f ps" $worst_block] }
    lappend summary $line
  }
  set ::lzd_skew_outside [lsort -real -decreasing -index 2 $outside]
  set ::lzd_skew_summary [join $summary ", "]
  return [list [expr {$spread + $sram_over}] $excess]
}

# A change is kept when it lowers the spread over the targets, or leaves it and lowers the sum.
# With LZD_ROUTE_SKEW_SUM_GUARD (a fraction) set, a change that lowers the spread is refused
# where it raises the sum by more than that part of it: at the top a faster buffer high on the
# tree took one SRAM pin nearer the registers' mean while it moved half the registers away from
# it (sum 5,134 to 10,967 ps), and the register skew that followed was worse.
proc lzd_skew_better {after before} {
  lassign $after spread excess
  lassign $before old_spread old_excess
  if {$spread < $old_spread - 0.2} {
    if {![info exists ::env(LZD_ROUTE_SKEW_SUM_GUARD)] || $::env(LZD_ROUTE_SKEW_SUM_GUARD) eq ""} { return 1 }
    return [expr {$excess <= $old_excess * (1.0 + $::env(LZD_ROUTE_SKEW_SUM_GUARD)) + 0.5}]
  }
  return [expr {$spread <= $old_spread + 0.05 && $excess < $old_excess - 0.5}]
}

# Tries the cells above one sink in one direction, from the root side down, and keeps the first
# change that lzd_skew_better accepts.
proc lzd_skew_try {pin direction target sram_target excess} {
  foreach cell [lreverse [dict get $::lzd_skew_above $pin]] {
    if {[dict exists $::lzd_skew_tried "$cell $direction"] || [dict exists $::lzd_skew_fixed $cell]} continue
    set old [get_property [get_cells $cell] ref_name]
    set output [[[sta::sta_to_db_inst [get_cells $cell]] findITerm [lzd_skew_output $old]] getNet]
    set slew_limit [expr {max($::lzd_skew_slew_limit, [lzd_net_slew $output])}]
    # With LZD_ROUTE_SKEW_SIZES (default 1), up to that many steps of one cell are tried in turn:
    # one size smaller is not always slower, where a buffer drives a single light load.
    set steps [expr {[info exists ::env(LZD_ROUTE_SKEW_SIZES)] ? $::env(LZD_ROUTE_SKEW_SIZES) : 1}]
    set new $old
    set swapped 0
    for {set step 0} {$step < $steps} {incr step} {
      set new [lzd_skew_step $new $direction]
      if {$new eq ""} break
      lzd_skew_swap $cell $new
      set swapped 1
      set slew [lzd_net_slew $output]
      set after [lzd_skew_state $target $sram_target]
      if {[lzd_skew_better $after $excess] && $slew <= $slew_limit} {
        puts [format "clock_skew_fix: %s %s to %s for %s, over %.1f to %.1f ps (sum %.1f to %.1f)" $cell $old $new \
          [get_full_name $pin] {*}[lzd_skew_pairs $excess $after]]
        if {[lzd_skew_outline $old] != [lzd_skew_outline $new]} {
          lappend ::lzd_skew_resized [[sta::sta_to_db_inst [get_cells $cell]] getName]
        }
        return 1
      }
    }
    if {$swapped} { lzd_skew_swap $cell $old }
    dict set ::lzd_skew_tried "$cell $direction" 1
  }
  lzd_skew_state $target $sram_target
  return 0
}

proc lzd_skew_pairs {before after} {
  return [list [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}

proc lzd_skew_output {master} {
  return [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
}

proc lzd_skew_outline {master} {
  return [[[ord::get_db] findMaster $master] getWidth]
}

# Mean of the min and max clock tree paths of a block's view at the slow and the fast corner,
# from the views in views_dir (MASTER_slow.lib, MASTER_fast.lib).
proc lzd_skew_view_inside {views_dir master} {
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set inside {}
  foreach corner {slow fast} {
    set stream [open $views_dir/${master}_$corner.lib]
    set text [read $stream]
    close $stream
    set paths {}
    foreach kind {min max} {
      if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
        error "clock_skew_fix: no ${kind}_clock_tree_path in $views_dir/${master}_$corner.lib"
      }
      lappend paths $value
    }
    lappend inside [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  }
  return $inside
}

# Repairs until the excess is gone, no change helps, or max_changes are made. Returns the cells
# whose outline changed, which the caller legalizes and whose nets it routes again. With
# block_target (ps) the blocks' registers are judged too, from the views in views_dir.
proc lzd_clock_skew_fix {target sram_target max_changes slew_limit {block_target ""} {views_dir ""}} {
  lassign [lzd_skew_sinks] ::lzd_skew_registers ::lzd_skew_srams blocks
  set ::lzd_skew_slew_limit $slew_limit
  set ::lzd_skew_fixed [dict create]
  foreach pin $blocks {
    foreach cell [lzd_skew_cells_above $pin] { dict set ::lzd_skew_fixed $cell 1 }
  }
  set ::lzd_skew_above [dict create]
  set ::lzd_skew_tried [dict create]
  set ::lzd_skew_resized {}
  foreach pin [concat $::lzd_skew_registers $::lzd_skew_srams] {
    dict set ::lzd_skew_above $pin [lzd_skew_cells_above $pin]
  }
  set ::lzd_skew_blocks {}
  set ::lzd_skew_block_inside [dict create]
  if {$block_target ne "" && [llength $blocks]} {
    set ::lzd_skew_block_target $block_target
    # The cells above every register and SRAM pin, from the leaf side up, are the ones that move
    # the top's registers against the blocks.
    set common [dict get $::lzd_skew_above [lindex $::lzd_skew_registers 0]]
    foreach pin [concat $::lzd_skew_registers $::lzd_skew_srams] {
      set above [dict get $::lzd_skew_above $pin]
      set common [lmap cell $common { expr {$cell in $above ? $cell : [continue]} }]
    }
    set common [lmap cell $common { expr {[dict exists $::lzd_skew_fixed $cell] ? [continue] : $cell} }]
    foreach pin $blocks {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      dict set ::lzd_skew_block_inside $pin [lzd_skew_view_inside $views_dir $master]
      dict set ::lzd_skew_above $pin $common
      lappend ::lzd_skew_blocks $pin
    }
    puts [format "clock_skew_fix: %d block pins judged with their views' insertion (%s), %d cells above every register: %s" \
      [llength $blocks] [join [lmap pin $blocks { format "%.1f/%.1f" {*}[dict get $::lzd_skew_block_inside $pin] }] ", "] \
      [llength $common] $common]
  }
  set excess [lzd_skew_state $target $sram_target]
  puts [format "clock_skew_fix: start, %d registers, %d SRAM pins, %d block pins (%d tree cells above them left as they are), %s, over %.1f ps (sum %.1f)" \
    [llength $::lzd_skew_registers] [llength $::lzd_skew_srams] [llength $blocks] [dict size $::lzd_skew_fixed] \
    $::lzd_skew_summary {*}$excess]
  set changes 0
  set stuck [dict create]
  # With LZD_ROUTE_SKEW_BRANCHES set, the sinks are taken one per leaf (the tree cell that drives
  # them), since the sinks of one leaf share every cell above them: at the top, whose FIFO leaves
  # hold up to 16 registers, the 40 sinks farthest out could all lie on two or three early
  # leaves whose cells had no change left, and the late branches were never tried.
  set by_leaf [expr {[info exists ::env(LZD_ROUTE_SKEW_BRANCHES)] && $::env(LZD_ROUTE_SKEW_BRANCHES)}]
  set passes [expr {[info exists ::env(LZD_ROUTE_SKEW_PASSES)] ? $::env(LZD_ROUTE_SKEW_PASSES) : 1}]
  set pass 0
  while {[lindex $excess 1] > 0.0 && $changes < $max_changes} {
    # The sinks farthest out go first; one that no change helps is not taken again.
    set done 0
    set tries 0
    foreach entry $::lzd_skew_outside {
      lassign $entry pin direction
      set key "$pin $direction"
      if {$by_leaf} {
        set above [dict get $::lzd_skew_above $pin]
        set key "[expr {[llength $above] ? [lindex $above 0] : $pin}] $direction"
      }
      if {[dict exists $stuck $key]} continue
      if {[incr tries] > 40} break
      if {[lzd_skew_try $pin $direction $target $sram_target $excess]} {
        set done 1
        break
      }
      dict set stuck $key 1
    }
    if {!$done} {
      # With LZD_ROUTE_SKEW_PASSES (default 1) above one, the cells and sinks that no change
      # helped are taken again, since a change to one branch moves the mean that the others are
      # judged against.
      if {[incr pass] >= $passes} break
      set ::lzd_skew_tried [dict create]
      set stuck [dict create]
      puts "clock_skew_fix: pass $pass ended after $changes changes, cells tried again"
      continue
    }
    incr changes
    set excess [lzd_skew_state $target $sram_target]
  }
  puts [format "clock_skew_fix: %d changes (%d cells resized), %s, over %.1f ps (sum %.1f)" \
    $changes [llength $::lzd_skew_resized] $::lzd_skew_summary {*}$excess]
  foreach corner {0 1} {
    lassign [dict get $::lzd_skew_ends $corner] early late early_offset late_offset
    puts [format "clock_skew_fix: %s earliest register %s %+.1f ps, latest %s %+.1f ps from the mean" \
      [lindex {slow fast} $corner] [get_full_name $early] $early_offset [get_full_name $late] $late_offset]
  }
  return $::lzd_skew_resized
}
