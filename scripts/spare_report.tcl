# ----------------------------------------------------------------------
# spare_report.tcl
# Spare cell islands, coverage and connections
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/clock_nets.tcl

proc fail {message} {
  puts "spare_report: FAIL $message"
  exit 1
}

# Each miss is printed where it is found and counted under its check.
set miss_counts [dict create]

proc miss {check message} {
  puts "    MISS $message"
  dict incr ::miss_counts $check
}

set stage [setting_from_env SPARE_STAGE eco]
if {![file exists $flow_out/$stage.odb]} {
  fail "no database $flow_out/$stage.odb"
}

if {[catch {

read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# ----------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------

set unit_names {}
foreach {unit clock patterns} $spare_units {
  lappend unit_names $unit
  set unit_clock($unit) $clock
}
set gate_kinds [dict keys $spare_gates]
# Repair may size a spare flip-flop, which is not dont_touch.
set role_masters [dict create flop [regsub {_\d+$} $spare_flop {_*}] diode $spare_diode tielow sg13g2_tielo tiehigh sg13g2_tiehi]
foreach {kind master} $spare_gates {
  dict set role_masters $kind $master
}
set cell_pattern "^spare_(g\\d{3}|[join $unit_names |])_([join [dict keys $role_masters] |])_(\\d+)\$"

puts "1. Spare cells by master"
puts ""

# A name that starts as a spare but does not parse is a miss.
array set island_cells {}
set islands {}
set placed 0
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    incr excluded
  } elseif {[$inst isPlaced]} {
    incr placed
  }
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp $cell_pattern $name -> island role index]} {
    miss naming "spare cell $name ($master) does not parse"
    continue
  }
  set expected [dict get $role_masters $role]
  if {![info exists island_cells($island)]} {
    lappend islands $island
    set island_cells($island) {}
  }
  lappend island_cells($island) [list $inst $role $index]
  if {![string match $expected $master]} {
    miss naming "$name is $master, expected $expected"
  }
}
if {[llength $islands] == 0} {
  fail "no spare cells in $flow_out/$stage.odb"
}
set islands [lsort $islands]

proc island_kind {island} {
  return [expr {$island in $::unit_names ? "named" : "grid"}]
}

proc island_of {inst} {
  if {[regexp $::cell_pattern [$inst getName] -> island role index]} {
    return [list $island $role $index]
  }
  return ""
}

# ----------------------------------------------------------------------
# 1. Cell count
# ----------------------------------------------------------------------

array set count {}
foreach island $islands {
  set kind [island_kind $island]
  foreach cell $island_cells($island) {
    lassign $cell inst role
    set master [[$inst getMaster] getName]
    set class [expr {$role in {tielow tiehigh} ? "tie" : "spare"}]
    foreach key [list $class,$master,$kind $class,$master,all $class,$kind $class,all total,$kind total,all] {
      incr count($key)
    }
  }
}

set flop_masters [lsort -unique [lmap key [array names count *,*,all] {
  expr {[string match [dict get $role_masters flop] [lindex [split $key ,] 1]] ? [lindex [split $key ,] 1] : [continue]}
}]]
set master_order [lsort -unique [concat $spare_flop $flop_masters]]
lappend master_order {*}[dict values $spare_gates] $spare_diode sg13g2_tielo sg13g2_tiehi
proc count_of {key} {
  return [expr {[info exists ::count($key)] ? $::count($key) : 0}]
}

