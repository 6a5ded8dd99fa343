# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, trunk rule and post-tree repair
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/settings_backend.tcl
source flow/clock_nets.tcl

read_stage place
set_routing_layers -signal $route_layers -clock $trunk_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------

source $trunk_rule_file
create_ndr -name $trunk_rule_name -width $trunk_rule_width -spacing $trunk_rule_spacing

# ----------------------------------------------------------------------
# Clock gate outputs
# ----------------------------------------------------------------------

# A gate with more than four flip-flops drives one buffer, and the tree
# is built behind that buffer. The gate's own output then stays short.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![is_clock_gate [$inst getMaster]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL" || [llength [$gclk getITerms]] - 1 <= $gate_fanout} {
    continue
  }
  lassign [center_of $inst] x y
  insert_buffer -buffer_cell $gate_buffer_cell -net [$gclk getName] \
    -location [list $x $y] -buffer_name gate_buffer -net_name gate_clock
  incr gate_buffers
}
puts "clock gates given a buffer: $gate_buffers"

# ----------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------

# Each macro's two clock pins and the flip-flops that capture its DOUT
# hang on one branch buffer. The flip-flops sit one leaf buffer further
# down, so the macro is clocked that much earlier, which the bank read
# needs for setup. The tree builder never sees the macro pins, and so
# makes no separate macro tree.
set branch_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
  set clock_net [[lindex $clock_pins 0] getNet]
  if {$clock_net eq "NULL" || [[lindex $clock_pins 1] getNet] ne $clock_net} {
    error "macro [$inst getName] has its clock pins on different nets"
  }

  set captures [capture_registers $inst]
  foreach register $captures {
    if {[[$register findITerm CLK] getNet] ne $clock_net} {
      error "capture register [$register getName] is not clocked with macro [$inst getName]"
    }
  }

  # Capture registers in groups of eight along the pin edge
  set keyed {}
  foreach register $captures {
    lappend keyed [list [lindex [center_of $register] 0] $register]
  }
  set keyed [lsort -real -index 0 $keyed]
  set branch_loads {}
  for {set first 0} {$first < [llength $keyed]} {incr first $capture_group} {
    set group [lrange $keyed $first [expr {$first + $capture_group - 1}]]
    set pins {}
    set xs 0.0
    set ys 0.0
    foreach entry $group {
      set register [lindex $entry 1]
      lappend pins "[$register getName]/CLK"
      lassign [center_of $register] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $group]
    set leaf [insert_buffer -buffer_cell $leaf_cell -load_pins [get_pins $pins] \
      -location [list [expr {$xs / $count}] [expr {$ys / $count}]] \
      -buffer_name capture_leaf -net_name capture_clock]
    lappend branch_loads "[get_full_name $leaf]/A"
  }

  lappend branch_loads "[$inst getName]/A_CLK" "[$inst getName]/B_CLK"
  lassign [pin_edge_center $inst] x y
  set branch [insert_buffer -buffer_cell $branch_cell -load_pins [get_pins $branch_loads] \
    -location [list $x $y] -buffer_name macro_branch -net_name macro_clock]
  set branch_net [[[$block findInst [get_full_name $branch]] findITerm X] getNet]
  lappend branch_nets $branch_net
  puts [format "%-28s %2d capture registers, branch %s" [$inst getName] \
    [llength $captures] [$branch_net getName]]
}

# The branches are finished, so the tree builder leaves them and the
# nets below them alone and only drives each branch buffer.
set skipped {}
foreach net $branch_nets {
  lappend skipped [$net getName]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$load getMaster] isBlock]} {
      continue
    }
    lappend skipped [[[$load findITerm X] getNet] getName]
  }
}
set_cts_config -skip_nets $skipped
detailed_placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

estimate_parasitics -placement
# No copies of clock gates or of their buffers, so that each gate keeps
# driving one buffer. The trunk rule is assigned below, net by net.
clock_tree_synthesis -buf_list $clock_cells -max_slew $clock_slew -max_skew $clock_skew \
  -sink_clustering_size $leaf_fanout -apply_ndr none -no_gate_clones
report_cts

# ----------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------

set trunks [trunk_nets]
foreach net $trunks {
  assign_ndr -ndr $trunk_rule_name -net [$net getName]
}
set_net_routing -layers $trunk_layers [get_nets [lmap net $trunks {$net getName}]]
puts "trunk nets: [llength $trunks]"

detailed_placement
check_placement

# ----------------------------------------------------------------------
# Post-tree timing
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival, which follows the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The gates are few sinks far apart, so the nets that reach their CLK pins
# are the longest of the tree. On leine_acq8 a buf_8 left 0.404 ns at a
# gate's CLK at the slow corner after routing, where the placement
# estimate gave 0.286 ns. A buffer that drives a gate whose estimated slew
# exceeds gate_clock_slew takes the largest clock cell.
set largest_clock_cell [lindex $clock_cells end]
foreach inst [$block getInsts] {
  if {![is_clock_gate [$inst getMaster]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstDriverInst]
  if {$driver eq "NULL" || ![is_tree_cell [$driver getMaster]]
      || [[$driver getMaster] getName] eq $largest_clock_cell} {
    continue
  }
  set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
  if {$slew > $gate_clock_slew} {
    puts [format "gate input %s: %.3f ns, %s resized to %s" [$inst getName] $slew \
      [$driver getName] $largest_clock_cell]
    replace_cell [$driver getName] $largest_clock_cell
  }
}
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement

# Hold is padded to 0.1 ns, mainly at the SRAM address and data inputs,
# because routing takes most of that margin back.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts
write_def $flow_out/cts.def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report $flow_out/cts.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_design_area >> $report
report_clock_latency -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -scenes slow >> $report
report_checks -path_delay min -group_path_count 10 -format end -scenes fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
