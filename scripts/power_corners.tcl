# ----------------------------------------------------------------------
# power_corners.tcl
# Block power by corner and mode
# ----------------------------------------------------------------------

source flow/settings.tcl

set signoff_out  [setting_from_env SIGNOFF_OUT   build/signoff/$level]
set config_file  [setting_from_env POWER_CONFIG  signoff/block.toml]
set limits_file  [setting_from_env POWER_LIMITS  signoff/$level.limits.toml]
set constraints  [setting_from_env POWER_SDC_DIR constraints]
set out_dir      [setting_from_env POWER_OUT     build/$level/power_corners]
set threads      [setting_from_env POWER_THREADS 2]
set modes        {func shift}

file mkdir $out_dir

proc fail {message} {
  puts "POWER CORNERS FAIL: $message"
  exit 1
}

proc read_text {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------
# Views of the sign-off configuration
# ----------------------------------------------------------------------

# The cell Liberty of each [[corner]], and the Liberty of each [[macro]]
# at that corner
set config_text [read_text $config_file]
set views [dict create]
foreach {- corner lib} [regexp -all -inline -line \
    {^\[\[corner\]\]\s*\nname\s*=\s*"([^"]+)"\s*\nlib\s*=\s*"([^"]+)"} $config_text] {
  dict set views $corner [dict create cells $lib macros {}]
}
if {[dict size $views] == 0} {
  fail "no \[\[corner\]\] with a lib in $config_file"
}
foreach {- macro libs} [regexp -all -inline -line \
    {^\[\[macro\]\]\s*\nname\s*=\s*"([^"]+)"\s*\nlib\s*=\s*\{([^\}]*)\}} $config_text] {
  set by_corner [dict create]
  foreach {- corner lib} [regexp -all -inline {([A-Za-z0-9_]+)\s*=\s*"([^"]+)"} $libs] {
    dict set by_corner $corner $lib
  }
  foreach corner [dict keys $views] {
    if {![dict exists $by_corner $corner]} {
      fail "macro $macro has no Liberty at $corner in $config_file"
    }
    set macros [dict get $views $corner macros]
    dict set views $corner macros [linsert $macros end $macro [dict get $by_corner $corner]]
  }
}

# ----------------------------------------------------------------------
# One session for each corner and mode
# ----------------------------------------------------------------------