puts [format "%-28s %8s %8s %8s" master grid named total]
foreach class {spare tie} {
  foreach master $master_order {
    if {[count_of $class,$master,all] == 0} {
      continue
    }
    puts [format "%-28s %8d %8d %8d" "$master" [count_of $class,$master,grid] \
      [count_of $class,$master,named] [count_of $class,$master,all]]
  }
  set label [dict get {spare "spare cells" tie "tie cells"} $class]
  puts [format "%-28s %8d %8d %8d" $label [count_of $class,grid] [count_of $class,named] [count_of $class,all]]
  puts ""
}
puts [format "%-28s %8d %8d %8d" total [count_of total,grid] [count_of total,named] [count_of total,all]]
if {$placed == 0} {
  fail "no placed instances"
}
puts [format "%-28s %7.2f%% %7.2f%% %7.2f%%" "share of placed instances" \
  [expr {100.0 * [count_of total,grid] / $placed}] [expr {100.0 * [count_of total,named] / $placed}] \
  [expr {100.0 * [count_of total,all] / $placed}]]
puts ""
puts "Placed instances: $placed, macros included, with $excluded fill (sg13g2_fill_*)"
puts "and decap (sg13g2_decap_*) cells excluded."

# ----------------------------------------------------------------------
# 2. Coverage
# ----------------------------------------------------------------------

set coverage_limit 150.0
set raster_step    2.5

# Island centres, the mean of the cell centres
set centers {}
foreach island $islands {
  set xs 0.0
  set ys 0.0
  foreach cell $island_cells($island) {
    lassign [center [lindex $cell 0]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set cells [llength $island_cells($island)]
  set island_center($island) [list [expr {$xs / $cells}] [expr {$ys / $cells}]]
  lappend centers [list $island {*}$island_center($island)]
}

# Standard-cell area: row pieces less the placement blockages
set row_pieces {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {max($row_height, [$box yMax] - [$box yMin])}]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {[$cut yMax] <= [$box yMin] || [$cut yMin] >= [$box yMax]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {[$cut xMax] <= $x0 || [$cut xMin] >= $x1} {
        lappend kept $piece
        continue
      }
      if {[$cut xMin] > $x0} {
        lappend kept [list $x0 [$cut xMin]]
      }
      if {[$cut xMax] < $x1} {
        lappend kept [list [$cut xMax] $x1]
      }
    }
    set pieces $kept
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach piece $pieces {
    lappend row_pieces [list $y {*}$piece]
  }
}
if {[llength $row_pieces] == 0} {
  fail "no placement rows"
}

# Islands binned by the grid pitch. A nearest island found within one
# pitch among the nine bins round a point is the nearest of all.
set bin [expr {$spare_pitch * $dbu}]
array set bins {}
foreach entry $centers {
  lassign $entry island x y
  lappend bins([expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]) $entry
}

proc nearest_island {x y} {
  set column [expr {int(floor($x / $::bin))}]
  set row    [expr {int(floor($y / $::bin))}]
  set best inf
  set best_island ""
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![info exists ::bins($key)]} {
        continue
      }
      foreach entry $::bins($key) {
        set distance [expr {hypot($x - [lindex $entry 1], $y - [lindex $entry 2])}]
        if {$distance < $best} {
          set best $distance
          set best_island [lindex $entry 0]
        }
      }
    }
  }
  if {$best > $::bin} {
    foreach entry $::centers {
      set distance [expr {hypot($x - [lindex $entry 1], $y - [lindex $entry 2])}]
      if {$distance < $best} {
        set best $distance
        set best_island [lindex $entry 0]
      }
    }
  }
  return [list $best $best_island]
}

# Samples run along the centre line of every row piece, at the raster
# step and at both ends. Every point of the area then lies within half a
# step along the row and half a row across it of a sample, and that
# margin is added to the figure before it meets the limit.
set step    [expr {$raster_step * $dbu}]
set samples 0
set worst   -1.0
foreach piece $row_pieces {
  lassign $piece y x0 x1
  set points [expr {int(ceil(($x1 - $x0) / $step))}]
  for {set index 0} {$index <= $points} {incr index} {
    set x [expr {min($x0 + $index * $step, double($x1))}]
    lassign [nearest_island $x $y] distance island
    incr samples
    if {$distance > $worst} {
      set worst $distance
      set worst_point [list $x $y]
      set worst_island $island
    }
  }
}
set margin [expr {hypot($step / 2.0, $row_height / 2.0)}]
set bound  [expr {$worst + $margin}]

