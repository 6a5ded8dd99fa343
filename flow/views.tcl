# ----------------------------------------------------------------------
# views.tcl
# Hand-off abstract, timing models and constraints
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_backend.tcl

set stage      [setting_from_env FINISH_STAGE eco]
set step       [setting_from_env VIEW_STEP    layout]
set mode       [setting_from_env VIEW_MODE    func]
set views_dir  $flow_out/views
set work_dir   $flow_out/views_work

file mkdir $views_dir $work_dir

# Corner, cell view, macro view and extraction corner. The kit ships the
# SRAM fast view at -55 C only.
set corners {
  slow  {slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_125C  max}
  typ   {typ_1p20V_25C    typ_1p20V_25C    typ_1p20V_25C    nom}
  fast  {fast_1p32V_m40C  fast_1p32V_m40C  fast_1p32V_m55C  min}
}

# One corner a session. With several corners loaded, every timing model
# gets the clock-to-output of the slowest.
proc read_corner {name} {
  if {![dict exists $::corners $name]} {
    error "VIEW_CORNER must be one of [dict keys $::corners], not $name"
  }
  lassign [dict get $::corners $name] corner_name cell_view macro_view rc
  set libs [concat [glob -nocomplain $::view_dir/sg13g2_stdcell_$cell_view.lib] \
                   [glob -nocomplain $::view_dir/RM_IHPSG13_*_$macro_view.lib]]
  if {[llength $libs] != 3} {
    error "expected the cell and two SRAM views of $corner_name in $::view_dir, found: $libs"
  }
  define_corners $name
  foreach lib $libs {
    read_liberty -corner $name $lib
  }

  read_db $::flow_out/$::stage.odb
  set spef $::views_dir/${::level}_$rc.spef
  if {![file exists $spef]} {
    error "missing $spef, written by the extraction"
  }
  read_spef -corner $name $spef
  set ::clock_tree_built 1
  return $corner_name
}

proc mode_sdc {mode} {
  set path constraints/$mode.sdc
  if {![file exists $path]} {
    error "VIEW_MODE $mode has no $path"
  }
  return $path
}

# ----------------------------------------------------------------------
# Layout step: netlist and abstract
# ----------------------------------------------------------------------

if {$step eq "layout"} {
  read_db $flow_out/$stage.odb
  set block [ord::get_db_block]

  # Fillers carry no signal, so the netlist leaves them out.
  write_verilog -remove_cells $fill_cells $views_dir/$level.v

  # Abstract
  # Every layer is closed over the whole die, because the chip routes no
  # wire over the block.
  set raw_lef $work_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # Antenna areas of the ports
  # ANTENNAGATEAREA is the sum of the gate areas, from the cell LEF, of
  # every cell input on the port's net inside the block. ANTENNADIFFAREA
  # is the diffusion area of the cell output that drives the net and of
  # any antenna diode on it. Both are given on the layer of the pin.
  set gate_area {}
  set diff_area {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set model [$mterm getDefaultAntennaModel]
      if {$model ne "NULL"} {
        foreach entry [$model getGateArea] {
          set gate [expr {$gate + [lindex $entry 0]}]
        }
      }
      foreach entry [$mterm getDiffArea] {
        set diff [expr {$diff + [lindex $entry 0]}]
      }
    }
    dict set gate_area [$bterm getName] $gate
    dict set diff_area [$bterm getName] $diff
  }

  # The abstract writer's own areas are replaced. Where its gate area
  # differs, its cumulative ratios were worked out from that area and are
  # dropped with it.
  set handle [open $raw_lef r]
  set lines [split [read $handle] \n]
  close $handle
  set output {}
  set pin ""
  set changed {}
  foreach line $lines {
    if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> name] && [dict exists $gate_area $name]} {
      set pin $name
      set pin_lines [list $line]
      continue
    }
    if {$pin eq ""} {
      lappend output $line
      continue
    }
    lappend pin_lines $line
    if {$line ne "  END $pin"} {
      continue
    }

    set header {}
    set partial {}
    set ratios {}
    set port {}
    set writer_gate 0.0
    set pin_layer ""
    set in_port 0
    foreach pin_line [lrange $pin_lines 1 end] {
      if {[regexp {^\s*PORT\s*$} $pin_line]} {
        set in_port 1
      }
      if {$in_port} {
        lappend port $pin_line
        if {$pin_layer eq ""} {
          regexp {^\s*LAYER\s+(\S+)\s*;} $pin_line -> pin_layer
        }
      } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $pin_line -> value]} {
        set writer_gate [expr {$writer_gate + $value}]
      } elseif {[regexp {^\s*(ANTENNADIFFAREA|ANTENNAMODEL)} $pin_line]} {
        continue
      } elseif {[regexp {^\s*ANTENNAPARTIAL} $pin_line]} {
        lappend partial $pin_line
      } elseif {[regexp {^\s*ANTENNAMAX} $pin_line]} {
        lappend ratios $pin_line
      } else {
        lappend header $pin_line
      }
    }
    if {$pin_layer eq ""} {
      error "pin $pin has no shape in $raw_lef"
    }
    set gate [dict get $gate_area $pin]
    set diff [dict get $diff_area $pin]
    if {abs($gate - $writer_gate) > 1e-4} {
      lappend changed $pin
      set ratios {}
    }

    lappend output [lindex $pin_lines 0] {*}$header {*}$partial
    if {$diff > 0} {
      lappend output [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diff $pin_layer]
    }
    if {$gate > 0} {
      lappend output "    ANTENNAMODEL OXIDE1 ;"
      lappend output [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate $pin_layer]
      lappend output {*}$ratios
    }
    lappend output {*}$port
    set pin ""
  }
  if {$pin ne ""} {
    error "pin $pin has no end in $raw_lef"
  }

  set handle [open $views_dir/$level.lef w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts "antenna areas written for [dict size $gate_area] pins, [llength $changed] differ from the abstract writer's: $changed"
  exit
}

