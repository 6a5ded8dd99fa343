# ----------------------------------------------------------------------
# reset_race.tcl
# Register reset race between record mask and abort
# ----------------------------------------------------------------------

source flow/settings.tcl

set layout_dir    [setting_from_env RACE_LAYOUT_DIR   build/$level/flow]
set race_netlist  [setting_from_env RACE_NETLIST      $layout_dir/leine_acq.v]
set spef_dir      [setting_from_env RACE_SPEF_DIR     $layout_dir/final_rc]
set constraints   [setting_from_env RACE_SDC          constraints/func.sdc]
set out_dir       [setting_from_env RACE_OUT          build/$level/netchecks/reset_race]
set threads       [setting_from_env RACE_THREADS      1]
set period        8.0

# Library corner and extraction corner of each timing corner
set corners {
  slow  {slow_1p08V_125C max}
  fast  {fast_1p32V_m40C min}
}

file mkdir $out_dir

# ----------------------------------------------------------------------
# One session for each corner
# ----------------------------------------------------------------------

if {![info exists ::env(RACE_CORNER)]} {
  set report {}
  set failed {}
  foreach corner [dict keys $corners] {
    set ::env(RACE_CORNER) $corner
    set log $out_dir/$corner.log
    set status [catch {exec [info nameofexecutable] -no_init -threads $threads -exit [info script] > $log 2>@1}]
    set handle [open $log r]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {[regexp {^(run|parasitics|path|window|Error)} $line]} {
        lappend report $line
      }
    }
    set windows [llength [regexp -all -inline -line "^window $corner " $text]]
    if {$status || $windows != 4} {
      lappend failed $corner
    }
  }
  unset -nocomplain ::env(RACE_CORNER)

  # A window at or below zero means that no edge takes the cleared mask
  # into cand_masked ahead of the abort. The bound takes each delay at its
  # own worst derate.
  lappend report "" [format "%-10s %-6s %-8s %14s %14s %10s" level corner channel "window (ps)" "bound (ps)" "of cycle"]
  set widest -1e9
  foreach line $report {
    if {[regexp {^window (\S+) (\S+) same (\S+) bound (\S+)} $line -> corner channel same bound]} {
      lappend rows [format "%-10s %-6s %-8s %14.0f %14.0f %9.2f%%" $level $corner $channel \
        [expr {$same * 1000}] [expr {$bound * 1000}] [expr {100 * $bound / $period}]]
      set widest [expr {max($widest, $bound)}]
    }
  }
  if {[info exists rows]} {
    lappend report {*}$rows
  }
  if {[llength $failed]} {
    lappend report "RESET RACE ERROR: no figures for [join $failed {, }]"
  } elseif {$widest > 0} {
    lappend report [format "window open: a reset can clear cand_masked at an edge ahead of the abort for up to %.0f ps of the %.0f ns cycle" \
      [expr {$widest * 1000}] $period]
  } else {
    lappend report [format "window closed: the abort is taken at or before the edge at which cand_masked takes the cleared mask, with %.0f ps to spare" \
      [expr {-$widest * 1000}]]
  }

  set handle [open $out_dir/reset_race.txt w]
  puts $handle [join $report "\n"]
  close $handle
  puts [join $report "\n"]
  exit [expr {[llength $failed] ? 1 : 0}]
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

# ----------------------------------------------------------------------
# Reset source and endpoints
# ----------------------------------------------------------------------

proc one_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "pin $name matches [llength $pins] pins, not 1"
  }
  return $pins
}

set reset_port [get_ports -quiet [setting_from_env RACE_RESET_PORT reg_rst_n]]
if {[llength $reset_port] != 1} {
  error "reset port [setting_from_env RACE_RESET_PORT reg_rst_n] not found"
}
set sync_name   [setting_from_env RACE_SYNC_CELL  {u_cfg_rst_sync.stage2_q$_DFF_PN0_}]
set abort_name  [setting_from_env RACE_ABORT_CELL {u_sequencer.scan_abort$_DFF_PP0_}]
set chmask_pattern [setting_from_env RACE_CHMASK_CELLS {u_cfg.chmask[*]*}]

set sync_clear  [one_pin $sync_name/RESET_B]
set sync_output [one_pin $sync_name/Q]
set abort_d     [one_pin $abort_name/D]
set abort_clock [one_pin $abort_name/CLK]