puts ""
puts "2. Coverage"
puts ""
puts "The standard-cell area is every placement row less the placement blockages."
puts "Each island centre is the mean of its cell centres."
puts ""
set grid_count [llength [lsearch -all -regexp $islands {^g\d{3}$}]]
puts [format "%-24s %d (%d grid, %d named)" islands [llength $islands] $grid_count \
  [expr {[llength $islands] - $grid_count}]]
puts [format "%-24s %d, %.1f um along rows, %.2f um across" samples $samples $raster_step [um $row_height]]
puts [format "%-24s %.2f %.2f um" "farthest sample" [um [lindex $worst_point 0]] [um [lindex $worst_point 1]]]
puts [format "%-24s %s at %.2f %.2f um" "nearest island" $worst_island \
  [um [lindex $island_center($worst_island) 0]] [um [lindex $island_center($worst_island) 1]]]
puts [format "%-24s %8.2f um" distance [um $worst]]
puts [format "%-24s %8.2f um" "sampling margin" [um $margin]]
puts [format "%-24s %8.2f um  limit %.1f um" "bound" [um $bound] $coverage_limit]
if {[um $bound] > $coverage_limit} {
  miss coverage [format "a point near %.1f %.1f um may lie %.1f um from the nearest island" \
    [um [lindex $worst_point 0]] [um [lindex $worst_point 1]] [um $bound]]
}

# ----------------------------------------------------------------------
# 3. Named units
# ----------------------------------------------------------------------

set unit_reach [expr {100.0 * $dbu}]
set unit_flops 4
set unit_gates 26

puts ""
puts "3. Spares beside the named units"
puts ""
puts "A spare counts for a unit when its centre lies within 100 um of the centre"
puts "of any register of the unit. Spares of every island count."
puts ""
puts [format "%-8s %9s  %-20s %-8s %9s %6s %6s" unit registers "centroid (um)" island "to island" flops gates]
foreach {unit clock patterns} $spare_units {
  array unset register_bins
  set registers 0
  set xs 0.0
  set ys 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [center $inst] x y
        lappend register_bins([expr {int(floor($x / $unit_reach))}],[expr {int(floor($y / $unit_reach))}]) [list $x $y]
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr registers
        break
      }
    }
  }
  if {$registers == 0} {
    miss unit "no register of unit $unit matches $patterns"
    continue
  }
  set centroid [list [expr {$xs / $registers}] [expr {$ys / $registers}]]

  set near [dict create flop 0 gate 0]
  foreach island $islands {
    foreach cell $island_cells($island) {
      lassign $cell inst role
      if {$role eq "flop"} {
        set class flop
      } elseif {$role in $gate_kinds} {
        set class gate
      } else {
        continue
      }
      lassign [center $inst] x y
      set column [expr {int(floor($x / $unit_reach))}]
      set row    [expr {int(floor($y / $unit_reach))}]
      set found 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$column + $dx}],[expr {$row + $dy}]
          if {$found || ![info exists register_bins($key)]} {
            continue
          }
          foreach point $register_bins($key) {
            if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $unit_reach} {
              set found 1
              break
            }
          }
        }
      }
      if {$found} {
        dict incr near $class
      }
    }
  }

  set own "-"
  set own_distance "-"
  if {[info exists island_center($unit)]} {
    set own $unit
    set own_distance [format %.1f [um [expr {hypot([lindex $island_center($unit) 0] - [lindex $centroid 0], \
      [lindex $island_center($unit) 1] - [lindex $centroid 1])}]]]
  }
  puts [format "%-8s %9d  %-20s %-8s %9s %6d %6d" $unit $registers \
    [format "%.1f %.1f" [um [lindex $centroid 0]] [um [lindex $centroid 1]]] \
    $own $own_distance [dict get $near flop] [dict get $near gate]]
  if {[dict get $near flop] < $unit_flops || [dict get $near gate] < $unit_gates} {
    miss unit "unit $unit has [dict get $near flop] spare flip-flops and [dict get $near gate] spare gates within 100 um, needs $unit_flops and $unit_gates"
  }
}
puts [format "%-8s %9s  %-20s %-8s %9s %6d %6d" limit "" "" "" "" $unit_flops $unit_gates]

