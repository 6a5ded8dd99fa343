# ----------------------------------------------------------------------
# spares.tcl
# Spare cell islands and revision ties
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------

# The rows that cells may take: row pieces by row index, less the
# placement blockages in the channels between banks. In DBU.
proc spare_rows_free {} {
  global spare_area spare_row_bottom spare_row_height
  set block [ord::get_db_block]
  array unset spare_area
  set spare_row_bottom ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$spare_row_bottom eq "" || [$box yMin] < $spare_row_bottom} {
      set spare_row_bottom [$box yMin]
      set spare_row_height [[$row getSite] getHeight]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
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
    set index [expr {([$box yMin] - $spare_row_bottom) / $spare_row_height}]
    lappend spare_area($index) {*}$pieces
  }
}

# Whether rows from half_rows below to half_rows above the point's row
# hold the span of half_width each side of it
proc spare_point_free {x y half_width half_rows} {
  global spare_area spare_row_bottom spare_row_height
  if {$y < $spare_row_bottom} {
    return 0
  }
  set index [expr {int(($y - $spare_row_bottom) / $spare_row_height)}]
  for {set row [expr {$index - $half_rows}]} {$row <= $index + $half_rows} {incr row} {
    if {![info exists spare_area($row)]} {
      return 0
    }
    set inside 0
    foreach piece $spare_area($row) {
      lassign $piece x0 x1
      if {$x - $half_width >= $x0 && $x + $half_width <= $x1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# An island's span: half its width and two rows each side
proc spare_island_free {x y} {
  set half [expr {round($::spare_row_width / 2 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  return [spare_point_free $x $y $half 2]
}

# The nearest point that holds an island, searched in rings of 10 um, or
# "" past the reach
proc spare_free_point {x y reach} {
  if {[spare_island_free $x $y]} {
    return [list $x $y]
  }
  set step [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set radius $step} {$radius <= $reach} {incr radius $step} {
    set points [expr {max(8, int(2 * 3.1416 * $radius / $step))}]
    for {set index 0} {$index < $points} {incr index} {
      set angle [expr {2 * 3.1416 * $index / $points}]
      set px [expr {round($x + $radius * cos($angle))}]
      set py [expr {round($y + $radius * sin($angle))}]
      if {[spare_island_free $px $py]} {
        return [list $px $py]
      }
    }
  }
  return ""
}

# The point of the rows farthest from every island, and that distance.
# The raster takes the core's edges as well, where the farthest points
# lie.
proc spare_raster_points {low high raster} {
  set points [list [expr {$low + 1}]]
  for {set point [expr {$low + $raster / 2}]} {$point < $high} {incr point $raster} {
    lappend points $point
  }
  lappend points [expr {$high - 1}]
  return $points
}

proc spare_farthest_point {centers raster} {
  set box [[ord::get_db_block] getCoreArea]
  set worst -1
  set worst_point ""
  foreach x [spare_raster_points [$box xMin] [$box xMax] $raster] {
    foreach y [spare_raster_points [$box yMin] [$box yMax] $raster] {
      if {![spare_point_free $x $y 0 0]} {
        continue
      }
      set nearest inf
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  return [list $worst $worst_point]
}

# ----------------------------------------------------------------------
# Island centres
# ----------------------------------------------------------------------

# Grid points move to the nearest free point within half a pitch, and
# are dropped where a macro covers their whole cell of the grid. Islands
# are then added at the point farthest from any island until no free
# point is farther than the target.
proc spare_grid_centers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$block getCoreArea]
  spare_rows_free
  set pitch   [expr {$::spare_pitch * $dbu}]
  set columns [expr {int(ceil(([$box xMax] - [$box xMin]) / $pitch))}]
  set rows    [expr {int(ceil(([$box yMax] - [$box yMin]) / ($pitch * sqrt(3) / 2))) + 1}]
  set width   [expr {double([$box xMax] - [$box xMin]) / $columns}]
  set height  [expr {double([$box yMax] - [$box yMin]) / ($rows - 1)}]

  # A hexagonal grid: every other row is shifted by half a column and has
  # its end points on the core edge, and the first and last rows lie on the
  # core edge, so that the edges are covered as the inside is.
  set centers {}
  for {set row 0} {$row < $rows} {incr row} {
    set shift [expr {$row % 2 ? 0.0 : 0.5}]
    for {set column 0} {$column < $columns + ($row % 2)} {incr column} {
      set x [expr {round(min(max([$box xMin] + ($column + $shift) * $width, [$box xMin] + 1), [$box xMax] - 1))}]
      set y [expr {round(min(max([$box yMin] + $row * $height, [$box yMin] + 1), [$box yMax] - 1))}]
      set point [spare_free_point $x $y [expr {min($width, $height) / 2}]]
      if {$point ne ""} {
        lappend centers $point
      }
    }
  }
  set grid [llength $centers]

  set target [expr {$::spare_target * $dbu}]
  set raster [expr {round($::spare_raster * $dbu)}]
  while 1 {
    lassign [spare_farthest_point $centers $raster] worst point
    if {$worst <= $target} {
      break
    }
    lassign $point x y
    set free [spare_free_point $x $y $target]
    if {$free eq ""} {
      error "no room for a spare island within [expr {$target / $dbu}] um of [expr {$x / $dbu}] [expr {$y / $dbu}] um"
    }
    lappend centers $free
  }
  puts [format "spare grid: %d x %d points, %d islands on it, %d added, farthest free point %.1f um" \
    $columns $rows $grid [expr {[llength $centers] - $grid}] [expr {$worst / $dbu}]]
  return $centers
}

# The centre of a unit's registers, moved to the nearest free point
proc spare_unit_center {patterns} {
  set block [ord::get_db_block]
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no register matches $patterns"
  }
  set point [spare_free_point [expr {round($xs / $count)}] [expr {round($ys / $count)}] \
    [expr {100 * [$block getDbUnitsPerMicron]}]]
  if {$point eq ""} {
    error "no free point within 100 um of the registers of $patterns"
  }
  return $point
}

# ----------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------

proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# A tie net of the island with room for one more load, made when needed.
# Kind "any" fills the tie-high net of the reset pins before a tie-low.
proc spare_tie_net {island kind} {
  global spare_ties
  set block [ord::get_db_block]
  if {$kind eq "any"} {
    set kind low
    if {[info exists spare_ties($island,high)]} {
      set net [lindex $spare_ties($island,high) end]
      if {[llength [$net getITerms]] - 1 < $::tie_group_size} {
        set kind high
      }
    }
  }
  set key $island,$kind
  if {[info exists spare_ties($key)]} {
    set net [lindex $spare_ties($key) end]
    if {[llength [$net getITerms]] - 1 < $::tie_group_size} {
      return $net
    }
  }
  set index [expr {[info exists spare_ties($key)] ? [llength $spare_ties($key)] : 0}]
  set master [[ord::get_db] findMaster [dict get {low sg13g2_tielo high sg13g2_tiehi} $kind]]
  set pin    [dict get {low L_LO high L_HI} $kind]
  set tie    [odb::dbInst_create $block $master "spare_${island}_tie${kind}_$index"]
  set net    [odb::dbNet_create $block "spare_${island}_$kind$index"]
  [$tie findITerm $pin] connect $net
  $tie setDoNotTouch 1
  lappend spare_ties($key) $net
  lappend ::spare_cells $tie
  return $net
}

# Cells of one island, made and connected, then set in rows round its
# centre and held there through the timing-driven placement.
proc spare_island {island center flops copies clock} {
  global spare_cells
  set spare_cells {}
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set scan_en [$block findNet scan_en]
  set clock_net [[$block findBTerm $clock] getNet]

  for {set index 0} {$index < $flops} {incr index} {
    set flop [odb::dbInst_create $block [$db findMaster $::spare_flop] "spare_${island}_flop_$index"]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect [spare_tie_net $island low]
    [$flop findITerm RESET_B] connect [spare_tie_net $island high]
    [$flop findITerm SCE] connect $scan_en
    lappend spare_cells $flop
  }
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach {kind master_name} $::spare_gates {
      set gate [odb::dbInst_create $block [$db findMaster $master_name] "spare_${island}_${kind}_$copy"]
      foreach pin [spare_input_pins [$gate getMaster]] {
        [$gate findITerm $pin] connect [spare_tie_net $island any]
      }
      $gate setDoNotTouch 1
      lappend spare_cells $gate
    }
    for {set index 0} {$index < $::spare_diodes} {incr index} {
      set diode [odb::dbInst_create $block [$db findMaster $::spare_diode] \
        "spare_${island}_diode_[expr {$copy * $::spare_diodes + $index}]"]
      $diode setDoNotTouch 1
      lappend spare_cells $diode
    }
  }
  # Nets take no more pins once they are kept.
  foreach kind {low high} {
    if {[info exists ::spare_ties($island,$kind)]} {
      foreach net $::spare_ties($island,$kind) {
        $net setDoNotTouch 1
      }
    }
  }
  spare_rows $spare_cells $center
  return [llength $spare_cells]
}

# Cells side by side in rows of the island's width, one site apart. Rows
# alternate in orientation from the lowest one.
proc spare_rows {cells center} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set site  [expr {round($::site_width * $dbu)}]
  set width [expr {round($::spare_row_width * $dbu)}]
  set lowest ""
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$lowest eq "" || $y < [[$lowest getBBox] yMin]} {
      set lowest $row
    }
  }
  set bottom     [[$lowest getBBox] yMin]
  set row_height [[$lowest getSite] getHeight]
  set orients    [list [$lowest getOrient] [dict get {R0 MX MX R0} [$lowest getOrient]]]

  set total 0
  foreach cell $cells {
    incr total [expr {[[$cell getMaster] getWidth] + $site}]
  }
  set row_count [expr {int(ceil(double($total) / $width))}]
  lassign $center cx cy
  set row  [expr {int(($cy - $bottom) / $row_height) - $row_count / 2}]
  set left [expr {(($cx - $width / 2) / $site) * $site}]

  set x $left
  foreach cell $cells {
    set cell_width [[$cell getMaster] getWidth]
    if {$x + $cell_width > $left + $width} {
      incr row
      set x $left
    }
    $cell setOrient [lindex $orients [expr {$row % 2}]]
    $cell setLocation $x [expr {$bottom + $row * $row_height}]
    $cell setPlacementStatus FIRM
    incr x [expr {$cell_width + $site}]
  }
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------

# Synthesis gives each revision bit its own tie cell. Its opposite is
# placed beside it, unconnected, and both are kept from repair, so that
# a metal fix moves the bit's net from one to the other.
proc revision_ties {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set pairs 0
  set cells {}
  set xs 0.0
  set ys 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^u_cfg\.g_revision\\?\[(\d)\\?\]\.u_bit\.[^.]+$} [$inst getName] -> bit]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set opposite [dict get {sg13g2_tielo sg13g2_tiehi sg13g2_tiehi sg13g2_tielo} $master]
    set pair [odb::dbInst_create $block [$db findMaster $opposite] [regsub {\.[^.]+$} [$inst getName] .opposite]]
    lappend cells $inst $pair
    lassign [spare_center $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    $inst setDoNotTouch 1
    $pair setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr pairs
  }
  if {$pairs != 8} {
    error "found $pairs revision ties, not 8"
  }

  # Legalization once moved a loose pair 18 um apart, and held pairs
  # overlapped each other, so the pairs are set side by side in one row
  # at the centre of the ties and held there.
  set center [spare_free_point [expr {round($xs / $pairs)}] [expr {round($ys / $pairs)}] \
    [expr {100 * [$block getDbUnitsPerMicron]}]]
  if {$center eq ""} {
    error "no room for the revision ties near the read mux"
  }
  spare_rows $cells $center
  puts "revision ties: $pairs pairs"
}
