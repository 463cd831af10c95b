set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bank_west [expr {$west + $::env(LZD_ENGINE_WIDTH) + $::env(LZD_CHANNEL) + 14.04}]
set bank_east [expr {$west + $::env(LZD_ENGINE_WIDTH) + $::env(LZD_CHANNEL) + $::env(LZD_SPINE) - 16.72}]

# ROOT CLOCK GATES
# The gates are placed after the taps, so they can step around them.
# Each engine's root gate stands at the centre of the spine, between the bank columns, so
# the four engine clocks leave from one point and their trees start balanced. The gates are
# fixed on free sites of four rows, each with its row's orientation.
set site 0.054
set x [expr {round((($bank_west + 16.72 + $bank_east) / 2.0 - 0.5) / $site) * $site}]
set y [expr {round(($die_height / 2.0 - 0.54) / 0.27) * 0.27}]

proc row_at {block y x} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  return NULL
}

proc free_x {block x y width step} {
  while {1} {
    set clear 1
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set x [expr {[$box xMax] + (($step - [$box xMax] % $step) % $step)}]
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
}

foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
  set net [[[$block findInst $name] findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    set row_y [expr {round($y * $dbu)}]
    set row [row_at $block $row_y [expr {round($x * $dbu)}]]
    if {$row eq "NULL"} {
      error "no row for the root clock gate of $name at $x $y"
    }
    set gate_x [free_x $block [expr {round($x * $dbu)}] $row_y [[$gate getMaster] getWidth] [expr {round($site * $dbu)}]]
    $gate setOrient [$row getOrient]
    $gate setLocation $gate_x $row_y
    $gate setPlacementStatus FIRM
    set y [expr {$y + 0.27}]
  }
}
