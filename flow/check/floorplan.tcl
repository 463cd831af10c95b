read_db $::env(LZD_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# The x of the edge that holds a macro's pins, for masters whose pins all lie on the west
# edge of the master (fakeram) or the east edge (the engine).
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west [expr {[[$inst getMaster] getName] ne "lzd_engine"}]
  if {[$inst getOrient] eq "MY"} {
    set west [expr {!$west}]
  }
  return [expr {$west ? [$box xMin] : [$box xMax]}]
}

proc faces {inst} {
  set box [$inst getBBox]
  return [expr {[pin_edge $inst] == [$box xMin] ? "west" : "east"}]
}

# Every bank in the list must face another bank of the list across a channel between
# low and high microns, with the two overlapping in height.
proc check_facing {banks low high what} {
  foreach inst $banks {
    set box [$inst getBBox]
    set partner ""
    foreach other $banks {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      set gap [um [expr {abs([pin_edge $other] - [pin_edge $inst])}]]
      set toward [expr {[pin_edge $other] > [pin_edge $inst] ? "east" : "west"}]
      if {[faces $inst] eq $toward && [faces $other] ne $toward && $gap >= $low && $gap <= $high} {
        set partner [$other getName]
      }
    }
    if {$partner eq ""} {
      fail "$what [$inst getName] ([$inst getOrient]) has no bank facing its pins across $low to $high um"
    }
  }
}

# SETTINGS
set top_layer [dict get {lzd_engine M5 lzd_top M7} $design]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
} else {
  pass "signal routing up to $top_layer"
}
if {$design eq "lzd_top"} {
  foreach setting {LZD_CHANNEL LZD_ROW_CHANNEL} {
    if {$::env($setting) > 12.0} {
      fail "$setting is $::env($setting) um, above 12"
    } else {
      pass "$setting $::env($setting) um"
    }
  }
}
set highest 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
  }
}
if {$highest > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
  fail "signal wires above $top_layer"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$design eq "lzd_engine"} {
  if {$utilization < 40.0 || $utilization > 52.0} {
    fail [format "utilization %.1f%%, outside 40 to 52%% around the 46%% target" $utilization]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
  set die [$block getDieArea]
  set ratio [expr {double([$die dy]) / [$die dx]}]
  if {$ratio < 1.45 || $ratio > 1.55} {
    fail [format "outline ratio %.2f, not 3:2 with the long edge vertical" $ratio]
  }
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# MACROS AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] stands [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1}]
set crowded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr crowded
      if {$crowded <= 5} {
        fail "[$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$crowded == 0} {
  pass "no cell inside a macro keep-out of $::env(MACRO_ROWS_HALO_X) um"
} elseif {$crowded > 5} {
  fail "[expr {$crowded - 5}] more cells inside macro keep-outs"
}

set banks [macros_of $block fakeram_256x128]
if {$design eq "lzd_engine"} {
  set prob {}
  set window {}
  foreach inst $banks {
    if {[string match *prob_store* [$inst getName]]} {
      lappend prob $inst
    } elseif {[string match *window* [$inst getName]]} {
      lappend window $inst
    }
  }
  if {[llength $prob] != 4 || [llength $window] != 4} {
    fail "expected four probability and four window banks"
  }
  # The channel width follows the outline, so only its range is held here.
  check_facing $prob 20.0 40.0 "probability bank"
  check_facing $window 20.0 40.0 "window bank"
  set east_of_prob 0
  foreach inst $prob {
    set east_of_prob [expr {max($east_of_prob, [[$inst getBBox] xMax])}]
  }
  foreach inst $window {
    if {[[$inst getBBox] xMin] < $east_of_prob} {
      fail "window bank [$inst getName] is not east of the probability banks"
    }
  }
} else {
  check_facing $banks 12.0 24.0 "buffer bank"
  set expected {u_engine0 {R0 south west} u_engine1 {MY south east} u_engine2 {R0 north west} u_engine3 {MY north east}}
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  dict for {name want} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "engine $name missing"
      continue
    }
    lassign $want orient vertical horizontal
    set box [$inst getBBox]
    set side_v [expr {[$box yMax] <= $centre_y ? "south" : "north"}]
    set side_h [expr {[$box xMax] <= $centre_x ? "west" : "east"}]
    if {[$inst getOrient] ne $orient || $side_v ne $vertical || $side_h ne $horizontal} {
      fail "$name stands [$inst getOrient] in the $side_v $side_h, not $orient in the $vertical $horizontal"
    }
    if {[faces $inst] ne [expr {$horizontal eq "west" ? "east" : "west"}]} {
      fail "$name does not face the spine"
    }

    # Channel: the nearest placed standard cell in the engine's height, seen from its pins.
    set nearest ""
    foreach cell [$block getInsts] {
      set master [$cell getMaster]
      if {[$master isBlock] || ![$cell isPlaced] || [$master getType] eq "CORE_WELLTAP"} continue
      set cell_box [$cell getBBox]
      if {[$cell_box yMax] <= [$box yMin] || [$cell_box yMin] >= [$box yMax]} continue
      if {$horizontal eq "west"} {
        set gap [expr {[$cell_box xMin] - [$box xMax]}]
      } else {
        set gap [expr {[$box xMin] - [$cell_box xMax]}]
      }
      if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
        set nearest $gap
      }
    }
    if {$nearest eq "" || [um $nearest] > 12.0} {
      fail "$name channel to the spine is [expr {$nearest eq "" ? "open" : [format %.2f [um $nearest]]}] um, above 12"
    } else {
      pass [format "%s channel %.2f um" $name [um $nearest]]
    }
  }
}
pass "[llength $macros] macros checked"

