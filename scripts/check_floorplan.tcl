# ----------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of the placed design
# ----------------------------------------------------------------------

source flow/common.tcl

# Tolerances of the specification's outline
set utilization_tolerance 0.005
set aspect_tolerance      0.0003
set misses                0

proc miss {message} {
  puts "MISS  $message"
  incr ::misses
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc read_layout {def} {
  if {![file exists $def]} {
    error "missing $def"
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_def $def
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_scan_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Repair buffers nets with buffers and with pairs of inverters.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

# Input pins reached from a net through buffers, each with the count of
# inverters on the way
proc loads_through_buffers {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet] \
                              [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  return $loads
}

# Ports reached from a net, through buffers
proc ports_through_buffers {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ports {*}[ports_through_buffers [$output getNet]]
        }
      }
    }
  }
  return $ports
}

# The port that drives a net, back through buffers, inverters and gates
proc source_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  foreach {pattern input} {*gcp_* CLK sg13g2_buf_* A sg13g2_inv_* A sg13g2_dlygate* A} {
    if {[string match $pattern $master]} {
      return [source_port [[$inst findITerm $input] getNet]]
    }
  }
  return ""
}

if {[catch {

# ----------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------

# The design as it enters placement, in a database of its own
if {![file exists $flow_out/pdn.def]} {
  error "missing $flow_out/pdn.def"
}
set start_db [odb::dbDatabase_create]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  odb::read_lef $start_db $lef
}
odb::read_def [$start_db getTech] $flow_out/pdn.def
set start_block [[$start_db getChip] getBlock]
set dbu  [$start_block getDbUnitsPerMicron]
set die  [$start_block getDieArea]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {([$die dx] / $dbu - 2 * $core_margin_x) * ([$die dy] / $dbu - 2 * $core_margin_y)}]
set utilization [expr {$area / $core_area}]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  miss [format "starting utilization %.4f, target %.3f +- %.3f" $utilization $core_utilization $utilization_tolerance]
} else {
  pass [format "starting utilization %.4f" $utilization]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

read_layout $flow_out/place.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# The outline is fixed, so the die must be exactly the settings' one.
set dbu   [$block getDbUnitsPerMicron]
set fixed_width  [expr {round($die_width * $dbu)}]
set fixed_height [expr {round($die_height * $dbu)}]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != $fixed_width || [$die dy] != $fixed_height} {
  miss [format "die %.2f x %.2f um at (%.2f, %.2f), fixed outline %.2f x %.2f um at the origin" \
          [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]] $die_width $die_height]
} else {
  pass [format "die %.2f x %.2f um, %.0f um2" [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $die_aspect) > $aspect_tolerance} {
  miss [format "die outline %.5f:1, target %.1f:1 +- %.4f" $aspect $die_aspect $aspect_tolerance]
} else {
  pass [format "die outline %.5f:1" $aspect]
}

# The DEF keeps no core box, and its rows stop short of the north banks,
# so the core is the die less the margins of the settings.
set core  [odb::Rect]
$core init [expr {[$die xMin] + round($core_margin_x * $dbu)}] [expr {[$die yMin] + round($core_margin_y * $dbu)}] \
           [expr {[$die xMax] - round($core_margin_x * $dbu)}] [expr {[$die yMax] - round($core_margin_y * $dbu)}]
pass [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  miss "[llength $macros] macros, expected 12"
}

set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    miss "[$inst getName] is turned $orientation, only R0 and MX are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] lies outside the core"
  }
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}

set intruders 0
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} {
        miss "[$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "12 macros R0 or MX, fixed, with clear keep-outs of $macro_halo um"
} else {
  miss "$intruders cells in macro keep-outs"
}

# ----------------------------------------------------------------------
# Bank rows, lanes and bank selects
# ----------------------------------------------------------------------

