# ----------------------------------------------------------------------
# clock_nets.tcl
# Clock network queries shared by stages and reports
# ----------------------------------------------------------------------

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_clock_gate {master} {
  return [matches_any [$master getName] $::clock_gate_masters]
}

proc is_tree_cell {master} {
  return [matches_any [$master getName] $::clock_tree_masters]
}

proc center_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Flip-flops whose D input is a B_DOUT net of the macro
proc capture_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Point beside the middle of the macro's clock pins, outside its halo
proc pin_edge_center {macro} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set box  [$macro getBBox]
  set xs 0.0
  set ys 0.0
  foreach name {A_CLK B_CLK} {
    set pin_box [[$macro findITerm $name] getBBox]
    set xs [expr {$xs + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set ys [expr {$ys + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  }
  set x [expr {$xs / 2 / $dbu}]
  set y [expr {$ys / 2 / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top    [expr {double([$box yMax]) / $dbu}]
  set offset [expr {$::macro_halo + 2.0}]
  if {$y - $bottom < $top - $y} {
    return [list $x [expr {$bottom - $offset}]]
  }
  return [list $x [expr {$top + $offset}]]
}

# Every net of the clock networks, from the clock ports through tree
# cells and clock gates
proc clock_network_nets {{ports ""}} {
  if {$ports eq ""} {
    set ports $::clock_ports
  }
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port is missing or unconnected"
    }
    lappend pending [$bterm getNet]
  }
  set nets {}
  array set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![is_tree_cell $master] && ![is_clock_gate $master]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A trunk net drives at least one tree cell or clock gate.
proc is_trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[is_tree_cell $master] || [is_clock_gate $master]} {
      return 1
    }
  }
  return 0
}

proc trunk_nets {} {
  set trunks {}
  foreach net [clock_network_nets] {
    if {[is_trunk_net $net]} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Wires of a trunk net on a trunk layer narrower than the rule. A run of
# half a micron or less that overlaps a via of the net on its layer is a
# landing and no run, as the trunk report counts it. Any other short run
# counts, because the report takes it as a miss.
proc narrow_trunk_runs {net widths} {
  if {![info exists ::taper_iterator]} {
    set ::taper_iterator [odb::dbWireShapeItr]
    set ::taper_shape    [odb::dbShape]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }

  set footprints {}
  set wires {}
  $::taper_iterator begin $wire
  while {[$::taper_iterator next $::taper_shape]} {
    set shape $::taper_shape
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        dict lappend footprints $layer $box
      }
      continue
    }
    if {[$::taper_iterator isPatch]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $widths $layer]} {
      continue
    }
    set narrow [expr {min([$shape getDX], [$shape getDY])}]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {$narrow < [dict get $widths $layer]} {
      lappend wires [list $layer {*}$box $length]
    }
  }

  set runs {}
  foreach entry $wires {
    lassign $entry layer x0 y0 x1 y1 length
    if {$length <= $dbu / 2 && [dict exists $footprints $layer]} {
      set landing 0
      foreach footprint [dict get $footprints $layer] {
        lassign $footprint fx0 fy0 fx1 fy1
        if {$x0 <= $fx1 && $fx0 <= $x1 && $y0 <= $fy1 && $fy0 <= $y1} {
          set landing 1
          break
        }
      }
      if {$landing} {
        continue
      }
    }
    lappend runs [list $layer $x0 $y0 $x1 $y1]
  }
  return $runs
}

# Trunk nets with a narrow run away from the net's pins. The router tapers
# a rule net to the default width where the wide wire does not fit, and
# pin access aside that breaks the trunk rule.
proc tapered_trunks {trunks widths {pin_reach 5.0}} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($pin_reach * $dbu)}]
  set found {}
  foreach net $trunks {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    set pins {}
    foreach box $boxes {
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                         [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach run [narrow_trunk_runs $net $widths] {
      lassign $run layer rx0 ry0 rx1 ry1
      set near_pin 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$rx0 >= $x0 && $rx1 <= $x1 && $ry0 >= $y0 && $ry1 <= $y1} {
          set near_pin 1
          break
        }
      }
      if {!$near_pin} {
        lappend found $net
        break
      }
    }
  }
  return $found
}
