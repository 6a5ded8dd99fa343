# ----------------------------------------------------------------------
# check_views.tcl
# Port timing of the Liberty models against the routed netlist
# ----------------------------------------------------------------------

source flow/settings.tcl

set step       [setting_from_env CHECK_STEP   report]
set mode       [setting_from_env CHECK_MODE   func]
set corner     [setting_from_env CHECK_CORNER slow]
set views_dir  [setting_from_env CHECK_VIEWS  $flow_out/views]
set model_dir  [setting_from_env CHECK_MODELS $views_dir]
set check_dir  [setting_from_env CHECK_DIR    $flow_out/views_check]

# A model may read a port's slack at most 25 ps better than the routed
# netlist, half the 50 ps hold uncertainty, so that a model error can take
# no more than half the hold margin that the chip relies on. It may read
# it up to 50 ps worse, because the chip derates a model arc as one cell,
# the block's wires included, which costs margin but hides no miss.
set optimism   0.025
set pessimism  0.050

set modes      {func shift}
set corners {
  slow  {slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_125C  max}
  fast  {fast_1p32V_m40C  fast_1p32V_m40C  fast_1p32V_m55C  min}
}

file mkdir $check_dir

proc require {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

proc read_lines {path} {
  set handle [open [require $path] r]
  set text [read $handle]
  close $handle
  return [split $text \n]
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

proc corner_entry {index} {
  if {![dict exists $::corners $::corner]} {
    error "CHECK_CORNER must be one of [dict keys $::corners], not $::corner"
  }
  return [lindex [dict get $::corners $::corner] $index]
}

proc result_file {mode corner side} {
  return $::check_dir/${mode}_${corner}_$side.tsv
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The mode's constraints as written with the views, one command a line
proc sdc_commands {path} {
  set handle [open [require $path] r]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set commands {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  return $commands
}

# Port budgets count from the clock arrival at a register inside the
# block, which a model has no pin for. Both sides are therefore timed with
# that arrival, measured on the routed netlist, added into the delay
# itself. The early arrival serves an input's -min and an output's -max
# delay, the late one the other two, as the timer takes them. Sign-off
# also credits an output path with the clock path that it shares with that
# register, which no model can carry, so neither side gets that credit.
set reference_pattern {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}

proc anchored_delay {command arrivals} {
  if {![regexp $::reference_pattern $command -> name value before pin after]} {
    return $command
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock]} {
    error "no clock in: $command"
  }
  set side [regexp -inline -- {-(min|max)\M} "$before $after"]
  if {[llength $side] == 0 || ![dict exists $arrivals $pin]} {
    error "cannot anchor: $command"
  }
  lassign [dict get $arrivals $pin] early late
  set bound [lindex $side 1]
  if {$name eq "set_input_delay"} {
    set shift [expr {$bound eq "max" ? $late : $early}]
  } else {
    set shift [expr {$bound eq "max" ? -$early : -$late}]
  }
  return [format "%s %.6f %s%s" $name [expr {$value + $shift}] $before $after]
}

# ----------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------

proc worst_slack {paths} {
  set worst ""
  set other ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set other [list [get_full_name [get_property $path startpoint]] \
                      [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    return [list none -]
  }
  return [list [format %.6f $worst] [join $other " -> "]]
}

# One row a port and check on either side, and one a pair for any path
# from an input port straight to an output port.
proc port_rows {clock_ports} {
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    lappend rows [join [list port $name $direction] \t]
    if {$name in $clock_ports} {
      continue
    }
    foreach {side check} {max setup min hold} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        set label "input $check"
      } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        set label "output $check"
      }
      lappend rows [join [concat [list slack $name $label] [worst_slack $paths]] \t]
    }
  }
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay $side \
                 -group_path_count 10000 -endpoint_path_count 100]
    foreach path $paths {
      set pair "[get_full_name [get_property $path startpoint]]>[get_full_name [get_property $path endpoint]]"
      lappend rows [join [list slack $pair "through $check" \
        [format %.6f [get_property $path slack]] -] \t]
    }
  }
  return $rows
}

proc clock_ports {commands} {
  set found {}
  foreach command $commands {
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]} $command -> port]} {
      lappend found $port
    }
  }
  return $found
}