# Where the lanes are seeded, banks 0 to 3 stand flush with the north
# core edge and 4 to 7 with the south one. The registers of lane i must
# then lie, on average, within bank i's span and on its side of the core,
# and bank i's crossbar selects within the seeded strip of its pin edge.
if {$lane_regions} {
  set dbu    [$block getDbUnitsPerMicron]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set reach  [expr {round($macro_gap * $dbu / 2)}]
  # Seeded selects may drift out of their strip in the timing-driven
  # placement, which is allowed up to a quarter of its depth.
  set strip  [expr {round(($macro_halo + 1.25 * $edge_depth) * $dbu)}]
  set farthest 0
  foreach inst [$block getInsts] {
    if {![is_scan_register $inst]} {
      continue
    }
    set index [bank_of_register [$inst getName]]
    if {$index eq ""} {
      continue
    }
    set kind [expr {[string match u_lane* [$inst getName]] ? "lane" : "select"}]
    set box [$inst getBBox]
    lappend centres($kind,$index) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed_right 0
  foreach inst $macros {
    if {![regexp {^u_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      continue
    }
    set box   [$inst getBBox]
    set north [expr {$index < 4}]
    # The macro placer keeps the pin grid, which may leave a bank less
    # than a row short of the edge.
    set row [expr {round($row_height * $dbu)}]
    if {$north && [$core yMax] - [$box yMax] >= $row || !$north && [$box yMin] - [$core yMin] >= $row} {
      miss "bank $index is not flush with the [expr {$north ? "north" : "south"}] core edge"
    }
    foreach kind {lane select} {
      if {![info exists centres($kind,$index)]} {
        miss "no $kind registers of bank $index"
        continue
      }
      set x 0.0
      set y 0.0
      foreach centre $centres($kind,$index) {
        set x [expr {$x + [lindex $centre 0]}]
        set y [expr {$y + [lindex $centre 1]}]
      }
      set x [expr {$x / [llength $centres($kind,$index)]}]
      set y [expr {$y / [llength $centres($kind,$index)]}]
      if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} {
        miss [format "$kind registers of bank $index centred at x %.0f um, outside the bank's span" [um $x]]
      } elseif {$kind eq "lane" && ($north ? $y < $middle : $y > $middle)} {
        miss [format "lane $index centred at y %.0f um, on the far side of the core" [um $y]]
      } elseif {$kind eq "select" && ($north ? $y < [$box yMin] - $strip : $y > [$box yMax] + $strip)} {
        miss [format "bank $index selects centred %.0f um from its pin edge" \
          [um [expr {$north ? [$box yMin] - $y : $y - [$box yMax]}]]]
      } else {
        incr placed_right
        if {$kind eq "select"} {
          set farthest [expr {max($farthest, $north ? [$box yMin] - $y : $y - [$box yMax])}]
        }
      }
    }
  }
  if {$placed_right == 16} {
    pass [format "bank rows north and south, lanes 0 to 7 beside their banks, bank selects %.0f um or less from their pin edges" [um $farthest]]
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set south_spans {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    lappend south_spans [list [$box xMin] [$box xMax]]
  }
}

set wrong_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^s_} $name]} {
    set side west
  } elseif {[regexp {^d_} $name]} {
    set side east
  } else {
    set side south
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    miss "port $name has [llength $pins] pins"
    incr wrong_pins
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found ""
  if {[$box xMin] == [$die xMin]} {
    set found west
  } elseif {[$box xMax] == [$die xMax]} {
    set found east
  } elseif {[$box yMin] == [$die yMin]} {
    set found south
  } elseif {[$box yMax] == [$die yMax]} {
    set found north
  }
  if {$found ne $side} {
    miss "port $name on the '$found' edge, expected $side"
    incr wrong_pins
    continue
  }
  if {$side ne "south" && abs($y - ([$die yMin] + [$die yMax]) / 2) > [$die dy] / 4} {
    miss "port $name is far from mid-height"
    incr wrong_pins
  }
  if {$side eq "south"} {
    set above 0
    foreach span $south_spans {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set above 1
      }
    }
    set expected [expr {$above ? $over_pin_layer : $gap_pin_layer}]
    if {$layer ne $expected} {
      miss "port $name on $layer, expected $expected"
      incr wrong_pins
    }
  }
}
if {$wrong_pins == 0} {
  pass "[llength [$block getBTerms]] ports on their edges and layers"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set clock_of [dict create]
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_register $inst]} {
    dict set clock_of $inst [source_port [[$inst findITerm CLK] getNet]]
  } elseif {[$master isSequential] && ![is_macro $inst] && ![string match *gcp_* [$master getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  miss "$plain registers are not scan registers"
}

set stitched [dict create]
set chain_misses 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set registers {}
  set end ""
  while {$net ne "NULL"} {
    set ports [ports_through_buffers $net]
    if {"scan_out\[$chain\]" in $ports} {
      set end "scan_out\[$chain\]"
      break
    }
    set next {}
    foreach load [loads_through_buffers $net] {
      lassign $load iterm inversions
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {$inversions % 2} {
          miss "scan chain $chain is inverted ahead of [[$iterm getInst] getName]"
        }
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $stitched $inst]} {
      break
    }
    dict set stitched $inst $chain
    lappend registers $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$end eq "" || [llength $registers] == 0} {
    miss "scan chain $chain is broken after [llength $registers] registers"
    incr chain_misses
    continue
  }
  set clocks [lsort -unique [lmap inst $registers {dict get $clock_of $inst}]]
  set expected [expr {$chain == $reg_chain ? "reg_clk" : "clk"}]
  if {$clocks ne $expected} {
    miss "scan chain $chain holds registers of '$clocks', expected $expected alone"
    incr chain_misses
  }
  set last [lindex $registers end]
  set driver [[[$last findITerm D] getNet] getFirstOutput]
  if {[regexp {stage1} [$last getName]] || ($driver ne "NULL" &&
      [dict exists $clock_of [$driver getInst]] &&
      [dict get $clock_of [$driver getInst]] ne [dict get $clock_of $last])} {
    miss "scan chain $chain ends on the first synchronizer stage [$last getName]"
    incr chain_misses
  }
}
set loose [expr {[dict size $clock_of] - [dict size $stitched]}]
if {$loose != 0} {
  miss "$loose scan registers are on no chain"
  incr chain_misses
}
if {$chain_misses == 0} {
  pass "$scan_chains chains through [dict size $stitched] registers, chain $reg_chain on reg_clk alone"
}

# Every test enable comes from scan_en, through a buffer tree.
set scan_en_loads 0
set off_tree 0
foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $load iterm inversions
  if {[[$iterm getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
    incr scan_en_loads
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_register $inst] || [string match *gcp_* [[$inst getMaster] getName]]} {
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      incr off_tree
    }
  }
}
set port_fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$off_tree > 0} {
  miss "$off_tree test enables are not driven from scan_en"
} elseif {$port_fanout > 16} {
  miss "scan_en drives $port_fanout pins without a buffer tree"
} else {
  pass "scan_en reaches $scan_en_loads test enables through a tree, fanout $port_fanout at the port"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

proc level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] bottom top
  if {[level $bottom] < [level Metal1] || [level $top] != [level TopMetal1]} {
    miss "$kind layers $range, expected up to TopMetal1 from Metal1 on"
  } else {
    pass "$kind layers $range"
  }
}

} error]} {
  puts "MISS  check could not run: $error"
  exit 2
}

if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: passed"
exit 0