# ----------------------------------------------------------------------
# Timing model step: one corner and mode a session
# ----------------------------------------------------------------------

if {$step eq "model"} {
  set corner [setting_from_env VIEW_CORNER slow]
  set corner_name [read_corner $corner]

  # The port driving cell would be counted into every arc of the model,
  # so the model is written from a run-time copy without set_driving_cell.
  set sdc_copy $work_dir/sdc_${mode}_$corner
  file delete -force $sdc_copy
  file mkdir $sdc_copy
  foreach source_file [glob constraints/*.sdc] {
    set handle [open $source_file r]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set handle [open $sdc_copy/[file tail $source_file] w]
    puts -nonewline $handle [join $kept \n]
    close $handle
  }
  read_sdc $sdc_copy/[file tail [mode_sdc $mode]]

  write_timing_model -corner $corner -library_name ${level}_${mode}_$corner_name \
    -cell_name $design $views_dir/${level}_${mode}_$corner_name.lib
  exit
}

# ----------------------------------------------------------------------
# Constraints step: the mode's constraints as read at the slow corner
# ----------------------------------------------------------------------

# The port budgets are written against the register that at_mean_arrival
# picks at the slow corner, with the port drivers kept.
if {$step eq "sdc"} {
  read_corner slow
  read_sdc [mode_sdc $mode]
  write_sdc -digits 6 $views_dir/${level}_$mode.sdc
  exit
}

# ----------------------------------------------------------------------
# Manifest step: sizes, sums and the commit of every view
# ----------------------------------------------------------------------

if {$step eq "manifest"} {
  set views [list $level.gds $level.lef $level.v]
  foreach rc {max nom min} {
    lappend views ${level}_$rc.spef
  }
  foreach mode [setting_from_env VIEW_MODES "func shift"] {
    lappend views ${level}_$mode.sdc
    foreach corner [dict keys $corners] {
      lappend views ${level}_${mode}_[lindex [dict get $corners $corner] 0].lib
    }
  }

  set commit [exec git rev-parse HEAD]
  set changes [split [exec git status --porcelain] \n]
  # The views of either level hold the cell leine_acq.
  set lines [list "level   $level" "cell    $design" "commit  $commit" "layout  $flow_out/$stage.odb"]
  if {[llength $changes] == 0} {
    lappend lines "tree    clean"
  } else {
    lappend lines "tree    dirty, [llength $changes] paths differ from the commit:"
    foreach change $changes {
      lappend lines "        $change"
    }
  }
  lappend lines ""

  foreach name $views {
    set path $views_dir/$name
    if {![file exists $path]} {
      error "missing view $path"
    }
    set sum [lindex [exec sha256sum $path] 0]
    lappend lines [format "%12d  %s  %s" [file size $path] $sum $name]
  }
  set handle [open $views_dir/manifest.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  exit
}

error "VIEW_STEP must be layout, model, sdc or manifest, not $step"