# PINS
proc port_side {block bterm} {
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] >= [$die xMax]} { return [list east $layer] }
      if {[$box xMin] <= [$die xMin]} { return [list west $layer] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer] }
      return [list inside $layer]
    }
  }
  return [list none none]
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [port_side $block $bterm] side layer
  if {$design eq "lzd_engine"} {
    set want {east {M4}}
  } elseif {[string match s_axis* $name] || [string match s_desc* $name] || [string match m_axis* $name]} {
    set want {south {M5 M7}}
  } elseif {[regexp {^(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq|pclk|presetn)} $name]} {
    set want {west {M4 M6}}
  } else {
    set want {south {M5 M7}}
  }
  if {$side ne [lindex $want 0] || $layer ni [lindex $want 1]} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "pin $name on the $side edge on $layer, not the [lindex $want 0] edge on [join [lindex $want 1] { or }]"
    }
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] pins on their edges and layers"
} elseif {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more pins misplaced"
}

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_layer [dict get {lzd_engine M5 lzd_top M9} $design]
if {[dict keys $supply_layers] ne $supply_layer} {
  fail "supply pins on [dict keys $supply_layers], not $supply_layer"
} else {
  pass "supply pins on $supply_layer"
}

# SCAN CHAINS
set unscanned 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
    incr unscanned
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
}
if {$unscanned > 0} {
  fail "$unscanned flops without scan"
}

# The next stop of a chain from a net: the scan flop whose SI it reaches, or the scan output
# port, through the buffers and inverters that port buffering and repair put in between.
proc chain_step {net out} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    set current [lindex $nets $i]
    if {$current eq $out} {
      return [list port $out]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set lengths {}
set visited 0
foreach port $::env(LZD_SCAN_PORTS) {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set out [[$block findBTerm "scan_out\[$port\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$length <= 100000} {
    lassign [chain_step $net $out] kind stop
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind ne "flop"} {
      break
    }
    incr length
    set last [$stop getName]
    set net [[$stop findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $port breaks after $length flops"
  } elseif {[string match *stage1* $last]} {
    fail "chain $port ends on the synchronizer stage $last"
  }
  lappend lengths $length
  incr visited $length
}
set chains [llength $::env(LZD_SCAN_PORTS)]
if {$chains != 4} {
  fail "$chains chains, not four"
}
if {$visited != $scan_flops} {
  fail "chains hold $visited of $scan_flops scan flops"
}
set sorted [lsort -integer $lengths]
if {$design eq "lzd_engine" && [lindex $sorted end] - [lindex $sorted 0] > 2} {
  fail "chain lengths $lengths differ by more than two"
}
pass "chains $::env(LZD_SCAN_PORTS) with lengths $lengths"

# RESULT
if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
exit 0