# The CHMASK registers, cleared through D, with no clear pin
set chmask_cells [lsort [lmap cell [get_cells -quiet $chmask_pattern] {get_full_name $cell}]]
if {[llength $chmask_cells] != 4} {
  error "$chmask_pattern matches [llength $chmask_cells] registers, not 4"
}
foreach name $chmask_cells {
  set clear [get_pins -quiet $name/RESET_B]
  if {[llength $clear]} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $clear] -filter "direction == output"]
    set masters [lsort -unique [lmap pin $drivers {get_property [get_cells -of_objects $pin] ref_name}]]
    if {$masters ne "sg13g2_tiehi"} {
      error "$name has its clear pin on [join $masters {, }], so CHMASK is not cleared through D alone"
    }
  }
}

# ----------------------------------------------------------------------
# Early arrivals
# ----------------------------------------------------------------------

# Assertion of a reset input has a false hold path in the constraints.
# It is replaced by a zero minimum delay so that the early arrivals of
# the assertion are reported, and the assertion is timed through the
# clear arc of the synchronizer.
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
set_min_delay 0 -ignore_clock_latency -from $reset_port
set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------
# Reset paths
# ----------------------------------------------------------------------

# Delay from the clear at the synchronizer to an endpoint, its check
# margin and the clock arrival at the endpoint's register
proc reset_path {analysis label through endpoint clock_pin} {
  global reset_port sync_clear sync_output corner unannotated
  lassign $endpoint edge pin
  set ends [find_timing_paths -path_delay $analysis -from $reset_port \
    -fall_through $sync_output {*}$through -${edge}_to $pin]
  if {[llength $ends] != 1} {
    error "$corner $analysis: no reset path to $label"
  }
  set path_end [lindex $ends 0]
  set start {}
  foreach point [get_property $path_end points] {
    set point_name [get_property [get_property $point pin] full_name]
    if {[dict exists $unannotated $point_name]} {
      error "$corner $analysis: path to $label has no parasitics at $point_name"
    }
    if {$point_name eq [get_property $sync_clear full_name]} {
      set start [get_property $point arrival]
    }
  }
  if {$start eq ""} {
    error "$corner $analysis: path to $label misses [get_property $sync_clear full_name]"
  }
  set delay [expr {[$path_end data_arrival_time] * 1e9 - $start}]
  set margin [expr {[$path_end margin] * 1e9}]
  set clock [get_property $clock_pin arrival_${analysis}_rise]
  if {![string is double -strict $clock]} {
    error "$corner $analysis: no clock arrival at [get_property $clock_pin full_name]"
  }
  set check [expr {$analysis eq "max" ? "setup" : "hold"}]
  puts [format "path %s %-8s %s delay %.4f %s %.4f clock %.4f  %s" $corner $label $analysis \
    $delay $check $margin $clock [get_property $pin full_name]]
  return [list $delay $margin $clock]
}

# The abort rises on the assertion, a mask bit falls.
foreach analysis {max min} {
  set abort($analysis) [reset_path $analysis abort {} [list rise $abort_d] $abort_clock]
}

# The register reset clears a CHMASK bit at the edge that takes its D,
# and cand_masked takes the cleared bit one edge later. A record of a
# masked channel escapes only if the abort register misses both edges,
# so the window is one cycle shorter than the difference of the paths.
foreach chmask_name $chmask_cells {
  set chmask_d [one_pin $chmask_name/D]
  set chmask_clock [one_pin $chmask_name/CLK]
  set bit [lindex [regexp -inline {\[(\d)\]} $chmask_name] 1]
  foreach analysis {max min} {
    set mask($analysis) [reset_path $analysis chmask$bit {} [list fall $chmask_d] $chmask_clock]
  }

  lassign $abort(max) abort_late setup abort_clock_late
  lassign $abort(min) - - abort_clock_early
  lassign $mask(max) mask_late - mask_clock_late
  lassign $mask(min) mask_early hold
  set same  [expr {($abort_late - $abort_clock_late) - ($mask_late - $mask_clock_late) + $setup + $hold - $period}]
  set bound [expr {($abort_late - $abort_clock_early) - ($mask_early - $mask_clock_late) + $setup + $hold - $period}]
  puts [format "window %s chmask%d same %.4f bound %.4f" $corner $bit $same $bound]
}
