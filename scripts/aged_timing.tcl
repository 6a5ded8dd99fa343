# ----------------------------------------------------------------------
# aged_timing.tcl
# Slow and fast corner slack under the aging derate
# ----------------------------------------------------------------------

source flow/settings.tcl

set parasitics    [setting_from_env AGED_PARASITICS extracted]
set signoff_out   [setting_from_env SIGNOFF_OUT     build/signoff/$level]
set final_netlist [setting_from_env AGED_NETLIST    $signoff_out/layout/final.v]
set spef_dir      [setting_from_env AGED_SPEF_DIR   $signoff_out/parasitics]
set placed_def    [setting_from_env AGED_DEF        build/$level/flow/place.def]
set constraints   [setting_from_env AGED_SDC_DIR    constraints]
set out_dir       [setting_from_env AGED_OUT        build/$level/netchecks/aged]
set modes         {func shift}
set threads       [setting_from_env NETCHECK_THREADS 4]
set late_cell     1.113

# Sign-off corner of each timing corner
set corners {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m40C
}

file mkdir $out_dir

# ----------------------------------------------------------------------
# One session for each mode
# ----------------------------------------------------------------------

# A mode's constraints cannot be taken back once read, so the script runs
# itself once for each mode and gathers the results.
if {![info exists ::env(AGED_MODE)]} {
  set failed {}
  foreach mode $modes {
    set ::env(AGED_MODE) $mode
    set log $out_dir/$mode.log
    set status [catch {exec [info nameofexecutable] -no_init -threads $threads -exit [info script] > $log 2>@1}]
    set handle [open $log r]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {[regexp {^(derate|slack|parasitics|MISS|Error)} $line]} {
        puts $line
      }
    }
    set rows [llength [regexp -all -inline -line "^slack $mode " $text]]
    if {$status || $rows != [dict size $corners]} {
      lappend failed $mode
    }
  }
  unset ::env(AGED_MODE)
  if {[llength $failed]} {
    puts "AGED TIMING FAIL: [join $failed {, }]"
    exit 1
  }
  puts "AGED TIMING PASS"
  exit 0
}

set mode $::env(AGED_MODE)
set misses 0
proc miss {message} {
  puts "MISS  $message"
  incr ::misses
}

# ----------------------------------------------------------------------
# Long-life view
# ----------------------------------------------------------------------

if {[llength $slow_libs] == 0 || [llength $fast_libs] == 0} {
  error "no slow or fast Liberty in $view_dir"
}
define_corners {*}[dict keys $corners]
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# ----------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------

# Before routing, the placed design with estimated wires stands in for the
# extracted one. Its clocks are still ideal.
if {$parasitics eq "extracted"} {
  if {![file exists $final_netlist]} {
    error "missing $final_netlist"
  }
  read_verilog $final_netlist
  link_design $design
  set ::clock_tree_built 1

  # The parasitics go in ahead of the constraints, because the port budgets
  # count from the register whose extracted clock arrival is nearest the
  # mean, and that register is chosen as the constraints are read.
  dict for {corner name} $corners {
    set spef $spef_dir/$name.spef
    if {![file exists $spef]} {
      error "missing $spef"
    }
    read_spef -corner $corner $spef
  }
  read_sdc $constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set annotation $out_dir/${mode}_annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set handle [open $annotation r]
  set unannotated [lsearch -all -inline -regexp [split [read $handle] "\n"] {^Found}]
  close $handle
  puts "parasitics $mode: extracted, $spef_dir, [join $unannotated {, }]"
} elseif {$parasitics eq "estimated"} {
  if {![file exists $placed_def]} {
    error "missing $placed_def"
  }
  read_def $placed_def
  read_sdc $constraints/$mode.sdc
  source $rc_script
  estimate_parasitics -placement
  puts "parasitics $mode: estimated from the placement of $placed_def, ideal clocks"
} else {
  error "AGED_PARASITICS must be extracted or estimated, not $parasitics"
}

# ----------------------------------------------------------------------
# Derates in force
# ----------------------------------------------------------------------

# The timer has no report of its derates, so they are read back from the
# constraints that it writes out.
set written $out_dir/${mode}_as_read.sdc
write_sdc -no_timestamp $written
set handle [open $written r]
set derate_lines [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\s*set_timing_derate}]
close $handle
foreach line $derate_lines {
  puts "derate $mode: [string trim $line]"
}
set late_cell_values {}
foreach line $derate_lines {
  if {[regexp -- {-late} $line] && [regexp -- {-cell_delay} $line]
      && [regexp {\s([0-9.]+)\s*$} $line -> value]} {
    lappend late_cell_values $value
  }
}
if {[llength $late_cell_values] == 0} {
  miss "$mode: no late cell derate in force"
}
foreach value $late_cell_values {
  if {abs($value - $late_cell) > 1e-6} {
    miss "$mode: late cell derate $value, not $late_cell"
  }
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

proc figure {value} {
  if {abs($value) > 1e10} {
    return "-"
  }
  return [format %.3f $value]
}

puts [format "slack %-6s %-16s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
dict for {corner name} $corners {
  set setup_worst [sta::worst_slack -max -corner $corner]
  set setup_total [sta::total_negative_slack -max -corner $corner]
  set hold_worst  [sta::worst_slack -min -corner $corner]
  set hold_total  [sta::total_negative_slack -min -corner $corner]
  puts [format "slack %-6s %-16s %10s %10s %10s %10s" $mode $name \
    [figure $setup_worst] [figure $setup_total] [figure $hold_worst] [figure $hold_total]]
  if {$setup_worst < 0} {
    miss "$mode $name: setup slack [figure $setup_worst] ns"
  }
  if {$hold_worst < 0} {
    miss "$mode $name: hold slack [figure $hold_worst] ns"
  }

  set report $out_dir/${mode}_$name.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end > $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} >> $report
}

if {$misses} {
  exit 1
}
