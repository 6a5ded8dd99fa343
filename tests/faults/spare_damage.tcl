# ----------------------------------------------------------------------
# spare_damage.tcl
# Routed database with one spare island or tie broken
# ----------------------------------------------------------------------

source flow/settings.tcl

set damage [setting_from_env SPARE_DAMAGE ""]
if {$damage ni {island tie}} {
  error "SPARE_DAMAGE must be island or tie, not '$damage'"
}
set stage [setting_from_env SPARE_STAGE eco]
if {![file exists $flow_out/$stage.odb]} {
  error "no database $flow_out/$stage.odb"
}
read_db $flow_out/$stage.odb
set block [ord::get_db_block]

# Kept objects refuse every edit, so the flag is cleared first.
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
  }
}

# ----------------------------------------------------------------------
# Island
# ----------------------------------------------------------------------

# The grid island nearest the core centre goes with its ties and tie
# nets. Its flip-flops leave their chains, which are joined across the
# gap, so that only the missing island is at fault.
proc remove_island {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

  array set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(g\d{3})_} [$inst getName] -> island]} {
      lappend cells($island) $inst
    }
  }
  set chosen ""
  set best inf
  foreach island [array names cells] {
    set xs 0.0
    set ys 0.0
    foreach inst $cells($island) {
      set box [$inst getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $cells($island)]
    set distance [expr {hypot($xs / $count - $middle_x, $ys / $count - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set chosen $island
    }
  }
  if {$chosen eq ""} {
    error "no grid island found"
  }

  set tie_nets {}
  foreach inst $cells($chosen) {
    release $inst
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set scan_in  [[$inst findITerm SCD] getNet]
      set scan_out [[$inst findITerm Q] getNet]
      [$inst findITerm Q] disconnect
      if {$scan_out ne "NULL"} {
        release $scan_out
        foreach iterm [$scan_out getITerms] {
          $iterm disconnect
          $iterm connect $scan_in
        }
        foreach bterm [$scan_out getBTerms] {
          $bterm disconnect
          $bterm connect $scan_in
        }
        odb::dbNet_destroy $scan_out
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match "spare_${chosen}_*" [$net getName]]} {
        lappend tie_nets $net
      }
    }
  }
  set tie_nets [lsort -unique $tie_nets]
  foreach net $tie_nets {
    release $net
  }
  foreach inst $cells($chosen) {
    odb::dbInst_destroy $inst
  }
  foreach net $tie_nets {
    odb::dbNet_destroy $net
  }
  puts "spare_damage: island $chosen removed, [llength $cells($chosen)] cells and [llength $tie_nets] tie nets"
}

# ----------------------------------------------------------------------
# Tie
# ----------------------------------------------------------------------

# The first input of the first spare NAND2 leaves its tie net and stays
# unconnected. The gate and net are kept again afterwards.
proc break_tie {} {
  set block [ord::get_db_block]
  set gate [$block findInst spare_g000_nand2_0]
  if {$gate eq "NULL"} {
    error "no spare gate spare_g000_nand2_0"
  }
  set iterm [$gate findITerm A]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "spare_g000_nand2_0 A is already unconnected"
  }
  release $gate
  release $net
  $iterm disconnect
  $gate setDoNotTouch 1
  $net setDoNotTouch 1
  puts "spare_damage: spare_g000_nand2_0 A taken off [$net getName]"
}

# ----------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------

if {$damage eq "island"} {
  remove_island
} else {
  break_tie
}

set fault_dir build/$level/spare_fault/$damage
file mkdir $fault_dir
write_db $fault_dir/$stage.odb
puts "spare_damage: wrote $fault_dir/$stage.odb"
