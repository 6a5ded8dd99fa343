# ----------------------------------------------------------------------
# eco.tcl
# Incremental repair or listed edits on the routed design
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/settings_backend.tcl
source flow/clock_nets.tcl

set base  [setting_from_env ECO_BASE route]
set edits [setting_from_env ECO_EDITS ""]
set ::clock_tree_built 1
read_stage $base
set block [ord::get_db_block]

set_routing_layers -signal $route_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_net_routing -layers $trunk_layers [get_nets [lmap net [trunk_nets] {$net getName}]]
source $trunk_rule_file

# Sign-off's extraction of the routed DEF, with the slow corner at max RC
# and the fast corner at min RC. Nets that the edits change are timed on
# estimates until the final extraction.
proc read_parasitics {folder} {
  foreach {corner rc} {slow max fast min} {
    set spef $folder/${::level}_$rc.spef
    if {![file exists $spef]} {
      error "missing $spef"
    }
    read_spef -corner $corner $spef
  }
}
read_parasitics $flow_out/${base}_rc

proc report_slack {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
  set tns   [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  puts [format "%-16s setup WNS %7.3f  TNS %10.3f  hold WNS %7.3f" $label $setup $tns $hold]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-16s %-4s setup WNS %7.3f  hold WNS %7.3f" "" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}
report_slack "before"

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# repair_design leaves clock nets alone. A clock pin over its slew limit
# has its driver grown to the next clock cell. Where the driver is
# already the largest, a copy of the driver, on the same input net, is
# placed among the pins over the limit and drives them, so their branch
# keeps one buffer stage and the skew holds (leine_acq8: three leaf
# buffers at 0.41 to 0.46 ns behind a buf_16 that spans 1.9 mm; a buffer
# in series there raised the skew from under 0.6 to 0.655 ns).
proc repair_clock_slew {pass} {
  global clock_cells flow_out
  set report $flow_out/eco_clock_slew.rpt
  report_check_types -max_slew -violators > $report
  set handle [open $report r]
  set lines [split [read $handle] "\n"]
  close $handle
  set over {}
  foreach line $lines {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins $pin_name]]
      if {[llength $net] && [string match clknet_* [get_full_name $net]]} {
        dict lappend over [get_full_name $net] $pin_name
      }
    }
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set largest [lindex $clock_cells end]
  dict for {net_name pins} $over {
    set net [$block findNet $net_name]
    set driver [$net getFirstDriverInst]
    set master [[$driver getMaster] getName]
    set index [lsearch -exact $clock_cells $master]
    if {$index >= 0 && $master ne $largest} {
      set bigger [lindex $clock_cells [expr {$index + 1}]]
      puts "eco: pass $pass, clock net $net_name: [llength $pins] pins over, [$driver getName] resized to $bigger"
      replace_cell [$driver getName] $bigger
      continue
    }
    set x 0
    set y 0
    set loads {}
    foreach pin_name $pins {
      set split [string last / $pin_name]
      set iterm [[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] \
        findITerm [string range $pin_name [expr {$split + 1}] end]]
      lassign [$iterm getAvgXY] - px py
      incr x $px
      incr y $py
      lappend loads $iterm
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set input  [[$driver findITerm A] getNet]
    set copy   [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_eco$pass"]
    set output [odb::dbNet_create $block "${net_name}_eco$pass"]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "eco: pass %d, clock net %s: %d pins over, %s copied to %s at %.1f %.1f to drive them" \
      $pass $net_name [llength $pins] [$driver getName] [$copy getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }

  # A new trunk net takes the trunk rule and layers, as the tree's own do.
  foreach net [trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      puts "eco: pass $pass, trunk rule given to [$net getName]"
      assign_ndr -ndr $::trunk_rule_name -net [$net getName]
      set_net_routing -layers $::trunk_layers [get_nets [$net getName]]
    }
  }
}

# The incremental route of the repaired nets can detour a net that it
# routes again far enough to break its slew limit (leine_acq, 1.36 ns
# at a lane register). Such nets are repaired on the new extraction and
# routed again, at most twice, and the stage fails if any is left.
set eco_passes [expr {$edits eq "" ? 3 : 1}]
set eco_pass 1
while 1 {
  # Trunk nets keep to their layers in every pass, new ones included. A
  # trunk net that a second pass routed again took a TopMetal1 run.
  set_net_routing -layers $trunk_layers [get_nets [lmap net [trunk_nets] {$net getName}]]

  # Cells as they stand, to find what the edits add, resize or move
  array unset before
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  if {$edits ne ""} {
    source $edits
  } elseif {$eco_pass == 1} {
    repair_design -slew_margin $slew_margin
    repair_clock_slew $eco_pass
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
  } else {
    # A grown or copied clock driver moves clock arrivals, so setup and
    # hold are repaired again behind it.
    repair_design -slew_margin $slew_margin
    repair_clock_slew $eco_pass
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Repair can split an input port's net and leave registers on the port
  # itself (rst_n and reg_rst_n of the eight-lane 1.2 layout), which fails
  # sign-off's port buffer check, so such a net gets one buffer at its pin.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
        incr bare
      }
    }
    if {$bare == 0} {
      continue
    }
    set loads [$net getITerms]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
    puts "eco: port [$bterm getName] given a buffer, [llength $loads] loads"
  }

  # Only new and resized cells may move, so the rest stay locked while the
  # placement is legalized.
  set changed {}
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Wires of every net at a changed or moved cell are routed again.
  array unset touched
  array set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [lindex $before($name) 1] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set touched([$net getName]) $net
      }
    }
  }
  foreach name [array names touched] {
    set wire [$touched($name) getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added 0
  foreach inst $changed {
    if {![info exists before([$inst getName])]} {
      incr added
    }
  }
  # The router tapers a trunk net to the default width where the wide wire
  # did not fit. Such nets are routed again, ahead of the others.
  source $trunk_rule_file
  set trunk_widths {}
  foreach {layer width} $trunk_rule_width {
    dict set trunk_widths $layer [expr {round($width * [$block getDbUnitsPerMicron])}]
  }
  set tapered [tapered_trunks [trunk_nets] $trunk_widths]
  foreach net $tapered {
    set touched([$net getName]) $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: pass $eco_pass, $added cells added, [expr {[llength $changed] - $added}] resized, [array size touched] nets to route again"
  puts "eco: [llength $tapered] tapered trunk nets to route again: [lmap net $tapered {$net getName}]"

  global_route -end_incremental

  # ----------------------------------------------------------------------
  # Fill and detailed route
  # ----------------------------------------------------------------------

  # The router cures antennas on the rerouted nets itself.
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -first_nets [lmap net $tapered {$net getName}] -output_drc $flow_out/eco_drc.rpt -verbose 1
  set still [tapered_trunks [trunk_nets] $trunk_widths]
  puts "eco: [llength $still] trunk nets tapered after the route: [lmap net $still {$net getName}]"

  # A net that the router tapers again jogs beside a grid via or stripe
  # that leaves no room for the wide wire (leine_acq, 0.8 um from a Metal5
  # grid via). Each narrow run is fenced, 0.3 um round it on its layer, the
  # net is routed again around the fences, and the fences are removed.
  if {[llength $still]} {
    set tech   [ord::get_db_tech]
    set margin [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
    set fences {}
    foreach net $still {
      foreach run [narrow_trunk_runs $net $trunk_widths] {
        lassign $run layer x0 y0 x1 y1
        puts "eco: fence on $layer at [expr {double($x0) / [$block getDbUnitsPerMicron]}] [expr {double($y0) / [$block getDbUnitsPerMicron]}] um for [$net getName]"
        lappend fences [odb::dbObstruction_create $block [$tech findLayer $layer] \
          [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      }
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -first_nets [lmap net $still {$net getName}] -output_drc $flow_out/eco_drc.rpt -verbose 1
    foreach fence $fences {
      odb::dbObstruction_destroy $fence
    }
    set still [tapered_trunks [trunk_nets] $trunk_widths]
    puts "eco: [llength $still] trunk nets tapered after the fenced route: [lmap net $still {$net getName}]"
  }
  check_antennas -report_file $flow_out/eco_antenna.rpt

  save_stage eco
  write_def $flow_out/eco.def
  write_verilog $flow_out/eco.v

  # ----------------------------------------------------------------------
  # Final timing
  # ----------------------------------------------------------------------

  # The ECO's own DEF is extracted again, by the script that the routed
  # design and the hand-off views take.
  set env(EXTRACT_DEF) $flow_out/eco.def
  set env(EXTRACT_DIR) $flow_out/eco_rc
  file delete -force $flow_out/eco_rc
  if {[catch {exec openroad -no_init -threads [thread_count] -exit flow/extract.tcl \
                > $flow_out/eco_rc.log 2>@1} message]} {
    puts $message
    error "extraction of $flow_out/eco.def failed, see $flow_out/eco_rc.log"
  }
  read_parasitics $flow_out/eco_rc
  report_slack "after"

  set over_slew [sta::max_slew_violation_count]
  set over_cap  [sta::max_capacitance_violation_count]
  puts "eco: pass $eco_pass, $over_slew pins over their slew limit, $over_cap over their capacitance limit"
  if {($over_slew == 0 && $over_cap == 0) || $eco_pass == $eco_passes} {
    break
  }
  incr eco_pass
}
if {$over_slew || $over_cap} {
  report_check_types -max_slew -max_capacitance -violators
  error "eco: $over_slew slew and $over_cap capacitance violations left after $eco_pass passes"
}

set report $flow_out/eco.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
set handle [open $report a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $handle [format "worst slack %s %s %.3f" $check $corner [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
  }
}
close $handle
report_checks -path_delay max -group_path_count 10 -format end -scenes slow >> $report
report_checks -path_delay min -group_path_count 10 -format end -scenes fast >> $report
