# ----------------------------------------------------------------------
# map.tcl
# Trial patch mapped onto the cfg island's spares
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc pin_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc expect_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is [[$inst getMaster] getName], not $master"
  }
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The source that a net follows through buffers and inverters, as the
# first other driver or port and the number of inversions on the way
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list "port [[lindex [$net getBTerms] 0] getName]" [expr {$inversions % 2}]]
    }
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [pin_net $driver A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [pin_net $driver A]
      incr inversions
    } else {
      return [list "[$driver getName] ($master)" [expr {$inversions % 2}]]
    }
  }
  error "no source within 40 cells of [$net getName]"
}

proc expect_same_source {pin inst reference} {
  set found    [source_of [pin_net $inst $pin]]
  set expected [source_of [pin_net $reference $pin]]
  if {$found ne $expected} {
    error "[$inst getName]/$pin follows {$found}, [$reference getName]/$pin follows {$expected}"
  }
}

# Nets of the same value as net: the root of its buffer tree and every
# buffer output below it
proc same_value_nets {net} {
  set root $net
  while {[llength [$root getBTerms]] == 0
         && [string match sg13g2_buf_* [[[set driver [driver_of $root]] getMaster] getName]]} {
    set root [pin_net $driver A]
  }
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# The net of the same value with room for extra loads and a base wire on
# the layers that the fix may change, its driver nearest to the cell
proc net_with_room {net extra near} {
  lassign [center_of $near] x y
  set best ""
  set best_distance inf
  set refused {}
  foreach candidate [same_value_nets $net] {
    if {[load_count $candidate] + $extra > $::max_fanout || ![eco_low_net $candidate]} {
      lappend refused "[$candidate getName] [load_count $candidate] loads, level [wire_top_level $candidate]"
      continue
    }
    lassign [center_of [driver_of $candidate]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of the value of [$net getName] has room for $extra loads: $refused"
  }
  return $best
}

# A load pin on the scan path alone: a scan input, or a buffer or delay
# cell of the chain whose loads all lie on the scan path. Hold fixing put
# such cells behind many spare flops.
proc scan_path_pin {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_path_pin $load]} {
      return 0
    }
  }
  return 1
}

# An unused spare has its inputs on ties and drives no more than a
# scan link.
proc expect_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_path_pin $load]} {
          error "spare [$inst getName] drives [[$iterm getNet] getName]"
        }
      }
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie* [[driver_of $net] getName]]} {
        error "spare [$inst getName]/[[$iterm getMTerm] getName] is not on a tie"
      }
    }
  }
}

proc report_cell {role inst} {
  lassign [center_of $inst] x y
  puts [format "map: %-18s %-28s %-18s at (%.2f, %.2f) um" $role [$inst getName] \
    [[$inst getMaster] getName] $x $y]
}

# ----------------------------------------------------------------------
# Logic functions
# ----------------------------------------------------------------------

# Output functions of the library's cells, in Tcl's bitwise operators
set cell_functions {}
set handle [open [file join $view_dir sg13g2_stdcell_slow_1p08V_125C.lib] r]
set cell ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    continue
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
    set function [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$v(\1)}]
    dict set cell_functions $cell $pin [string map {+ | * & ! ~} $function]
  }
}
close $handle
if {[dict size $cell_functions] == 0} {
  error "no cell function read from the slow Liberty in $view_dir"
}

# Truth table of a net over the leaf nets, as an integer with bit x set
# where the net is 1 for leaf values x (leaf i is bit i of x). Each leaf
# is a list of nets of one value. The cone may hold no more than depth
# cells on any path.
proc truth_table {net leaves {depth 4}} {
  set rows [expr {1 << [llength $leaves]}]
  set full [expr {(1 << $rows) - 1}]
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    if {[lsearch -exact [lindex $leaves $index] $net] >= 0} {
      set table 0
      for {set x 0} {$x < $rows} {incr x} {
        if {($x >> $index) & 1} {
          set table [expr {$table | (1 << $x)}]
        }
      }
      return $table
    }
  }
  if {$depth == 0} {
    error "net [$net getName] is outside the cone of the leaves"
  }
  set driver [driver_of $net]
  set master [[$driver getMaster] getName]
  set pin    [[[output_iterm $driver] getMTerm] getName]
  if {![dict exists $::cell_functions $master $pin]} {
    error "no function for $master/$pin, driver of [$net getName]"
  }
  array set v {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set v([[$iterm getMTerm] getName]) [truth_table [pin_net $driver [[$iterm getMTerm] getName]] \
        $leaves [expr {$depth - 1}]]
    }
  }
  expr "([dict get $::cell_functions $master $pin]) & $full"
}

