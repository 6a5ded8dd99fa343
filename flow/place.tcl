# ----------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and repair
# ----------------------------------------------------------------------

source flow/common.tcl

read_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Lane and bank seeds
# ----------------------------------------------------------------------

# The placer closes a region to every cell outside its group, so a lane
# cannot be fenced with its logic left free. Instead each lane's
# registers are spread over the band beside its bank, and each bank's
# crossbar selects over a strip along its pin edge, and held there for
# the first placement. The logic gathers round them, and the registers
# are then set free for the timing-driven placement. The bank's own
# registers find its pin edge unaided.
# Registers in rows and columns of equal pitch over a box
proc spread {insts box} {
  lassign $box left bottom right top
  set count   [llength $insts]
  set width   [expr {double($right - $left)}]
  set height  [expr {double($top - $bottom)}]
  set columns [expr {max(1, int(ceil(sqrt($count * $width / $height))))}]
  set rows    [expr {int(ceil(double($count) / $columns))}]
  set index 0
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set x [expr {round($left + ($index % $columns + 0.5) * $width / $columns)}]
    set y [expr {round($bottom + ($index / $columns + 0.5) * $height / $rows)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}

set seeded {}
if {$lane_regions} {
  set core        [$block getCoreArea]
  set core_left   [$core xMin]
  set core_right  [$core xMax]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set halo        [expr {round($macro_halo * $dbu)}]
  set depth       [expr {round($edge_depth * $dbu)}]
  set reach       [expr {round($macro_gap * $dbu / 2)}]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name  [$inst getName]
    set index [bank_of_register $name]
    if {$index ne ""} {
      set kind [expr {[string match u_lane* $name] ? "lane" : "edge"}]
      lappend members($kind,$index) $inst
    }
  }

  set banks [find_macros $bank_master {^u_bank\\?\[(\d+)\\?\]}]
  foreach index [lsort -integer [dict keys $banks]] {
    set box   [[dict get $banks $index] getBBox]
    set left  [expr {max($core_left, [$box xMin] - $reach)}]
    set right [expr {min($core_right, [$box xMax] + $reach)}]
    if {$index < 4} {
      set edge_top    [expr {[$box yMin] - $halo}]
      set edge_bottom [expr {$edge_top - $depth}]
      set lane_box    [list $left $core_middle $right $edge_bottom]
    } else {
      set edge_bottom [expr {[$box yMax] + $halo}]
      set edge_top    [expr {$edge_bottom + $depth}]
      set lane_box    [list $left $edge_top $right $core_middle]
    }
    # West lanes stop short of the sample buffer rows that they overlap.
    foreach buffer [dict values [find_macros $buffer_master {^u_buf\\?\[(\d+)\\?\]}]] {
      set other [$buffer getBBox]
      if {[$other xMax] <= $left || [$other xMin] >= $right} {
        continue
      }
      if {$index < 4} {
        lset lane_box 1 [expr {max([lindex $lane_box 1], [$other yMax] + $halo)}]
      } else {
        lset lane_box 3 [expr {min([lindex $lane_box 3], [$other yMin] - $halo)}]
      }
    }
    set edge_box [list [$box xMin] $edge_bottom [$box xMax] $edge_top]
    foreach {kind area} [list edge $edge_box lane $lane_box] {
      if {![info exists members($kind,$index)]} {
        error "no registers of $kind $index"
      }
      spread $members($kind,$index) $area
      set seeded [concat $seeded $members($kind,$index)]
      puts [format "%-4s %d  %4d registers over %.0f x %.0f um" $kind $index \
        [llength $members($kind,$index)] [expr {([lindex $area 2] - [lindex $area 0]) / double($dbu)}] \
        [expr {([lindex $area 3] - [lindex $area 1]) / double($dbu)}]]
    }
  }
}

# ----------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------

# Synthesis buffers its large nets before any cell has a place, the shared
# tie nets of registers without a reset among them. Those buffers go, and
# repair builds what the placed design needs. Nothing is a clock tree yet,
# so removing every buffer is safe here.
remove_buffers
global_placement -density $place_density
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------

# Islands are held through the timing-driven placement and then
# legalized with the design. Their flip-flops join the chains below.
source flow/spares.tcl
set spare_held {}
set island_index 0
foreach center [spare_grid_centers] {
  spare_island [format g%03d $island_index] $center $spare_grid_flops 1 clk
  lappend spare_held {*}$spare_cells
  incr island_index
}
foreach {unit clock patterns} $spare_units {
  spare_island $unit [spare_unit_center $patterns] $spare_unit_flops $spare_unit_copies $clock
  lappend spare_held {*}$spare_cells
}
puts "spare islands: [expr {$island_index + [llength $spare_units] / 3}], [llength $spare_held] cells with their ties"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc is_scan_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# The port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      foreach {pattern input} {*gcp_* CLK sg13g2_buf_* A sg13g2_inv_* A} {
        if {[string match $pattern $master]} {
          set port [clock_port [[$inst findITerm $input] getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads goes, with its driver if that is a buffer or
# a tie cell, and so on back.
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unread $input
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers without a reset hold RESET_B high. One shared tie net grows a
# buffer tree across the die, whose late branches had slews of 1.8 ns, so
# the loads of each tie net are split into groups of nearby pins, each
# with a tie cell of its own beside its first pin. This is done before the
# timing-driven placement, which would buffer the shared nets again.
set tie_groups 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [location [$iterm getInst]] x y
      set band [expr {int($y / ($tie_band * $dbu))}]
      lappend loads [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
    }
  }
  if {[llength $loads] <= $tie_group_size} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]

  # Synthesis ties the scan outputs to the same net. The cells leave the
  # port's net, which stitching gives to the chain's last register.
  if {[llength [$net getBTerms]] > 0} {
    set own [odb::dbNet_create $block "tie_split_net_port_$tie_groups"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $own
    }
    set net $own
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  lassign [location [[lindex $ordered 0 2] getInst]] x y
  [$driver getInst] setLocation $x $y
  for {set first $tie_group_size} {$first < [llength $ordered]} {incr first $tie_group_size} {
    set group [lrange $ordered $first [expr {$first + $tie_group_size - 1}]]
    set tie [odb::dbInst_create $block $master "tie_split_$tie_groups"]
    set tied [odb::dbNet_create $block "tie_split_net_$tie_groups"]
    [$tie findITerm $output] connect $tied
    lassign [location [[lindex $group 0 2] getInst]] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $tied
    }
    incr tie_groups
  }
}
puts "tie nets split: $tie_groups new tie cells"
global_connect

# Registers by clock port
set domain [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_register $inst]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ne "clk" && $port ne "reg_clk"} {
    error "register [$inst getName] is clocked from '$port'"
  }
  dict set domain $inst $port
}