# ----------------------------------------------------------------------
# 4. Spare flip-flops
# ----------------------------------------------------------------------

# Scan links may pass through hold buffers, delay cells and inverter
# pairs that repair added.
proc is_link_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# SCD pins and ports reached from a net, each with its inversions
proc scan_loads {net {inversions 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName] $inversions]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_link_cell $inst]} {
      set odd [string match sg13g2_inv* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + $odd}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list pin $iterm $inversions]
    }
  }
  return $loads
}

# Chains from their scan_in ports
array set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss chain "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set position 0
  set closed 0
  while {$net ne "NULL"} {
    set next {}
    foreach load [scan_loads $net] {
      lassign $load type item inversions
      if {$type eq "port" && $item eq "scan_out\[$chain\]"} {
        set closed [expr {$inversions % 2 == 0}]
      } elseif {$type eq "pin"} {
        lappend next $item $inversions
      }
    }
    if {$closed || [llength $next] != 2 || [lindex $next 1] % 2} {
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[info exists chain_of($inst)]} {
      break
    }
    incr position
    set chain_of($inst) [list $chain $position]
    set net [[$inst findITerm Q] getNet]
  }
  set chain_length($chain) $position
  if {!$closed} {
    miss chain "scan chain $chain does not reach scan_out\[$chain\] after $position registers"
  }
}

# The port behind a clock pin, through the tree and clock gates
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "-"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input ""
  if {[is_tree_cell $master]} {
    set input A
  } elseif {[is_clock_gate $master]} {
    set input CLK
  }
  if {$input eq "" || [$inst findITerm $input] eq "NULL" || [[$inst findITerm $input] getNet] eq "NULL"} {
    return "-"
  }
  return [clock_root [[$inst findITerm $input] getNet]]
}

# The port behind a net through buffers and inverter pairs, or "-"
proc buffered_port {net {inversions 0}} {
  foreach bterm [$net getBTerms] {
    return [expr {$inversions % 2 ? "-" : [$bterm getName]}]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_link_cell [$driver getInst]]} {
    return "-"
  }
  set inst  [$driver getInst]
  set odd   [string match sg13g2_inv* [[$inst getMaster] getName]]
  set input [[$inst findITerm A] getNet]
  return [expr {$input eq "NULL" ? "-" : [buffered_port $input [expr {$inversions + $odd}]]}]
}

# The tie of the island that drives a pin, or ""
proc island_tie {iterm island role} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set parsed [island_of [$driver getInst]]
  if {[lrange $parsed 0 1] ne [list $island $role]} {
    return ""
  }
  return [$driver getInst]
}