# next = write ? data : enable, over the leaves enable, write and data
set next_table 0
for {set x 0} {$x < 8} {incr x} {
  if {(($x >> 1) & 1) ? (($x >> 2) & 1) : ($x & 1)} {
    set next_table [expr {$next_table | (1 << $x)}]
  }
}

# ----------------------------------------------------------------------
# Revision 1 to 2
# ----------------------------------------------------------------------

# The base carries REVISION 0x01, so the synthesized cell of bit 0 is a
# tie-high and its opposite a tie-low. The stage's eco_revision only
# raises a bit, so bit 0 is lowered here by hand.
set revision_high [eco_inst {u_cfg.g_revision\[0\].u_bit._1_}]
set revision_low  [eco_inst {u_cfg.g_revision\[0\].u_bit.opposite}]
expect_master $revision_high sg13g2_tiehi
expect_master $revision_low sg13g2_tielo
if {[[eco_pin $revision_low L_LO] getNet] ne "NULL"} {
  error "[$revision_low getName] is connected in the base"
}
set revision_net [pin_net $revision_high L_HI]
if {[load_count $revision_net] != 1} {
  error "revision bit 0 net [$revision_net getName] has [load_count $revision_net] loads, not 1"
}

eco_disconnect $revision_high L_HI
eco_connect $revision_low L_LO $revision_net

report_cell "revision tie-high" $revision_high
report_cell "revision tie-low" $revision_low

eco_revision 1
report_cell "revision tie-low" [eco_inst {u_cfg.g_revision\[1\].u_bit._1_}]
report_cell "revision tie-high" [eco_inst {u_cfg.g_revision\[1\].u_bit.opposite}]

# ----------------------------------------------------------------------
# Control bit enable
# ----------------------------------------------------------------------

# The base computes the next state with an inverter and two OAI21 gates:
#   inverted = !enable
#   hold     = !((enable | write) & data)
#   next     = !((inverted | write) & hold)
# The inputs of each OR term may come in either order.
set register    [eco_inst {u_cfg.enable$_DFFE_PP0P_}]
expect_master $register sg13g2_sdfrbpq_1
set register_q  [pin_net $register Q]
set select_gate [driver_of [pin_net $register D]]
expect_master $select_gate sg13g2_o21ai_1
set hold_gate   [driver_of [pin_net $select_gate B1]]
expect_master $hold_gate sg13g2_o21ai_1

set inverter  ""
set write_net ""
foreach {inverted_pin write_pin} {A1 A2 A2 A1} {
  set candidate [driver_of [pin_net $select_gate $inverted_pin]]
  if {[[$candidate getMaster] getName] eq "sg13g2_inv_1" && [pin_net $candidate A] eq $register_q} {
    set inverter  $candidate
    set write_net [pin_net $select_gate $write_pin]
    break
  }
}
if {$inverter eq ""} {
  error "no OR input of [$select_gate getName] is the inverted [$register_q getName]"
}
set hold_inputs [lsort [list [pin_net $hold_gate A1] [pin_net $hold_gate A2]]]
if {$hold_inputs ne [lsort [list $register_q $write_net]]} {
  error "[$hold_gate getName] ORs [lmap net $hold_inputs {$net getName}], not\
    [$register_q getName] and [$write_net getName]"
}
set data_net      [pin_net $hold_gate B1]
set inverted_base [pin_net $inverter Y]
set original      [list $register $inverter $hold_gate $select_gate]

set base_table [truth_table [pin_net $register D] [list $register_q $write_net $data_net]]
if {$base_table != $next_table} {
  error [format "the next state of %s has table 0x%02X, not 0x%02X" [$register getName] $base_table $next_table]
}

