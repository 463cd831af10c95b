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

# The register behind a gate's enable (the dispatcher's gate_open), with the inverter or buffer
# after its output, in order from the gate back. The gate is clocked at the spine's end, about
# 860 ps before the registers at SS, so the path into its enable has about 190 ps and no room
# for a long wire.
proc enable_cells {gate} {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} {
      error "root gate [$gate getName]: its enable has no driver"
    }
    set master [[$driver getMaster] getName]
    lappend cells $driver
    if {[regexp {^(SDF|DFF)} $master]} {
      return $cells
    }
    if {![regexp {^(INV|BUF)} $master]} {
      error "root gate [$gate getName]: its enable comes from $master, not from a register"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "root gate [$gate getName]: no register within three cells of its enable"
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
    # The enable's register and inverter sit beside the gate in its row, fixed like it.
    set cell_x [expr {$gate_x + [[$gate getMaster] getWidth]}]
    foreach inst [enable_cells $gate] {
      set cell_x [free_x $block $cell_x $row_y [[$inst getMaster] getWidth] [expr {round($site * $dbu)}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      puts "gates: [$inst getName] ([[$inst getMaster] getName]) beside [$gate getName]"
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
    set y [expr {$y + 0.27}]
  }
}
