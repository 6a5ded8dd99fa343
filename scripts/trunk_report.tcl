# ----------------------------------------------------------------------
# trunk_report.tcl
# Layers and widths of the routed clock trunk nets
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/clock_nets.tcl

proc fail {message} {
  puts "trunk_report: FAIL $message"
  exit 1
}

set stage [setting_from_env TRUNK_STAGE route]
if {![file exists $flow_out/$stage.odb]} {
  fail "no database $flow_out/$stage.odb"
}
if {![file exists $trunk_rule_file]} {
  fail "no trunk rule $trunk_rule_file"
}
source $trunk_rule_file

read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set trunk_widths {}
foreach {layer width} $trunk_rule_width {
  dict set trunk_widths $layer [expr {round($width * $dbu)}]
}

# ----------------------------------------------------------------------
# Shape classes
# ----------------------------------------------------------------------

# Shapes of a trunk net fall into four classes:
#   via stack   every via, with the landing patches, the metal that lies
#               within a via's footprint on its layer, a narrow landing
#               of at most landing_limit on a trunk layer at a via, and
#               the jogs below the trunk layers within stack_margin of a
#               pin of the net, or inside the outline of the standard
#               cell that owns the pin, where a stack steps aside or
#               enters a macro pin on its own layer
#   pin access  narrow wire on Metal4 or Metal5, at most pin_stub_limit
#               long, from a via stack at a cell pin, or from a clock
#               port, to the first wire at trunk width, or lying within
#               stack_margin of a pin
#   trunk       wire on Metal4 or Metal5 at trunk width or wider
#   miss        every other wire, including a run on any other layer
set pin_stub_limit [expr {round(5.0 * $dbu)}]
set stack_margin   [expr {round(2.0 * $dbu)}]
set landing_limit  [expr {round(0.5 * $dbu)}]

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc port_boxes {net} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc pin_boxes {net {margin 0}} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# A jog between the pin's stack and the trunk's first via can run across
# the buffer's own outline, clear of the trunk layers.
proc cell_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend boxes [box_of [$inst getBBox]]
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------

set trunks [trunk_nets]
if {[llength $trunks] == 0} {
  fail "no trunk nets found"
}

set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
set missed_nets 0
set total_runs  0.0
set total_stubs 0.0
set total_offsets 0
set total_landings 0
array set layer_total {}

puts [format "%-40s %-12s %5s %5s  %s" net rule vias loads "wire runs (layer um width)"]
foreach net $trunks {
  set name  [$net getName]
  set rule  [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  set loads [llength [$net getITerms]]
  set misses {}
  if {$rule eq "NULL"} {
    lappend misses "no routing rule"
  }

  set wire [$net getWire]
  array unset length
  array unset widths
  set vias 0
  set patches 0
  set stubs 0
  set stub_length 0.0
  set offsets 0
  set landings 0
  if {$wire eq "NULL"} {
    lappend misses "not routed"
  } else {
    set ports [port_boxes $net]
    set stack_regions [concat [pin_boxes $net $stack_margin] [cell_boxes $net]]

    # Via footprints by layer, and those of the stacks on cell pins
    array unset footprints
    set access_boxes $ports
    set wires {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        incr vias
        set box [box_of $shape]
        foreach layer [via_layers $shape] {
          lappend footprints($layer) $box
        }
        foreach region $stack_regions {
          if {[overlaps $box $region]} {
            lappend access_boxes $box
            break
          }
        }
      } elseif {[$iterator isPatch]} {
        incr patches
      } else {
        lappend wires [list [[$shape getTechLayer] getName] [box_of $shape] \
          [expr {min([$shape getDX], [$shape getDY])}] [expr {max([$shape getDX], [$shape getDY])}]]
      }
    }

    foreach entry $wires {
      lassign $entry layer box width run
      set in_stack 0
      if {[info exists footprints($layer)]} {
        foreach footprint $footprints($layer) {
          if {[inside $box $footprint]} {
            set in_stack 1
            break
          }
        }
      }
      if {!$in_stack && ![dict exists $trunk_widths $layer]} {
        foreach region $stack_regions {
          if {[inside $box $region]} {
            set in_stack 1
            incr offsets
            break
          }
        }
      }
      if {$in_stack} {
        continue
      }
      set microns [expr {double($run) / $dbu}]
      if {![dict exists $trunk_widths $layer]} {
        lappend misses [format "%s run of %.2f um" $layer $microns]
      } elseif {$width < [dict get $trunk_widths $layer]} {
        set at_pin 0
        foreach access $access_boxes {
          if {[overlaps $box $access]} {
            set at_pin 1
            break
          }
        }
        foreach region $stack_regions {
          if {[inside $box $region]} {
            set at_pin 1
            break
          }
        }
        if {$at_pin && $run <= $pin_stub_limit} {
          set stub_length [expr {$stub_length + $microns}]
          incr stubs
          continue
        }
        set at_via 0
        if {![info exists footprints($layer)]} {
          set footprints($layer) {}
        }
        foreach footprint $footprints($layer) {
          if {[overlaps $box $footprint]} {
            set at_via 1
            break
          }
        }
        if {$at_via && $run <= $landing_limit} {
          incr landings
          continue
        }
        lappend misses [format "%s run of %.2f um at width %.2f" $layer $microns \
          [expr {double($width) / $dbu}]]
      }
      if {![info exists length($layer)]} {
        set length($layer) 0
      }
      set length($layer) [expr {$length($layer) + $run}]
      dict set widths($layer) $width 1
    }
  }

  set runs {}
  foreach layer [lsort [array names length]] {
    set microns [expr {double($length($layer)) / $dbu}]
    set seen [lmap width [lsort -integer [dict keys $widths($layer)]] \
      {format %.2f [expr {double($width) / $dbu}]}]
    lappend runs [format "%s %.1f w%s" $layer $microns [join $seen /]]
    set total_runs [expr {$total_runs + $microns}]
    if {![info exists layer_total($layer)]} {
      set layer_total($layer) 0.0
    }
    set layer_total($layer) [expr {$layer_total($layer) + $microns}]
  }
  if {$stubs} {
    lappend runs [format "pin access %d x %.1f" $stubs $stub_length]
  }
  if {$offsets} {
    lappend runs "stack offsets $offsets"
  }
  if {$landings} {
    lappend runs "narrow landings $landings"
  }
  incr total_offsets $offsets
  incr total_landings $landings
  set total_stubs [expr {$total_stubs + $stub_length}]
  puts [format "%-40s %-12s %5d %5d  %s" $name $rule_name $vias $loads [join $runs ", "]]
  if {[llength $misses]} {
    incr missed_nets
    foreach miss $misses {
      puts "    MISS $miss"
    }
  }
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

puts ""
puts [format "trunk nets      %6d" [llength $trunks]]
foreach layer [lsort [array names layer_total]] {
  puts [format "%-15s %10.1f um" $layer $layer_total($layer)]
}
puts [format "%-15s %10.1f um" "pin access" $total_stubs]
puts [format "%-15s %6d" "stack offsets" $total_offsets]
puts [format "%-15s %6d" "narrow landings" $total_landings]
puts [format "nets with a miss %5d" $missed_nets]
if {$missed_nets > 0} {
  puts "trunk_report: FAIL"
  exit 1
}
puts "trunk_report: PASS"
