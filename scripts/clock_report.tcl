# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay, skew and sink slew
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_backend.tcl
source flow/clock_nets.tcl

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

set stage           [setting_from_env CLOCK_STAGE cts]
set insertion_limit [setting_from_env INSERTION_LIMIT $insertion_limit]
set skew_limit      [setting_from_env SKEW_LIMIT $skew_limit]

# ----------------------------------------------------------------------
# Slow and typical corners
# ----------------------------------------------------------------------

set typical_libs [concat [glob -nocomplain $view_dir/sg13g2_stdcell*typ_1p20V_25C*.lib] \
                         [glob -nocomplain $view_dir/RM_IHPSG13_*typ_1p20V_25C*.lib]]
if {[llength $slow_libs] != 3 || [llength $typical_libs] != 3} {
  fail "slow or typical Liberty missing in $view_dir"
}
if {![file exists $flow_out/$stage.odb]} {
  fail "no database $flow_out/$stage.odb"
}

define_corners slow typical
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $typical_libs {
  read_liberty -corner typical $lib
}
read_db $flow_out/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# A routed stage is timed on its sign-off extraction, max RC at the slow
# corner and nominal at the typical one.
if {$routed} {
  foreach {corner rc} {slow max typical nom} {
    set spef $flow_out/${stage}_rc/${level}_$rc.spef
    if {![file exists $spef]} {
      fail "no extraction $spef of the routed stage $stage"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "sign-off extraction"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# A sink is a clock pin of a flip-flop, latch or macro on the network.
proc clock_sinks {port} {
  set sinks {}
  foreach net [clock_network_nets [list $port]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_tree_cell $master] || [is_clock_gate $master]} {
        continue
      }
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insertion is the latest arrival and skew the spread of arrivals, both
# late at the slow corner with the SDC's derates. The spread so holds the
# tree alone, not the gap between the early and late derates.
foreach clock $clock_ports {
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    fail "clock $clock has no sinks"
  }
  set latest   -1e9
  set earliest 1e9
  set worst_slew 0.0
  set macros 0
  foreach iterm $sinks {
    set pin [get_pins [pin_name $iterm]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
      fail "no clock arrival at [pin_name $iterm]"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [pin_name $iterm]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [pin_name $iterm]
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [pin_name $iterm]
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    }
  }
  set skew [expr {$latest - $earliest}]
  dict set figures $clock [list $latest $earliest $skew $worst_slew [llength $sinks] $macros]
  puts [format "%-8s sinks %6d (macro pins %2d)" $clock [llength $sinks] $macros]
  puts [format "         insertion %6.3f ns  %s" $latest $latest_pin]
  puts [format "         earliest  %6.3f ns  %s" $earliest $earliest_pin]
  puts [format "         skew      %6.3f ns" $skew]
  puts [format "         slew slow %6.3f ns  %s" $worst_slew $worst_slew_pin]
}

# ----------------------------------------------------------------------
# Typical slew
# ----------------------------------------------------------------------

# Pin properties give the worst over corners, so the typical slew is read
# from the per-corner slew report of each sink.
proc typical_slew {pin} {
  sta::with_output_to_variable text {
    report_slews -scenes typical -digits 4 $pin
  }
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {[llength $values] == 0} {
    fail "no typical slew at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$values]
}

foreach clock $clock_ports {
  set worst 0.0
  set over  0
  foreach iterm [clock_sinks $clock] {
    set slew [typical_slew [get_pins [pin_name $iterm]]]
    if {$slew > $typical_slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [pin_name $iterm]
    }
  }
  puts [format "%-8s slew typical %6.3f ns  %s  (%d sinks over %.3f ns)" \
    $clock $worst $worst_pin $over $typical_slew_limit]
}

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

lassign [dict get $figures clk] latest earliest skew worst_slew
set verdict PASS
foreach {name value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit \
                                 "slow slew" $worst_slew $clock_slew] {
  set state ok
  if {$value > $limit} {
    set state OVER
    if {$name ne "slow slew"} {
      set verdict FAIL
    }
  }
  puts [format "clk %-10s %6.3f ns  limit %6.3f ns  %s" $name $value $limit $state]
}
puts "parasitics: $parasitics, stage $stage"
puts "clock_report: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
