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

set stage    [setting_from_env SPARE_STAGE eco]
set database [setting_from_env SPARE_DB $flow_out/$stage.odb]
if {![file exists $database]} {
  fail "no database $database"
}

# ----------------------------------------------------------------------
# Spare use file
# ----------------------------------------------------------------------

# A metal fix lists the spares that it used, the pins that it connected
# and the revision bits that it changed. Without the file every spare must
# be unused and every revision bit that of the base.
set used_file [setting_from_env SPARE_USED ""]
set used            [dict create]
set used_pins       [dict create]
set revision_values [dict create]
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    fail "no spare use file $used_file"
  }
  set handle [open $used_file r]
  set lines [split [read $handle] \n]
  close $handle
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set number 0
  foreach line $lines {
    incr number
    if {[string match #* $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set where "$used_file line $number"
    switch -- [lindex $words 0] {
      use {
        if {[llength $words] < 4} {
          fail "$where: use needs an instance, a master and a role: $line"
        }
        lassign $words -> name master
        if {[dict exists $used $name]} {
          fail "$where: $name is used twice"
        }
        dict set used $name [list $master [join [lrange $words 3 end]]]
      }
      pin {
        if {[llength $words] != 4} {
          fail "$where: pin needs an instance, a pin and a net: $line"
        }
        lassign $words -> name pin net
        if {[dict exists $used_pins $name $pin]} {
          fail "$where: pin $name $pin is listed twice"
        }
        dict set used_pins $name $pin $net
      }
      revision {
        if {[llength $words] != 3} {
          fail "$where: revision needs a bit and a value: $line"
        }
        lassign $words -> bit value
        if {![regexp {^[0-7]$} $bit] || $value ni {0 1}} {
          fail "$where: revision bit $bit value $value, expected a bit 0 to 7 and a value 0 or 1"
        }
        if {[dict exists $revision_values $bit]} {
          fail "$where: revision bit $bit is listed twice"
        }
        dict set revision_values $bit $value
      }
      default {
        fail "$where: not a use, pin, revision or comment line: $line"
      }
    }
  }
  foreach name [dict keys $used_pins] {
    if {![dict exists $used $name]} {
      fail "$used_file: pins of $name, which no use line names"
    }
  }
  if {[dict size $used] == 0 && [dict size $revision_values] == 0} {
    fail "$used_file lists no spare and no revision bit"
  }
}

proc is_used {inst} {
  return [dict exists $::used [$inst getName]]
}

if {[catch {

read_db $database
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
  fail "no spare cells in $database"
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

# The bound must stay 5 um inside the specification's 150 um.
set coverage_limit 150.0
set coverage_hand  5.0
set raster_step    2.5

# Island centres, the mean of the unused cell centres. An island whose
# spares are all used no longer counts.
set centers {}
set covered {}
foreach island $islands {
  set xs 0.0
  set ys 0.0
  set cells 0
  set spares 0
  foreach cell $island_cells($island) {
    lassign $cell inst role
    if {[is_used $inst]} {
      continue
    }
    lassign [center $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr cells
    if {$role ni {tielow tiehigh}} {
      incr spares
    }
  }
  if {$spares == 0} {
    continue
  }
  set island_center($island) [list [expr {$xs / $cells}] [expr {$ys / $cells}]]
  lappend centers [list $island {*}$island_center($island)]
  lappend covered $island
}
if {[llength $centers] == 0} {
  fail "no island with an unused spare"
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
if {[dict size $used] > 0} {
  puts "Only unused spares count here. The cells that the metal fix used are left"
  puts "out of the centres, and an island with every spare used is left out."
}
puts ""
set grid_count [llength [lsearch -all -regexp $covered {^g\d{3}$}]]
puts [format "%-24s %d (%d grid, %d named)" islands [llength $covered] $grid_count \
  [expr {[llength $covered] - $grid_count}]]
puts [format "%-24s %d, %.1f um along rows, %.2f um across" samples $samples $raster_step [um $row_height]]
puts [format "%-24s %.2f %.2f um" "farthest sample" [um [lindex $worst_point 0]] [um [lindex $worst_point 1]]]
puts [format "%-24s %s at %.2f %.2f um" "nearest island" $worst_island \
  [um [lindex $island_center($worst_island) 0]] [um [lindex $island_center($worst_island) 1]]]
puts [format "%-24s %8.2f um" distance [um $worst]]
puts [format "%-24s %8.2f um" "sampling margin" [um $margin]]
puts [format "%-24s %8.2f um  limit %.1f um, %.1f um in hand" "bound" [um $bound] $coverage_limit $coverage_hand]
if {[um $bound] > $coverage_limit - $coverage_hand} {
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
if {[dict size $used] > 0} {
  puts "Only unused spares count, so the spares that the metal fix used are left out."
}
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
      if {[is_used $inst]} {
        continue
      }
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

# Loads of a net other than scan inputs and scan_out ports, through
# buffers and inverters. A path deeper than 20 cells counts as no load.
proc functional_loads {net {depth 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT" && ![string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  if {$depth > 20} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {SCD SCE}} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_link_cell $inst]} {
      lappend loads "[$inst getName]/$pin"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[functional_loads [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $loads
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

    # A used flip-flop keeps the clock and scan rules of every pin that
    # the fix did not list. Its D, RESET_B and Q are checked in section 6.
    set listed {}
    if {[is_used $inst]} {
      set listed [expr {[dict exists $used_pins $name] ? [dict keys [dict get $used_pins $name]] : {}}]
    } else {
      if {[island_tie [dict get $pins D] $island tielow] eq ""} {
        miss flop "$name D is on [net_name $d_net], not a tie-low of island $island"
      }
      if {[island_tie [dict get $pins RESET_B] $island tiehigh] eq ""} {
        miss flop "$name RESET_B is on [net_name $reset_net], not a tie-high of island $island"
      }
      set q_net [[dict get $pins Q] getNet]
      set loads [expr {$q_net eq "NULL" ? {} : [functional_loads $q_net]}]
      if {[llength $loads] > 0} {
        miss flop "$name Q drives functional loads ([join [lrange $loads 0 2] {, }])"
      }
    }
    if {"CLK" ni $listed} {
      if {$root ne $expected_clock} {
        miss flop "$name is clocked from '$root', expected $expected_clock"
      }
      if {$tree ne "yes"} {
        miss flop "$name CLK net [net_name $clock_net] is not driven by a clock tree buffer"
      }
    }
    set sce_net [[dict get $pins SCE] getNet]
    if {"SCE" ni $listed && ($sce_net eq "NULL" || [buffered_port $sce_net] ne "scan_en")} {
      miss flop "$name SCE is on [net_name $sce_net], not the scan_en network"
    }
    if {"SCD" ni $listed} {
      if {$chain eq "-"} {
        miss flop "$name is on no scan chain"
      } elseif {($expected_clock eq "reg_clk") != ($chain == $reg_chain)} {
        miss flop "$name of clock $expected_clock is on scan chain $chain"
      }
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
if {[dict size $used] > 0} {
  puts "The spares that the metal fix used are checked in section 6 instead."
}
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
        if {[is_used $inst]} {
          continue
        }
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
        set kept [expr {![is_used $inst]}]
        if {$kept && ($net eq "NULL" || [$net getName] ne "spare_${island}_$side$index")} {
          miss tie "$name drives [net_name $net], expected spare_${island}_$side$index"
        }
        if {![$inst isDoNotTouch]} {
          miss tie "$name is not dont_touch"
        }
        if {$kept && $net ne "NULL"} {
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
        if {[is_used $inst]} {
          continue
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
if {[dict size $revision_values] > 0} {
  puts "Bits listed in the spare use file ([join [lsort [dict keys $revision_values]] {, }]) take its values, and every"
  puts [format "other bit must be that of the base's REVISION, 0x%02X." $base_revision]
} else {
  puts [format "Every bit must be that of the base's REVISION, 0x%02X." $base_revision]
}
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
  set expected_value [expr {[dict exists $revision_values $bit] ? [dict get $revision_values $bit] : ($base_revision >> $bit) & 1}]
  if {$value != $expected_value} {
    miss revision "revision bit $bit is driven by [$driver getName] ([[$driver getMaster] getName]), expected value $expected_value"
  }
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

# ----------------------------------------------------------------------
# 6. Used spares
# ----------------------------------------------------------------------

# A tie net of a spare island, known by its name or its driver
proc is_tie_net {net} {
  if {[string match spare_* [$net getName]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [expr {[lindex [island_of [$driver getInst]] 1] in {tielow tiehigh}}]
}

if {[dict size $used] > 0} {
  puts ""
  puts "6. Spares used by the metal fix"
  puts ""
  puts [format "%-24s %s" "spare use file" $used_file]
  puts [format "%-24s %d" "used spares listed" [dict size $used]]
  puts ""
  puts "Sections 2 and 3 count only the spares left unused. Sections 4 and 5 apply"
  puts "their rules to the unused spares, and to a used flip-flop only on the clock"
  puts "and scan pins that the file does not list."
  puts ""

  # Used and left by master and island
  array set usage {}
  foreach island $islands {
    foreach cell $island_cells($island) {
      lassign $cell inst role
      set master [[$inst getMaster] getName]
      set class [expr {$role in {tielow tiehigh} ? "tie" : "spare"}]
      set group [expr {$role in {flop diode} ? $role : ($class eq "tie" ? "tie" : "gate")}]
      set state [expr {[is_used $inst] ? "used" : "left"}]
      foreach key [list $state,$master $state,$class $state,$island,$group $state,[island_kind $island],$group] {
        incr usage($key)
      }
    }
  }
  proc usage_of {key} {
    return [expr {[info exists ::usage($key)] ? $::usage($key) : 0}]
  }

  puts "Spares used and left by master:"
  puts ""
  puts [format "%-28s %8s %8s %8s" master used left total]
  foreach class {spare tie} {
    foreach master $master_order {
      if {[count_of $class,$master,all] == 0} {
        continue
      }
      puts [format "%-28s %8d %8d %8d" $master [usage_of used,$master] [usage_of left,$master] \
        [count_of $class,$master,all]]
    }
    set label [dict get {spare "spare cells" tie "tie cells"} $class]
    puts [format "%-28s %8d %8d %8d" $label [usage_of used,$class] [usage_of left,$class] [count_of $class,all]]
    puts ""
  }

  puts "Spares used and left by island. Islands without a used cell are summed in"
  puts "the last row."
  puts ""
  set groups {flop gate diode tie}
  puts [format "%-16s%-29s%s" "" used left]
  puts [format "%-8s %-5s  %6s %6s %6s %6s  %6s %6s %6s %6s" island kind flops gates diodes ties flops gates diodes ties]
  set untouched [dict create grid {} named {}]
  foreach island $islands {
    set counts [lmap state {used left} {lmap group $groups {usage_of $state,$island,$group}}]
    if {[tcl::mathop::+ {*}[lindex $counts 0]] == 0} {
      dict lappend untouched [island_kind $island] $island
      continue
    }
    puts [format "%-8s %-5s  %6d %6d %6d %6d  %6d %6d %6d %6d" $island [island_kind $island] {*}[join $counts]]
  }
  set others [concat {*}[dict values $untouched]]
  set sums {}
  foreach group $groups {
    lappend sums [tcl::mathop::+ 0 {*}[lmap island $others {usage_of left,$island,$group}]]
  }
  puts [format "%-14s  %6d %6d %6d %6d  %6d %6d %6d %6d" "[llength $others] others" 0 0 0 0 {*}$sums]
  puts ""

  # Each used spare against the file
  puts "Used spares. A listed pin must be on its listed net, no input but CLK, SCD and"
  puts "SCE may stay on a tie net or open, and the output must drive a load other than"
  puts "a scan input. The antenna diode has no output. Loads are counted through"
  puts "buffers and inverters."
  puts ""
  puts [format "%-22s %-8s %-18s %-20s %5s  %s" instance island master "place (um)" loads role]
  dict for {name entry} $used {
    lassign $entry listed_master role
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss used "no instance $name"
      continue
    }
    set parsed [island_of $inst]
    if {$parsed eq ""} {
      miss used "$name is not a spare cell"
      continue
    }
    set island [lindex $parsed 0]
    set master [[$inst getMaster] getName]
    set loads {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        if {[$iterm getNet] ne "NULL"} {
          lappend loads {*}[functional_loads [$iterm getNet]]
        }
      }
    }
    lassign [center $inst] x y
    puts [format "%-22s %-8s %-18s %-20s %5s  %s" $name $island $master [format "%.2f %.2f" [um $x] [um $y]] \
      [expr {$outputs ? [llength $loads] : "-"}] $role]

    if {$master ne $listed_master} {
      miss used "$name is $master, listed as $listed_master"
    }
    set pins [expr {[dict exists $used_pins $name] ? [dict get $used_pins $name] : {}}]
    dict for {pin listed_net} $pins {
      set iterm [$inst findITerm $pin]
      set net [$block findNet $listed_net]
      if {$iterm eq "NULL"} {
        miss used "$name has no pin $pin"
      } elseif {$net eq "NULL"} {
        miss used "$name pin $pin is listed on $listed_net, which does not exist"
      } elseif {[$iterm getNet] ne $net} {
        miss used "$name pin $pin is on [net_name [$iterm getNet]], listed on $listed_net"
      }
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} {
        continue
      }
      if {$net eq "NULL"} {
        miss used "$name input $pin is open"
      } elseif {[is_tie_net $net] && !([dict exists $pins $pin] && [dict get $pins $pin] eq [$net getName])} {
        miss used "$name input $pin is still on tie net [$net getName]"
      }
    }
    if {$outputs > 0 && [llength $loads] == 0} {
      miss used "$name output drives no load besides scan inputs"
    }
  }
}

} message]} {
  fail "error: $message"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts ""
puts "database: $database"
if {$used_file ne ""} {
  puts "spare use: $used_file"
}
if {[dict size $miss_counts] > 0} {
  set reasons [lmap {check total} $miss_counts {format "%s (%d)" $check $total}]
  puts "spare_report: FAIL [join $reasons {, }]"
  exit 1
}
puts "spare_report: PASS"