puts ""
puts "4. Spare flip-flops"
puts ""
puts [format "%-22s %-20s %-20s %-8s %-5s %5s %11s" flop D RESET_B root tree chain position]
set flop_count 0
foreach island $islands {
  set expected_clock [expr {[island_kind $island] eq "named" ? $unit_clock($island) : "clk"}]
  foreach cell $island_cells($island) {
    lassign $cell inst role
    if {$role ne "flop"} {
      continue
    }
    incr flop_count
    set name [$inst getName]
    set pins [dict create]
    foreach pin {D RESET_B CLK SCE SCD Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        miss flop "$name has no pin $pin"
        continue
      }
      dict set pins $pin $iterm
    }
    if {[dict size $pins] != 6} {
      continue
    }
    set d_net     [[dict get $pins D] getNet]
    set reset_net [[dict get $pins RESET_B] getNet]
    set clock_net [[dict get $pins CLK] getNet]
    set root "-"
    set tree no
    if {$clock_net ne "NULL"} {
      set root [clock_root $clock_net]
      set driver [$clock_net getFirstOutput]
      if {[llength [$clock_net getBTerms]] == 0 && $driver ne "NULL" && [is_tree_cell [[$driver getInst] getMaster]]} {
        set tree yes
      }
    }
    set chain "-"
    set position "-"
    if {[info exists chain_of($inst)]} {
      lassign $chain_of($inst) chain index
      set position "$index/$chain_length($chain)"
    }
    puts [format "%-22s %-20s %-20s %-8s %-5s %5s %11s" $name [net_name $d_net] [net_name $reset_net] \
      $root $tree $chain $position]

    if {[island_tie [dict get $pins D] $island tielow] eq ""} {
      miss flop "$name D is on [net_name $d_net], not a tie-low of island $island"
    }
    if {[island_tie [dict get $pins RESET_B] $island tiehigh] eq ""} {
      miss flop "$name RESET_B is on [net_name $reset_net], not a tie-high of island $island"
    }
    if {$root ne $expected_clock} {
      miss flop "$name is clocked from '$root', expected $expected_clock"
    }
    if {$tree ne "yes"} {
      miss flop "$name CLK net [net_name $clock_net] is not driven by a clock tree buffer"
    }
    set sce_net [[dict get $pins SCE] getNet]
    if {$sce_net eq "NULL" || [buffered_port $sce_net] ne "scan_en"} {
      miss flop "$name SCE is on [net_name $sce_net], not the scan_en network"
    }
    if {$chain eq "-"} {
      miss flop "$name is on no scan chain"
    } elseif {($expected_clock eq "reg_clk") != ($chain == $reg_chain)} {
      miss flop "$name of clock $expected_clock is on scan chain $chain"
    }
  }
}
if {$flop_count == 0} {
  miss flop "no spare flip-flops"
}

# ----------------------------------------------------------------------
# 5. Connections and mix
# ----------------------------------------------------------------------

proc supply_ok {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
      return 0
    }
  }
  return 1
}

puts ""
puts "5. Connections and mix by island"
puts ""
puts "Every spare gate input must be on a tie net of its own island and every"
puts "output unconnected. Gates, tie cells and tie nets are dont_touch, and no tie"
puts "net has more than $tie_group_size loads. A grid island holds $spare_grid_flops flip-flops and one copy"
puts "of the gate mix, a named island $spare_unit_flops flip-flops and $spare_unit_copies copies, and each copy"
puts "comes with $spare_diodes antenna diode."
puts ""
puts [format "%-8s %-5s %5s %5s %6s %4s %9s %6s" island kind flops gates diodes ties "max loads" misses]

proc sequence {count} {
  set values {}
  for {set index 0} {$index < $count} {incr index} {
    lappend values $index
  }
  return $values
}

# Grid islands are numbered from g000 without a gap.
set grid_islands [lsearch -all -inline -regexp $islands {^g\d{3}$}]
for {set index 0} {$index < [llength $grid_islands]} {incr index} {
  set expected [format g%03d $index]
  if {$expected ni $grid_islands} {
    miss mix "grid island $expected is missing"
  }
}
foreach unit $unit_names {
  if {$unit ni $islands} {
    miss mix "named island $unit is missing"
  }
}

