set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc banks {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set prob_banks [banks $block *prob_store*]
set window_banks [banks $block *window*]
if {[llength $prob_banks] != 4 || [llength $window_banks] != 4} {
  error "expected four probability and four window banks, found $prob_banks and $window_banks"
}

# SIZES
# The strip holds the port registers and FIFOs. The gap between the groups is covered by
# both groups' halos, so it gets no rows. The channels take what is left of the width.
set macro_width 16.72
set macro_height 84.0
set strip 18.0
set group_gap 3.0
set stack_gap 2.16
set channel [expr {($core_x1 - $core_x0 - 4 * $macro_width - $strip - $group_gap) / 2.0}]
set band [expr {($core_y1 - $core_y0 - 2 * $macro_height - $stack_gap) / 2.0}]
puts "lzd_engine floorplan: channel [format %.2f $channel] um, bands [format %.2f $band] um"

# Macro origins snap to 0.432 um in x (sites and M5 tracks) and 0.048 um in y (M4 tracks).
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set prob_west $core_x0
set prob_east [expr {$prob_west + $macro_width + $channel}]
set window_west [expr {$prob_east + $macro_width + $group_gap}]
set window_east [expr {$window_west + $macro_width + $channel}]
set south [expr {$core_y0 + $band}]
set north [expr {$south + $macro_height + $stack_gap}]

# PLACEMENT
# The probability banks form a 2 x 2 block at the west and the window banks the same at the
# east. A fakeram has all its pins on its west edge, so the west column stands MY and the
# east column R0, and every bank faces its group's channel. Bank order: 0 south-west,
# 1 south-east, 2 north-west, 3 north-east.
foreach group [list $prob_banks $window_banks] west [list $prob_west $window_west] east [list $prob_east $window_east] {
  foreach name $group x [list $west $east $west $east] y [list $south $south $north $north] orient {MY R0 MY R0} {
    place_macro -macro_name $name -location [list [snap $x 0.432] [snap $y 0.048]] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# WHITESPACE
# Soft blockages keep room for about 150 cells of a later change. The placer draws both the
# copier and the sequencer into the window channel, the copier in its south half and the
# sequencer in its north half, so the two reservations sit there. Global placement leaves
# them empty, while an ECO's legalization may still use them.
set keep 7.0
set channel_x [expr {$window_west + $macro_width + $channel / 2.0}]
foreach fraction {0.45 0.70} {
  set y [expr {$core_y0 + $fraction * ($core_y1 - $core_y0)}]
  create_blockage -soft -region [list [expr {$channel_x - $keep / 2}] [expr {$y - $keep / 2}] \
    [expr {$channel_x + $keep / 2}] [expr {$y + $keep / 2}]]
}
