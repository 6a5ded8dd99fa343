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

# The net itself if it has room for more loads, else the nearest net
# of the same value: the input of its buffer or another buffer on that input
proc net_with_room {net extra near} {
  if {[load_count $net] + $extra <= $::max_fanout} {
    return $net
  }
  set buffer [driver_of $net]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "net [$net getName] is full and its driver is no buffer"
  }
  set source [pin_net $buffer A]
  set candidates [list $source]
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend candidates $output
      }
    }
  }
  lassign [center_of $near] x y
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    if {[load_count $candidate] + $extra > $::max_fanout} {
      continue
    }
    lassign [center_of [driver_of $candidate]] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of the value of [$net getName] has room for $extra loads"
  }
  return $best
}

# An unused spare has its inputs on ties and drives no more than a
# scan link.
proc expect_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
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
  puts [format "map: %-18s %-24s %-18s at (%.2f, %.2f) um" $role [$inst getName] \
    [[$inst getMaster] getName] $x $y]
}

# ----------------------------------------------------------------------
# Revision bit 0
# ----------------------------------------------------------------------

set revision_low  [eco_inst {u_cfg.g_revision\[0\].u_bit._1_}]
set revision_high [eco_inst {u_cfg.g_revision\[0\].u_bit.opposite}]
expect_master $revision_low sg13g2_tielo
expect_master $revision_high sg13g2_tiehi
set revision_net [pin_net $revision_low L_LO]

eco_disconnect $revision_low L_LO
eco_connect $revision_high L_HI $revision_net

report_cell "revision tie-low" $revision_low
report_cell "revision tie-high" $revision_high

# ----------------------------------------------------------------------
# Control bit enable
# ----------------------------------------------------------------------

# The base computes the next state as
#   inverted = !enable
#   hold     = !((enable | write) & data)
#   next     = !((inverted | write) & hold)
# which is data when CTRL is written and enable otherwise.
set register      [eco_inst {u_cfg.enable$_DFFE_PP0P_}]
set register_q    [pin_net $register Q]
set select_gate   [driver_of [pin_net $register D]]
expect_master $select_gate sg13g2_o21ai_1
set inverter      [driver_of [pin_net $select_gate A1]]
set hold_gate     [driver_of [pin_net $select_gate B1]]
set write_net     [pin_net $select_gate A2]
expect_master $inverter sg13g2_inv_1
expect_master $hold_gate sg13g2_o21ai_1
if {[pin_net $inverter A] ne $register_q || [pin_net $hold_gate A1] ne $register_q
    || [pin_net $hold_gate A2] ne $write_net} {
  error "the next state of [$register getName] is not the one this patch maps"
}
set data_net      [pin_net $hold_gate B1]
set inverted_base [pin_net $inverter Y]
set original      [list $register $inverter $hold_gate $select_gate]

set spare_register [eco_inst spare_cfg_flop_0]
set spare_inverter [eco_inst spare_cfg_inv1_0]
set spare_hold     [eco_inst spare_cfg_oai21_0]
set spare_select   [eco_inst spare_cfg_oai21_1]
foreach inst [list $spare_register $spare_inverter $spare_hold $spare_select] {
  expect_unused $inst
}
set spare_q [pin_net $spare_register Q]

# Functional loads of the register and its inverter move to the spares.
# The original keeps its scan link, and its gates keep their inputs.
set moved_q {}
foreach iterm [$register_q getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [lsearch -exact $original $inst] < 0
      && [[$iterm getMTerm] getName] ne "SCD"} {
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

# The spare keeps its clock, scan enable and scan link, and takes the
# original's reset.
eco_connect $spare_register D       $next_net
eco_connect $spare_register RESET_B [net_with_room [pin_net $register RESET_B] 1 $spare_register]

report_cell "original register" $register
foreach inst [list $spare_register $spare_inverter $spare_hold $spare_select] {
  report_cell "spare" $inst
}
puts "map: loads moved to [$spare_q getName]: [expr {[llength $moved_q] / 2}],\
  to [$inverted_net getName]: [expr {[llength $moved_inverted] / 2}]"