# A first synchronizer stage is a register whose data comes straight from
# a register of the other clock. The crossing check fails a chain that
# ends there, so such a register never closes a chain.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $::domain [$driver getInst]]} {
    return [regexp {stage1} [$inst getName]]
  }
  if {[dict get $::domain [$driver getInst]] ne [dict get $::domain $inst]} {
    return 1
  }
  return [regexp {stage1} [$inst getName]]
}

proc has_clear {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set driver [[$pin getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && ![is_tie [$driver getInst]]}]
}

# Nets of the clk resets: the output of each clk reset_sync's test bypass
# and the buffers and inverters behind it
proc clk_reset_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_(core|cfg)_rst_sync\.} [$inst getName]]
        || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      continue
    }
    set queue [list [[$inst findITerm X] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {[dict size $nets] == 0} {
    error "no clk reset synchronizer found"
  }
  return $nets
}

# A register with neither a clear pin nor a clk reset at the gate before
# its D has no known value after reset, and scan_out would then be unknown
# in functional mode.
proc has_reset {inst} {
  if {[has_clear $inst]} {
    return 1
  }
  if {![info exists ::clk_reset_nets]} {
    set ::clk_reset_nets [clk_reset_nets]
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set driver [[$data getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [dict exists $::clk_reset_nets [[$iterm getNet] getName]]} {
      return 1
    }
  }
  return 0
}

# Snake through bands of fixed height inside each stripe of registers.
proc snake {registers} {
  set keyed {}
  foreach inst $registers {
    lassign [location $inst] x y
    set band [expr {int($y / ($::chain_band * $::dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set core_registers {}
set reg_registers  {}
dict for {inst port} $domain {
  lassign [location $inst] x y
  if {$port eq "reg_clk"} {
    lappend reg_registers [list $x $inst]
  } else {
    lappend core_registers [list $x $inst]
  }
}

# Core registers fill the other chains in stripes of equal count, west to
# east, and the register clock has its own chain.
set core_chains [expr {$scan_chains - 1}]
set sorted [lsort -integer -index 0 $core_registers]
set per_chain [expr {int(ceil(double([llength $sorted]) / $core_chains))}]

# A stripe without a register that has a reset takes the nearest one from
# the stripe to its east in exchange for its own last register.
for {set chain 0} {$chain < $core_chains - 1} {incr chain} {
  set first [expr {$chain * $per_chain}]
  set end   [expr {($chain + 1) * $per_chain - 1}]
  set found 0
  for {set index $first} {$index <= $end} {incr index} {
    if {[has_reset [lindex $sorted $index 1]]} {
      set found 1
      break
    }
  }
  for {set index [expr {$end + 1}]} {!$found && $index < [llength $sorted]} {incr index} {
    if {[has_reset [lindex $sorted $index 1]]} {
      set moved  [lindex $sorted $index]
      set sorted [lreplace $sorted $index $index [lindex $sorted $end]]
      set sorted [lreplace $sorted $end $end $moved]
      set found 1
    }
  }
}

set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe {}
  foreach entry [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lappend stripe [lindex $entry 1]
  }
  dict set chains $chain [snake $stripe]
}
set stripe {}
foreach entry $reg_registers {
  lappend stripe [lindex $entry 1]
}
dict set chains $reg_chain [snake $stripe]

set scan_en [$block findNet scan_en]
dict for {chain registers} $chains {
  if {[llength $registers] == 0} {
    error "scan chain $chain is empty"
  }

  # Close the chain on its last register that is no first stage, and on
  # one with a reset where the chain has any, so that scan_out is known
  # after a reset in functional mode.
  set last -1
  set fallback -1
  for {set index [expr {[llength $registers] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $registers $index]
    if {[first_stage $candidate]} {
      continue
    }
    if {$fallback < 0} {
      set fallback $index
    }
    if {[has_reset $candidate]} {
      set last $index
      break
    }
  }
  if {$last < 0} {
    puts "scan chain $chain has no register with a reset to close it"
    set last $fallback
  }
  if {$last < 0} {
    error "scan chain $chain holds only first synchronizer stages"
  }
  set closing   [lindex $registers $last]
  set registers [concat [lreplace $registers $last $last] [list $closing]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source  [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }
  foreach inst $registers {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $source
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $scan_en} {
      $sce disconnect
      $sce connect $scan_en
    }
    set source [net_of $inst Q]
  }

  # The netlist ties each scan output low through a buffer. The port
  # moves to the chain's last register, and the buffer goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  puts [format "scan chain %2d: %5d registers, %s" $chain [llength $registers] \
    [dict get $domain [lindex $registers 0]]]
}

# Clock gates that synthesis inferred have their test enable tied low.
set gates 0
foreach inst [$block getInsts] {
  if {![string match *gcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq $scan_en} {
    continue
  }
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
      error "clock gate [$inst getName] has its test enable on [$net getName]"
    }
    $sce disconnect
  }
  $sce connect $scan_en
  incr gates
}
puts "clock gates moved to scan_en: $gates"

# ----------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------

# The ports lost their buffers with the synthesis buffers. They get them
# back only now, so that the chains and clock gates above see the port nets.
buffer_ports
global_placement -timing_driven -incremental -density $place_density
foreach inst $spare_held {
  $inst setPlacementStatus PLACED
}
revision_ties
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_design
detailed_placement

# ----------------------------------------------------------------------
# Reset and test trees
# ----------------------------------------------------------------------

# Placement and repair grow the buffers of the reset and test nets one at
# a time, which left chains of up to 30 buffers across the die and a
# recovery miss. Those buffers are removed and each tree is built again
# in one pass.
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend buffers {*}[tree_buffers [$output getNet]]
      }
    }
  }
  return $buffers
}

# The walk stops behind a port's own buffer, which stays.
proc tree_root {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    return $net
  }
  set input [[$inst findITerm A] getNet]
  if {[llength [$input getBTerms]] > 0} {
    return $net
  }
  return [tree_root $input]
}

set roots [dict create]
# The port buffer stays, and the tree is rebuilt behind it.
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  dict set roots $net 1
}
foreach inst [$block getInsts] {
  if {[is_scan_register $inst] && [has_clear $inst]} {
    dict set roots [tree_root [[$inst findITerm RESET_B] getNet]] 1
  }
}
set rebuilt {}
foreach net [dict keys $roots] {
  lappend rebuilt {*}[tree_buffers $net]
}
puts "reset and test trees: [dict size $roots] roots, [llength $rebuilt] buffers removed"

# An empty list would strip every buffer of the design.
if {[llength $rebuilt] > 0} {
  remove_buffers {*}$rebuilt
  repair_design
  detailed_placement
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place
write_def $flow_out/place.def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report $flow_out/place.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -format end -scenes slow >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -scenes slow >> $report

# Bank read paths, one for each B_DOUT pin and its capture register
set banks     [get_cells -filter "ref_name == $bank_master" *]
set dout_pins [get_pins -of_objects $banks -filter "lib_pin_name =~ B_DOUT*"]
report_checks -path_delay max -through $dout_pins -group_path_count [llength $dout_pins] \
  -endpoint_path_count 1 -format end -scenes slow > $flow_out/place_dout.rpt
report_checks -path_delay max -through $dout_pins -group_path_count 1 \
  -fields {slew capacitance fanout} -scenes slow >> $flow_out/place_dout.rpt

# Congestion at a first global route, which the saved stage does not keep
global_route -allow_congestion -verbose