proc read_corner_libraries {} {
  set cell_view [corner_entry 1]
  set macro_view [corner_entry 2]
  set libs [concat [glob -nocomplain $::view_dir/sg13g2_stdcell_$cell_view.lib] \
                   [glob -nocomplain $::view_dir/RM_IHPSG13_*_$macro_view.lib]]
  if {[llength $libs] != 3} {
    error "expected the cell and two SRAM views of [corner_entry 0] in $::view_dir, found: $libs"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------
# Netlist side: routed netlist with its extraction
# ----------------------------------------------------------------------

if {$step eq "netlist"} {
  set commands [sdc_commands $views_dir/${level}_$mode.sdc]
  read_corner_libraries
  read_verilog [require $views_dir/$level.v]
  link_design $design
  read_spef [require $views_dir/${level}_[corner_entry 3].spef]

  # Everything but the referenced port delays first, to measure the
  # reference registers' clock arrival.
  set base {}
  set referenced {}
  set arrivals {}
  foreach command $commands {
    if {[regexp $reference_pattern $command -> name value before pin]} {
      lappend referenced $command
      dict set arrivals $pin {}
    } else {
      lappend base $command
    }
  }
  write_lines $check_dir/${mode}_${corner}_base.sdc $base
  read_sdc $check_dir/${mode}_${corner}_base.sdc

  set rows {}
  foreach pin [dict keys $arrivals] {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no rising clock arrival at $pin: $text"
    }
    dict set arrivals $pin [list $early $late]
    lappend rows [join [list anchor $clock $pin $early $late] \t]
  }

  set anchored [lmap command $referenced {anchored_delay $command $arrivals}]
  write_lines $check_dir/${mode}_${corner}_delays.sdc $anchored
  read_sdc $check_dir/${mode}_${corner}_delays.sdc

  # Exceptions between inner registers, which the model leaves out
  proc exception_row {name args} {
    set ends {}
    set options [list -path_delay max -group_path_count 1]
    foreach option {-from -to} {
      set index [lsearch -exact $args $option]
      if {$index < 0} {
        continue
      }
      set objects [lindex $args [incr index]]
      lappend options $option $objects
      set first [get_full_name [lindex $objects 0]]
      lappend ends [format "%s %s%s" [string range $option 1 end] $first \
        [expr {[llength $objects] > 1 ? " and [expr {[llength $objects] - 1}] more" : ""}]]
    }
    set slack -
    if {$name eq "set_max_delay"} {
      set slack [lindex [worst_slack [find_timing_paths {*}$options]] 0]
    }
    set summary "$name [join [lsearch -all -inline -regexp $args {^-(hold|setup|ignore_clock_latency)$}]] [join $ends {, }]"
    return [join [list left_out [string trim $summary] $slack] \t]
  }
  foreach command $base {
    if {[regexp {^(set_max_delay|set_false_path|set_min_delay|set_multicycle_path) (.*)$} $command -> name arguments]
        && [regexp {get_cells|get_pins|get_nets} $command]} {
      lappend rows [eval [list exception_row $name] $arguments]
    }
  }

  # A bound that ignores clock latency, from a port to its synchronizers.
  # The model folds the clock latency into that port's arc, so it can't
  # carry the bound, and the port's row is listed instead of judged.
  foreach command $base {
    if {[regexp {^set_max_delay .*-ignore_clock_latency} $command]
        && ![regexp {get_cells|get_pins|get_nets} $command]} {
      foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
        lappend rows [join [list bound $port] \t]
      }
    }
  }

  # Model side constraints
  set model_commands {}
  foreach command [concat $base $anchored] {
    if {[regexp {^current_design\M} $command]
        || [regexp {get_cells|get_pins|get_nets} $command]} {
      continue
    }
    lappend model_commands $command
  }
  write_lines $check_dir/${mode}_${corner}_model.sdc $model_commands

  lappend rows {*}[port_rows [clock_ports $commands]]
  write_lines [result_file $mode $corner netlist] $rows
  puts "netlist side of $mode at $corner: [llength $rows] rows"
  exit
}

# ----------------------------------------------------------------------
# Model side: the Liberty model as a black box in a wrapper
# ----------------------------------------------------------------------

if {$step eq "model"} {
  set model [require $model_dir/${level}_${mode}_[corner_entry 0].lib]
  set cell_view [corner_entry 1]
  read_liberty [require $view_dir/sg13g2_stdcell_$cell_view.lib]
  read_liberty $model

  # Wrapper ports from the model's pins, so that a pin missing from the
  # model is missing from the wrapper too.
  set directions {}
  set pin ""
  foreach line [read_lines $model] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> base index
      dict lappend directions $base [list $direction $index]
      set pin ""
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $directions {
    set direction [lindex $bits 0 0]
    set indices [lmap bit $bits {lindex $bit 1}]
    if {[lindex $indices 0] eq ""} {
      lappend declarations "  $direction $base;"
    } else {
      set indices [lsort -integer $indices]
      if {[lindex $indices end] - [lindex $indices 0] + 1 != [llength $indices]} {
        error "bus $base of $model lacks bits: it has only $indices"
      }
      lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    }
    lappend connections "    .$base\($base\)"
  }
  set wrapper $check_dir/${mode}_${corner}_wrapper.v
  write_lines $wrapper [list \
    "module ${design}_wrapper ([join [dict keys $directions] {, }]);" \
    {*}$declarations \
    "  $design u_block (" \
    [join $connections ",\n"] \
    "  );" \
    "endmodule"]
  read_verilog $wrapper
  link_design ${design}_wrapper

  set model_sdc [require $check_dir/${mode}_${corner}_model.sdc]
  read_sdc $model_sdc
  set rows [port_rows [clock_ports [sdc_commands $model_sdc]]]
  write_lines [result_file $mode $corner model] $rows
  puts "model side of $mode at $corner: [llength $rows] rows"
  exit
}

