# ----------------------------------------------------------------------
# reset_race.tcl
# Reset paths of the clk synchronizers on the routed layout
# ----------------------------------------------------------------------
# In clk both resets assert and release at a clk edge, and every register
# takes them through D, so each path from a synchronizer's last stage is
# an ordinary single-cycle path.

source flow/settings.tcl

set layout_dir    [setting_from_env RACE_LAYOUT_DIR   build/$level/flow]
set race_netlist  [setting_from_env RACE_NETLIST      $layout_dir/leine_acq.v]
set spef_dir      [setting_from_env RACE_SPEF_DIR     $layout_dir/final_rc]
set constraints   [setting_from_env RACE_SDC          constraints/func.sdc]
set out_dir       [setting_from_env RACE_OUT          build/$level/netchecks/reset_race]
set threads       [setting_from_env RACE_THREADS      1]

# Library corner and extraction corner of each timing corner
set corners {
  slow  {slow_1p08V_125C max}
  fast  {fast_1p32V_m40C min}
}

# Synchronizer last stages and the named endpoints of the register reset
set syncs {
  cfg_rst_n  u_cfg_rst_sync.stage2_q*
  core_rst_n u_core_rst_sync.stage2_q*
}
set named_endpoints {
  scan_abort u_sequencer.scan_abort*
  chmask     u_cfg.chmask[*]*
}

file mkdir $out_dir

# ----------------------------------------------------------------------
# One session for each corner, then the table
# ----------------------------------------------------------------------

if {![info exists ::env(RACE_CORNER)]} {
  set report {}
  set failed {}
  set rows {}
  set worst 1e9
  foreach corner [dict keys $corners] {
    set ::env(RACE_CORNER) $corner
    set log $out_dir/$corner.log
    set status [catch {exec [info nameofexecutable] -no_init -threads $threads -exit [info script] > $log 2>@1}]
    set handle [open $log r]
    set text [read $handle]
    close $handle
    set lines 0
    foreach line [split $text "\n"] {
      if {[regexp {^(run|parasitics|Error)} $line]} {
        lappend report $line
      }
      if {[regexp {^slack (\S+) (\S+) (\S+) (\S+) (\S+)\s+(\S+)} $line -> c from to check slack pin]} {
        incr lines
        lappend rows [format "%-6s %-11s %-11s %-6s %10.0f  %s" $c $from $to $check [expr {$slack * 1000}] $pin]
        set worst [expr {min($worst, $slack)}]
      }
    }
    # Two synchronizers and the abort and four CHMASK bits, each for setup and hold
    if {$status || $lines != 14} {
      lappend failed $corner
    }
  }
  unset -nocomplain ::env(RACE_CORNER)

  lappend report "" [format "%-6s %-11s %-11s %-6s %10s  %s" corner from to check "slack (ps)" endpoint]
  lappend report {*}$rows ""
  if {[llength $failed]} {
    lappend report "reset_race: ERROR no complete figures for [join $failed {, }]"
  } elseif {$worst <= 0} {
    lappend report [format "reset_race: FAIL a reset path misses its edge by %.0f ps" [expr {-$worst * 1000}]]
  } else {
    lappend report [format "reset_race: PASS every path from both synchronizers meets its edge, with at least %.0f ps" \
      [expr {$worst * 1000}]]
  }

  set handle [open $out_dir/reset_race.txt w]
  puts $handle [join $report "\n"]
  close $handle
  puts [join $report "\n"]
  exit [expr {[llength $failed] || $worst <= 0 ? 1 : 0}]
}

set corner $::env(RACE_CORNER)
if {![dict exists $corners $corner]} {
  error "RACE_CORNER must be one of [dict keys $corners], not $corner"
}
lassign [dict get $corners $corner] library_corner rc

# ----------------------------------------------------------------------
# Long-life view, design and parasitics
# ----------------------------------------------------------------------

set libs [concat [glob -nocomplain $view_dir/sg13g2_stdcell*$library_corner*.lib] \
                 [glob -nocomplain $view_dir/RM_IHPSG13_*[string map {m40C m55C} $library_corner]*.lib]]
if {[llength $libs] != 3} {
  error "expected 3 Liberty views of $library_corner in $view_dir, found [llength $libs]"
}
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

set spef $spef_dir/${level}_$rc.spef
foreach file [list $race_netlist $spef $constraints] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
read_verilog $race_netlist
link_design $design
set ::clock_tree_built 1
read_spef $spef
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "run $corner: $library_corner, $race_netlist, $spef, $constraints"

set annotation $out_dir/${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation r]
set annotation_lines [split [read $handle] "\n"]
close $handle
set unannotated {}
foreach line $annotation_lines {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    dict set unannotated $pin 1
  }
}
puts "parasitics $corner: [join [lsearch -all -inline -regexp $annotation_lines {^Found}] {, }]"

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "$pattern matches [llength $cells] cells, not 1"
  }
  return [lindex $cells 0]
}

# A synchronizer's last stage must have no clear of its own, so that it
# asserts as well as releases at a clk edge.
proc check_no_clear {cell} {
  set clear [get_pins -quiet [get_full_name $cell]/RESET_B]
  if {[llength $clear]} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $clear] -filter "direction == output"]
    set masters [lsort -unique [lmap pin $drivers {get_property [get_cells -of_objects $pin] ref_name}]]
    if {$masters ne "sg13g2_tiehi"} {
      error "[get_full_name $cell] has its clear pin on [join $masters {, }], so it does not assert at a clk edge"
    }
  }
}

# The worst path of one analysis, checked for parasitics on every point
proc worst_path {analysis args} {
  global corner unannotated
  set ends [find_timing_paths -path_delay $analysis -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    error "$corner $analysis: no path for $args"
  }
  set path_end [lindex $ends 0]
  foreach point [get_property $path_end points] {
    set point_name [get_property [get_property $point pin] full_name]
    if {[dict exists $unannotated $point_name]} {
      error "$corner $analysis: path $args has no parasitics at $point_name"
    }
  }
  return $path_end
}

proc slack_line {from to analysis path_end} {
  global corner
  set check [expr {$analysis eq "max" ? "setup" : "hold"}]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    error "$corner $analysis: no slack from $from to $to"
  }
  puts [format "slack %s %s %s %s %.4f  %s" $corner $from $to $check $slack \
    [get_full_name [get_property $path_end endpoint]]]
}

foreach {name pattern} $syncs {
  set cell [one_cell $pattern]
  check_no_clear $cell
  foreach analysis {max min} {
    slack_line $name all $analysis [worst_path $analysis -from $cell]
  }
}

set cfg_sync [one_cell [dict get $syncs cfg_rst_n]]
set abort_cell [one_cell [dict get $named_endpoints scan_abort]]
set chmask_cells [get_cells -quiet [dict get $named_endpoints chmask]]
if {[llength $chmask_cells] != 4} {
  error "[dict get $named_endpoints chmask] matches [llength $chmask_cells] registers, not 4"
}
foreach analysis {max min} {
  slack_line cfg_rst_n scan_abort $analysis \
    [worst_path $analysis -from $cfg_sync -to [get_pins [get_full_name $abort_cell]/D]]
}
foreach cell $chmask_cells {
  set bit [lindex [regexp -inline {\[(\d)\]} [get_full_name $cell]] 1]
  foreach analysis {max min} {
    slack_line cfg_rst_n chmask$bit $analysis \
      [worst_path $analysis -from $cfg_sync -to [get_pins [get_full_name $cell]/D]]
  }
}