foreach island $islands {
  set before [tcl::mathop::+ 0 {*}[dict values $miss_counts]]
  set kind [island_kind $island]
  set flops  {}
  set diodes {}
  set ties   {}
  array unset copies
  foreach cell $island_cells($island) {
    lassign $cell inst role index
    set name [$inst getName]
    if {![supply_ok $inst]} {
      miss supply "$name has a supply pin off VDD or VSS"
    }
    switch -- $role {
      flop {
        lappend flops $index
      }
      diode {
        lappend diodes $index
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            miss gate "$name pin [[$iterm getMTerm] getName] is on [net_name [$iterm getNet]]"
          }
        }
      }
      tielow -
      tiehigh {
        lappend ties $inst
        set side [dict get {tielow low tiehigh high} $role]
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        set net [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
        if {$net eq "NULL" || [$net getName] ne "spare_${island}_$side$index"} {
          miss tie "$name drives [net_name $net], expected spare_${island}_$side$index"
        }
        if {![$inst isDoNotTouch]} {
          miss tie "$name is not dont_touch"
        }
        if {$net ne "NULL"} {
          if {![$net isDoNotTouch]} {
            miss tie "tie net [$net getName] is not dont_touch"
          }
          set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
          set tie_loads([$net getName]) $loads
          if {$loads > $tie_group_size || [llength [$net getBTerms]] > 0} {
            miss tie "tie net [$net getName] has $loads loads and [llength [$net getBTerms]] ports"
          }
        }
      }
      default {
        lappend copies($role) $index
        if {![$inst isDoNotTouch]} {
          miss gate "$name is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ne "SIGNAL"} {
            continue
          }
          if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
              miss gate "$name output [$mterm getName] is on [[$iterm getNet] getName]"
            }
            continue
          }
          set low  [island_tie $iterm $island tielow]
          set high [island_tie $iterm $island tiehigh]
          if {$low eq "" && $high eq ""} {
            miss gate "$name input [$mterm getName] is on [net_name [$iterm getNet]], not a tie of island $island"
          }
        }
      }
    }
  }

  # The full mix, with indices from 0
  set flop_target  [expr {$kind eq "named" ? $spare_unit_flops : $spare_grid_flops}]
  set copy_target  [expr {$kind eq "named" ? $spare_unit_copies : 1}]
  set diode_target [expr {$copy_target * $spare_diodes}]
  if {[lsort -integer $flops] ne [sequence $flop_target]} {
    miss mix "island $island has flip-flops [lsort -integer $flops], expected $flop_target"
  }
  if {[lsort -integer $diodes] ne [sequence $diode_target]} {
    miss mix "island $island has diodes [lsort -integer $diodes], expected $diode_target"
  }
  set gates 0
  foreach gate $gate_kinds {
    set found [expr {[info exists copies($gate)] ? [lsort -integer $copies($gate)] : {}}]
    incr gates [llength $found]
    if {$found ne [sequence $copy_target]} {
      miss mix "island $island has copies {$found} of $gate, expected $copy_target"
    }
  }
  set most 0
  foreach tie $ties {
    set net_name [net_name [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]]
    if {[info exists tie_loads($net_name)]} {
      set most [expr {max($most, $tie_loads($net_name))}]
    }
  }
  set after [tcl::mathop::+ 0 {*}[dict values $miss_counts]]
  puts [format "%-8s %-5s %5d %5d %6d %4d %9d %6d" $island $kind [llength $flops] $gates \
    [llength $diodes] [llength $ties] $most [expr {$after - $before}]]
}

# ----------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------

# The ID register carries the revision from read data bit 8 up, so bit N
# of the field must reach read data register bit N + 8 alone.
set read_register {^u_reg_bridge\.rdata_hold\\?\[(\d+)\\?\]}
set revision_lsb  8
set pair_reach    [expr {10.0 * $dbu}]

# Registers and ports that a net reaches through logic
proc cone_ends {net {depth 0}} {
  global cone_seen
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists cone_seen($inst)]} {
      continue
    }
    set cone_seen($inst) 1
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend ends [$inst getName]
      continue
    }
    if {$depth > 20} {
      lappend ends "(deeper than 20 cells)"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ends {*}[cone_ends [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $ends
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

array set revision {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cfg\.g_revision\\?\[(\d+)\\?\]\.u_bit\.([^.]+)$} [$inst getName] -> bit cell]} {
    lappend revision($bit) [list $cell $inst]
  }
}