set spare_register [eco_inst spare_cfg_flop_0]
set spare_inverter [eco_inst spare_cfg_inv1_0]
set spare_hold     [eco_inst spare_cfg_oai21_0]
set spare_select   [eco_inst spare_cfg_oai21_1]
expect_master $spare_register sg13g2_sdfrbpq_1
expect_master $spare_inverter sg13g2_inv_1
expect_master $spare_hold     sg13g2_o21ai_1
expect_master $spare_select   sg13g2_o21ai_1
foreach inst [list $spare_register $spare_inverter $spare_hold $spare_select] {
  expect_unused $inst
}

# The spare keeps its own clock and scan enable, which must be those of
# the original, ungated and of the same polarity.
expect_same_source CLK $spare_register $register
expect_same_source SCE $spare_register $register
set spare_q [pin_net $spare_register Q]

eco_use $spare_register "CTRL.ENABLE register"
eco_use $spare_inverter "inverted CTRL.ENABLE"
eco_use $spare_hold     "CTRL.ENABLE hold term"
eco_use $spare_select   "CTRL.ENABLE next state"

# Functional loads of the register and its inverter move to the spares.
# The original keeps its scan link, and its gates keep their inputs.
set moved_q {}
foreach iterm [$register_q getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [lsearch -exact $original $inst] < 0 && ![scan_path_pin $iterm]} {
    lappend moved_q $inst [[$iterm getMTerm] getName]
  }
}
set moved_inverted {}
foreach iterm [$inverted_base getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [lsearch -exact $original $inst] < 0} {
    lappend moved_inverted $inst [[$iterm getMTerm] getName]
  }
}
if {[llength $moved_q] == 0} {
  error "[$register getName] has no functional load"
}

set inverted_net [eco_new_net eco_enable_inverted]
set hold_net     [eco_new_net eco_enable_hold]
set next_net     [eco_new_net eco_enable_next]

foreach {inst pin} $moved_q {
  eco_connect $inst $pin $spare_q
}
foreach {inst pin} $moved_inverted {
  eco_connect $inst $pin $inverted_net
}

# Write strobe and data, each with room for its new loads
set write_room [net_with_room $write_net 2 $spare_hold]
set data_room  [net_with_room $data_net 1 $spare_hold]

eco_connect $spare_inverter A  $spare_q
eco_connect $spare_inverter Y  $inverted_net
eco_connect $spare_hold     A1 $spare_q
eco_connect $spare_hold     A2 $write_room
eco_connect $spare_hold     B1 $data_room
eco_connect $spare_hold     Y  $hold_net
eco_connect $spare_select   A1 $inverted_net
eco_connect $spare_select   A2 $write_room
eco_connect $spare_select   B1 $hold_net
eco_connect $spare_select   Y  $next_net

# The spare takes the original's reset, and keeps its clock, scan enable
# and scan link.
eco_connect $spare_register D       $next_net
eco_connect $spare_register RESET_B [net_with_room [pin_net $register RESET_B] 1 $spare_register]
foreach pin {CLK SCE SCD} {
  eco_keep $spare_register $pin
}

# The rebuilt cone must compute what the base's did.
set spare_table [truth_table $next_net [list [list $spare_q] [same_value_nets $write_net] \
  [same_value_nets $data_net]]]
if {$spare_table != $next_table} {
  error [format "the spares compute table 0x%02X, not 0x%02X" $spare_table $next_table]
}
# Only the original cells and the scan link stay on the original's nets.
foreach net [list $register_q $inverted_base] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $original $inst] < 0
        && !($net eq $register_q && [scan_path_pin $iterm])} {
      error "[$inst getName]/[[$iterm getMTerm] getName] stays on the original [$net getName]"
    }
  }
}

report_cell "original register" $register
foreach inst [list $spare_register $spare_inverter $spare_hold $spare_select] {
  report_cell "spare" $inst
}
puts "map: loads moved to [$spare_q getName]: [expr {[llength $moved_q] / 2}],\
  to [$inverted_net getName]: [expr {[llength $moved_inverted] / 2}]"
puts "map: write strobe [$write_room getName], data [$data_room getName],\
  reset [[pin_net $spare_register RESET_B] getName]"
puts [format "map: next state table 0x%02X in the base and on the spares" $next_table]