# Every session reads a single corner's views and a single mode's
# constraints, so no corner or mode can leak into another's figures.
if {![info exists ::env(POWER_CORNER)]} {
  set results [dict create]
  set supplies [dict create]
  foreach mode $modes {
    foreach corner [dict keys $views] {
      set ::env(POWER_CORNER) $corner
      set ::env(POWER_MODE) $mode
      set log $out_dir/${mode}_$corner.log
      set status [catch {exec [info nameofexecutable] -no_init -threads $threads -exit [info script] > $log 2>@1}]
      set rows 0
      foreach line [split [read_text $log] "\n"] {
        if {[regexp {^(activity|parasitics|supply|power|Error|\[ERROR|POWER)} $line]} {
          puts $line
        }
        if {[regexp {^supply (\S+) (\S+)$} $line -> name volts]} {
          dict set supplies $name $volts
        }
        if {[regexp {^power (\S+) (\S+) (cells|macros) +(\S+) +(\S+) +(\S+) +(\S+)$} $line -> - - part internal switching leakage total]} {
          dict set results $mode $corner $part [list $internal $switching $leakage $total]
          incr rows
        }
      }
      if {$status || $rows != 2 || ![dict exists $supplies $corner]} {
        fail "$mode at $corner, see $log"
      }
    }
  }
  unset ::env(POWER_CORNER) ::env(POWER_MODE)

  # --------------------------------------------------------------------
  # Table by corner and mode
  # --------------------------------------------------------------------

  set table_file $out_dir/power_corners.txt
  set table [open $table_file w]
  set header [format "%-6s %-16s %-7s %10s %10s %10s %10s %10s" \
    mode corner part "internal" "switching" "leakage" "total" "current"]
  puts $table "Power of $design in mW and supply current in mA, from $signoff_out"
  puts $table $header
  puts $header
  dict for {mode by_corner} $results {
    dict for {corner parts} $by_corner {
      set volts [dict get $supplies $corner]
      set sums {0 0 0 0}
      foreach part {cells macros} {
        set figures [dict get $parts $part]
        set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
        set row [format "%-6s %-16s %-7s %10.3f %10.3f %10.4f %10.3f %10.2f" \
          $mode $corner $part {*}$figures [expr {[lindex $figures 3] / $volts}]]
        puts $table $row
        puts $row
      }
      set row [format "%-6s %-16s %-7s %10.3f %10.3f %10.4f %10.3f %10.2f" \
        $mode $corner block {*}$sums [expr {[lindex $sums 3] / $volts}]]
      puts $table $row
      puts $row
      dict set results $mode $corner block $sums
    }
  }

  # --------------------------------------------------------------------
  # Sign-off figures
  # --------------------------------------------------------------------

  package require json
  set report [json::json2dict [read_text $signoff_out/report.json]]
  set figures [dict get $report figures]
  foreach name {power_mw macro_power_mw ir_drop_pct ir_drop_mv} {
    if {![dict exists $figures $name]} {
      fail "no figure $name in $signoff_out/report.json"
    }
  }

  # The sign-off power is taken in one mode at one corner.
  set limits [read_text $limits_file]
  if {![regexp -line {^corner\s*=\s*"([^"]+)"} [lindex [regexp -inline {\[power\][^\[]*} $limits] 0] -> power_corner]} {
    fail "no \[power\] corner in $limits_file"
  }
  set own_total    [lindex [dict get $results func $power_corner block] 3]
  set own_macros   [lindex [dict get $results func $power_corner macros] 3]
  set signoff_total  [dict get $figures power_mw]
  set signoff_macros [dict get $figures macro_power_mw]
  set difference [expr {$own_total - $signoff_total}]
  set relative   [expr {100.0 * $difference / $signoff_total}]
  set lines [list \
    [format "compare func $power_corner: total %.3f mW against sign-off %.3f mW, %+.3f mW (%+.2f%%)" \
      $own_total $signoff_total $difference $relative] \
    [format "compare func $power_corner: macros %.3f mW against sign-off %.3f mW" \
      $own_macros $signoff_macros]]

  # The block's drop and what is left of the rail budget for the chip
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> budget_pct]} {
    fail "no ir_drop_pct in $limits_file"
  }
  set volts     [dict get $supplies $power_corner]
  set budget_mv [expr {10.0 * $budget_pct * $volts}]
  set block_mv  [dict get $figures ir_drop_mv]
  lappend lines \
    [format "ir $power_corner: block drop %.3f mV (%.4f%% of %.2f V), from $signoff_out" \
      $block_mv [dict get $figures ir_drop_pct] $volts] \
    [format "ir $power_corner: budget %.2f%% is %.2f mV, the chip keeps %.3f mV (%.3f%%)" \
      $budget_pct $budget_mv [expr {$budget_mv - $block_mv}] \
      [expr {100.0 * ($budget_mv - $block_mv) / ($volts * 1000.0)}]]
  foreach line $lines {
    puts $table $line
    puts $line
  }
  close $table

  # A larger gap means that this script did not read the run's activity,
  # netlist or views as the run did.
  if {abs($relative) > 2.0} {
    fail [format "func total at $power_corner is %+.2f%% off the sign-off figure" $relative]
  }
  puts "POWER CORNERS PASS: $table_file"
  exit 0
}

set corner $::env(POWER_CORNER)
set mode   $::env(POWER_MODE)
if {![dict exists $views $corner]} {
  fail "corner $corner is not in $config_file"
}

# ----------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------