puts ""
puts "Revision ties. Each bit is driven by one tie cell of its pair, the synthesized"
puts "one until a metal fix moves the net. The other cell is unconnected and lies"
puts "within 10 um. Both cells and the driven net are dont_touch."
puts ""
puts [format "%-4s %-13s %-13s %-11s %-12s %5s %-40s %9s" bit driver opposite net load value "read register" "distance"]
for {set bit 0} {$bit < 8} {incr bit} {
  if {![info exists revision($bit)] || [llength $revision($bit)] != 2} {
    miss revision "revision bit $bit has [expr {[info exists revision($bit)] ? [llength $revision($bit)] : 0}] tie cells, expected 2"
    continue
  }
  set pair [dict create {*}[join $revision($bit)]]
  if {![dict exists $pair opposite] || [dict size $pair] != 2} {
    miss revision "revision bit $bit cells are [dict keys $pair], expected a synthesized tie and its opposite"
    continue
  }
  set opposite [dict get $pair opposite]
  set synthesized [dict get [dict remove $pair opposite] [lindex [dict keys [dict remove $pair opposite]] 0]]
  set masters [lsort [list [[$synthesized getMaster] getName] [[$opposite getMaster] getName]]]
  if {$masters ne {sg13g2_tiehi sg13g2_tielo}} {
    miss revision "revision bit $bit cells are $masters, expected one tie-low and one tie-high"
    continue
  }

  # Exactly one of the pair drives, the synthesized cell until a metal fix
  set driving {}
  foreach inst [list $synthesized $opposite] {
    set output [tie_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend driving $inst
    }
  }
  if {[llength $driving] != 1} {
    miss revision "revision bit $bit has [llength $driving] driving tie cells, expected 1"
    continue
  }
  set driver [lindex $driving 0]
  set idle [expr {$driver eq $synthesized ? $opposite : $synthesized}]
  set value [expr {[[$driver getMaster] getName] eq "sg13g2_tiehi"}]
  set net [[tie_output $driver] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set load_name "-"
  set ends {}
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    miss revision "revision bit $bit net [$net getName] has [llength $loads] loads and [llength [$net getBTerms]] ports, expected one load"
  } else {
    set load [[lindex $loads 0] getInst]
    set load_name [$load getName]
    array unset cone_seen
    set ends [lsort -unique [cone_ends $net]]
    set expected_bit [expr {$bit + $revision_lsb}]
    if {[llength $ends] != 1 || ![regexp $read_register [lindex $ends 0] -> reached]
        || $reached != $expected_bit} {
      miss revision "revision bit $bit reaches {$ends}, expected read data register bit $expected_bit alone"
    }
  }
  lassign [center $driver] x0 y0
  lassign [center $idle] x1 y1
  set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
  puts [format "%-4d %-13s %-13s %-11s %-12s %5d %-40s %6.2f um" $bit [[$driver getMaster] getName] \
    [[$idle getMaster] getName] [$net getName] $load_name $value [join $ends ,] [um $distance]]
  if {$distance > $pair_reach} {
    miss revision [format "revision bit %d ties are %.2f um apart" $bit [um $distance]]
  }
  foreach iterm [$idle getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      miss revision "revision bit $bit opposite [$idle getName] drives [[$iterm getNet] getName]"
    }
  }
  foreach inst [list $synthesized $opposite] {
    if {![$inst isDoNotTouch]} {
      miss revision "[$inst getName] is not dont_touch"
    }
    if {![supply_ok $inst]} {
      miss supply "[$inst getName] has a supply pin off VDD or VSS"
    }
  }
  if {![$net isDoNotTouch]} {
    miss revision "revision bit $bit net [$net getName] is not dont_touch"
  }
}

} message]} {
  fail "error: $message"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts ""
puts "database: $flow_out/$stage.odb"
if {[dict size $miss_counts] > 0} {
  set reasons [lmap {check total} $miss_counts {format "%s (%d)" $check $total}]
  puts "spare_report: FAIL [join $reasons {, }]"
  exit 1
}
puts "spare_report: PASS"
