set block [ord::get_db_block]

# INITIAL PLACEMENT
# With every pin fixed the flow skips its first placement, so the flops have no location yet.
# Flops fixed at the floorplan (the root gates' enable registers at the top) do not count.
set placed 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced] && ![$inst isFixed]} {
    incr placed
  }
}
if {$placed == 0} {
  global_placement -density [place_density_with_lb_addon]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a flop's clock pin, through clock gates, buffers and inverters.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return unknown
}

proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# ORDER
# Flops are ordered along a Hilbert curve over the die, so that neighbours in a chain are
# neighbours on the die.
set die [$block getDieArea]
set size 256
set scale [expr {double($size) / max([$die dx], [$die dy])}]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set index [hilbert_index $size \
    [expr {min($size - 1, int(($x - [$die xMin]) * $scale))}] \
    [expr {min($size - 1, int(($y - [$die yMin]) * $scale))}]]
  dict lappend domains $domain [list $index [$inst getName]]
}
if {[dict size $domains] == 0} {
  error "scan_stitch: no scan flops"
}

# CHAINS PER DOMAIN
# Each clock domain gets chains of its own, so no shift path crosses domains. The smaller
# domains get one chain each and the largest takes the rest, cut into equal lengths.
# LZD_SCAN_PORTS names the scan_in and scan_out bits that this level owns.
set ports $::env(LZD_SCAN_PORTS)
set by_size [lsort -decreasing -integer -index 1 [lmap {domain flops} $domains {list $domain [llength $flops]}]]
if {[llength $by_size] > [llength $ports]} {
  error "scan_stitch: [llength $by_size] clock domains for [llength $ports] chains"
}
set chains {}
set free $ports
foreach entry [lreverse [lrange $by_size 1 end]] {
  dict set chains [lindex $entry 0] [list [lindex $free end]]
  set free [lrange $free 0 end-1]
}
dict set chains [lindex $by_size 0 0] $free

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {domain flops} $domains {
  set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  set count [llength [dict get $chains $domain]]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  foreach port [dict get $chains $domain] {
    set chain [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]

    # A chain never ends on a synchronizer's first stage, whose output would then be
    # observed at a port.
    if {[string match *stage1* [lindex $chain end]]} {
      set last -1
      for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        if {![string match *stage1* [lindex $chain $k]]} {
          set last $k
          break
        }
      }
      if {$last < 0} {
        error "scan chain $port holds only synchronizer first stages"
      }
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }

    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach name $chain {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The scan output leaves its tie cell for the last flop's output.
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
    puts $report "chain $port domain $domain length [llength $chain] first [lindex $chain 0] last [lindex $chain end]"
  }
}
close $report
puts "scan_stitch: [join [split [string trim [exec cat $::env(REPORTS_DIR)/scan_chains.txt]] \n] {; }]"