# ----------------------------------------------------------------------
# Report: both sides at both corners
# ----------------------------------------------------------------------

if {$step ne "report"} {
  error "CHECK_STEP must be netlist, model or report, not $step"
}

proc read_result {path} {
  set result [dict create ports {} slack {} anchor {} left_out {} bound {}]
  foreach line [read_lines $path] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      port     { dict set result ports [lindex $fields 1] [lindex $fields 2] }
      slack    { dict set result slack [lrange $fields 1 2] [lrange $fields 3 4] }
      anchor   { dict set result anchor [lindex $fields 2] [lreplace [lrange $fields 1 end] 1 1] }
      left_out { dict lappend result left_out [lrange $fields 1 2] }
      bound    { dict lappend result bound [lindex $fields 1] }
      default  { error "unparsed line in $path: $line" }
    }
  }
  return $result
}

proc in_ns {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.3f $value]
}

set table {}
set misses 0
set header [format "%-6s %-5s %-16s %-15s %10s %10s %10s  %s" \
  mode corner port check model netlist difference verdict]
lappend table $header [string repeat - [string length $header]]
set notes {}

foreach mode $modes {
  foreach corner [dict keys $corners] {
    set netlist [read_result [result_file $mode $corner netlist]]
    set model [read_result [result_file $mode $corner model]]

    dict for {pin entry} [dict get $netlist anchor] {
      lassign $entry clock early late
      lappend notes [format "%-6s %-5s budgets of %s count from %s, early %.3f ns, late %.3f ns" \
        $mode $corner $clock $pin $early $late]
    }
    foreach entry [dict get $netlist left_out] {
      lassign $entry summary slack
      lappend notes [format "%-6s %-5s not in the model, netlist slack %s: %s" \
        $mode $corner $slack $summary]
    }

    # Ports that one side lacks
    set ports [lsort -unique [concat [dict keys [dict get $netlist ports]] [dict keys [dict get $model ports]]]]
    foreach port $ports {
      foreach side {netlist model} {
        if {![dict exists [set $side] ports $port]} {
          lappend table [format "%-6s %-5s %-16s %-15s %10s %10s %10s  %s" \
            $mode $corner $port port - - - "MISS, not in the $side"]
          incr misses
        }
      }
    }

    set keys [lsort -unique [concat [dict keys [dict get $netlist slack]] [dict keys [dict get $model slack]]]]
    foreach key $keys {
      lassign $key port check
      set netlist_slack [expr {[dict exists $netlist slack $key] ? [lindex [dict get $netlist slack $key] 0] : "none"}]
      set model_slack [expr {[dict exists $model slack $key] ? [lindex [dict get $model slack $key] 0] : "none"}]
      set difference -
      if {$netlist_slack eq "none" && $model_slack eq "none"} {
        set verdict "untimed on both"
      } elseif {$netlist_slack eq "none" || $model_slack eq "none"} {
        set verdict "MISS, timed on one side"
        incr misses
      } else {
        set difference [expr {$model_slack - $netlist_slack}]
        if {$port in [dict get $netlist bound] && $check eq "input setup"} {
          set verdict "listed, bound without clock latency"
          lappend notes [format "%-6s %-5s %s reads %.3f ns apart, because the model folds the clock latency into its arc" \
            $mode $corner $port $difference]
        } elseif {$difference > $optimism || $difference < -$pessimism} {
          set verdict MISS
          incr misses
        } else {
          set verdict ok
        }
        set difference [format %.3f $difference]
      }
      lappend table [format "%-6s %-5s %-16s %-15s %10s %10s %10s  %s" $mode $corner $port $check \
        [in_ns $model_slack] [in_ns $netlist_slack] $difference $verdict]
    }
  }
}

set summary [format "%d rows, %d misses, tolerance %.3f ns optimistic and %.3f ns pessimistic" \
  [expr {[llength $table] - 2}] $misses $optimism $pessimism]
write_lines $check_dir/views_check.txt [concat $table {""} $notes [list "" $summary]]
puts [join $table \n]
puts ""
puts [join $notes \n]
puts ""
foreach line $table {
  if {[string match "*MISS*" $line]} {
    puts $line
  }
}
puts $summary
if {$misses > 0} {
  exit 1
}