# Cells ahead of macros, so that the first file read sets the units.
set cell_lib [dict get $views $corner cells]
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} [read_text $cell_lib] -> volts]} {
  fail "no nom_voltage in $cell_lib"
}
puts "supply $corner $volts"
read_liberty $cell_lib
set macro_masters {}
foreach {macro lib} [dict get $views $corner macros] {
  if {![file exists $lib]} {
    fail "missing $lib"
  }
  read_liberty $lib
  lappend macro_masters $macro
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# ----------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------

set final_netlist $signoff_out/layout/final.v
if {![file exists $final_netlist]} {
  fail "missing $final_netlist"
}
read_verilog $final_netlist
link_design $design

set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc

set spef $signoff_out/parasitics/$corner.spef
if {![file exists $spef]} {
  fail "missing $spef"
}
read_spef $spef
set annotation $out_dir/${mode}_${corner}_parasitics.rpt
report_parasitic_annotation > $annotation
set unannotated [lsearch -all -inline -regexp [split [read_text $annotation] "\n"] {^Found}]
puts "parasitics $mode $corner: $spef, [join $unannotated {, }]"

set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
if {[llength $macro_cells] == 0} {
  fail "no instance of [join $macro_masters {, }]"
}

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------

# The run's activity file holds one entry a line (rate in transitions a
# second, then the fraction of time high), keyed by the pin's name with
# dots for hierarchy, and ends with the loop that applies them. The loop is
# not run. Entries are applied here, and every other line fails.
if {$mode eq "func"} {
  set activity_file $signoff_out/activity/activity.tcl
  set handle [open $activity_file r]
  set activity [dict create]
  set line_number 0
  set loop_start 0
  set loop_text ""
  while {[gets $handle line] >= 0} {
    incr line_number
    if {$loop_start} {
      append loop_text $line "\n"
      continue
    }
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
      if {![string is double -strict $rate] || ![string is double -strict $duty]
          || $rate < 0 || $duty < 0 || $duty > 1} {
        fail "$activity_file:$line_number: bad rate or duty: $line"
      }
      dict set activity [subst -nocommands -novariables $key] [list $rate $duty]
    } elseif {[regexp {^foreach } $line] && [dict size $activity]} {
      set loop_start $line_number
      append loop_text $line "\n"
    } else {
      fail "$activity_file:$line_number: not an activity entry: $line"
    }
  }
  close $handle
  if {!$loop_start || ![info complete $loop_text]
      || ![string match "*::so::activity*" $loop_text]} {
    fail "$activity_file ends without its applying loop, so it may be cut off"
  }

  set pins_set 0
  set ports_set 0
  foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $key]} {
      sta::set_power_pin_activity $pin {*}[dict get $activity $key]
      incr pins_set
    }
  }
  foreach port [get_ports *] {
    set key [string map {\\ {} / .} [get_full_name $port]]
    if {[dict exists $activity $key]} {
      sta::set_power_input_port_activity $port {*}[dict get $activity $key]
      incr ports_set
    }
  }
  set pin_count  [llength [get_pins -hierarchical *]]
  set port_count [llength [get_ports *]]
  set entries    [dict size $activity]
  puts "activity $mode $corner: $entries entries from $activity_file (lines 1 to [expr {$loop_start - 1}])"
  puts "activity $mode $corner: $pins_set of $pin_count pins and $ports_set of $port_count ports got an activity"
  if {$pins_set + $ports_set != $entries} {
    fail "[expr {$entries - $pins_set - $ports_set}] activity entries name no pin or port of $final_netlist"
  }
}

# ----------------------------------------------------------------------
# Shift activity
# ----------------------------------------------------------------------

# No workload shifts the chains, so shift power is an estimate. The clocks
# and test controls come from the shift constraints. Every register output
# toggles at the stated rate, as random patterns do, and the logic behind it
# takes the rate by propagation. The tester holds the functional inputs and
# both resets, and the SRAMs are deselected with their outputs still.
if {$mode eq "shift"} {
  set shift_rate [setting_from_env POWER_SHIFT_ACTIVITY 0.5]
  set shift_period [expr {[sta::clock_min_period [sta::cmd_mode]] * 1e9}]

  # The timer counts the SRAMs as registers, so they are taken out here.
  set register_cells {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni $macro_masters} {
      lappend register_cells $cell
    }
  }
  set register_outputs [get_pins -of_objects $register_cells -filter "direction == output"]
  set_power_activity -pins $register_outputs -activity $shift_rate -duty 0.5

  set shift_inputs [get_ports scan_in*]
  set_power_activity -input_ports $shift_inputs -activity $shift_rate -duty 0.5
  set held_inputs 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[string match scan_in* $name] || $name in {scan_en test_mode}} {
      continue
    }
    set duty [expr {$name in {rst_n reg_rst_n} ? 1.0 : 0.0}]
    sta::set_power_input_port_activity $port 0.0 $duty
    incr held_inputs
  }

  set macro_pins 0
  foreach pattern {*_MEN *_WEN *_REN *_DOUT*} {
    foreach pin [get_pins -of_objects $macro_cells -filter "lib_pin_name =~ $pattern"] {
      sta::set_power_pin_activity $pin 0.0 0.0
      incr macro_pins
    }
  }
  puts [format "activity %s %s: %d register outputs at %.2f a %.1f ns cycle, %d scan inputs, %d held inputs, %d SRAM pins still" \
    $mode $corner [llength $register_outputs] $shift_rate $shift_period \
    [llength $shift_inputs] $held_inputs $macro_pins]
  if {[llength $register_outputs] == 0 || $macro_pins == 0} {
    fail "no register outputs or SRAM pins found for the shift activity"
  }
}

# ----------------------------------------------------------------------
# Power by part
# ----------------------------------------------------------------------

report_power > $out_dir/${mode}_$corner.rpt

set scene [sta::cmd_scene]
set parts [dict create cells {0 0 0 0} macros {0 0 0 0}]
foreach instance [sta::network_leaf_instances] {
  set part [expr {[get_property $instance ref_name] in $macro_masters ? "macros" : "cells"}]
  set figures [sta::instance_power $instance $scene]
  dict set parts $part [lmap sum [dict get $parts $part] figure $figures {expr {$sum + $figure}}]
}
dict for {part figures} $parts {
  puts [format "power %s %s %-6s %.6f %.6f %.6f %.6f" $mode $corner $part \
    {*}[lmap figure $figures {expr {$figure * 1000.0}}]]
}
