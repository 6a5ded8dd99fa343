# ----------------------------------------------------------------------
# procs.tcl
# Queries and spare selection of the channel mask maps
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is [[$inst getMaster] getName], not $pattern"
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

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

# Registers by their RTL name, without the suffix that synthesis adds
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_register $inst] && [regexp {^[^$]+} [string map {\\ {}} [$inst getName]] base]} {
    dict lappend registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "register $name is not found once"
  }
  lindex [dict get $::registers $name] 0
}

proc distance {inst x y} {
  lassign [center_of $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

# Nets of the same value as net: the root of its buffer tree and every
# buffer output below it
proc same_value_nets {net} {
  set root $net
  while {[string match sg13g2_buf_* [[[set driver [driver_of $root]] getMaster] getName]]} {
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

# Of the candidates, the net with room for extra loads and a base wire
# on the layers that the fix may change, its driver nearest to the point
proc nearest_with_room {candidates extra x y label} {
  set best ""
  set best_distance inf
  set refused {}
  foreach candidate $candidates {
    if {[load_count $candidate] + $extra > $::max_fanout || ![eco_low_net $candidate]} {
      lappend refused "[$candidate getName] [load_count $candidate] loads, level [wire_top_level $candidate]"
      continue
    }
    set distance [distance [driver_of $candidate] $x $y]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of $label has room for $extra loads below $::eco_top_layer: $refused"
  }
  return $best
}

proc net_with_room {net extra x y} {
  nearest_with_room [same_value_nets $net] $extra $x $y "the value of [$net getName]"
}

# ----------------------------------------------------------------------
# Logic functions
# ----------------------------------------------------------------------

# Output functions of the library's cells, in Tcl's bitwise operators
set cell_functions {}
set handle [open [file join $view_dir sg13g2_stdcell_slow_1p08V_125C.lib] r]
set cell ""
set pin ""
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

# Truth table of a net over the registers in order, as an integer with
# bit x set where the net is 1 for register values x, or an empty string
# where the net depends on more than those registers
proc truth_table {net} {
  if {[dict exists $::truth_memo $net]} {
    return [dict get $::truth_memo $net]
  }
  dict set ::truth_memo $net ""
  set driver ""
  set driver_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_pin [[$iterm getMTerm] getName]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[is_register $driver]} {
    regexp {^[^$]+} [string map {\\ {}} [$driver getName]] name
    set index [lsearch -exact $::truth_registers $name]
    if {$index < 0} {
      return ""
    }
    set table 0
    for {set x 0} {$x < (1 << [llength $::truth_registers])} {incr x} {
      if {($x >> $index) & 1} {
        set table [expr {$table | (1 << $x)}]
      }
    }
    dict set ::truth_memo $net $table
    return $table
  }
  if {![dict exists $::cell_functions $master $driver_pin]} {
    return ""
  }
  array set v {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        return ""
      }
      set table [truth_table [$iterm getNet]]
      if {$table eq ""} {
        return ""
      }
      set v([[$iterm getMTerm] getName]) $table
    }
  }
  set table [expr "([dict get $::cell_functions $master $driver_pin]) & $::truth_full"]
  dict set ::truth_memo $net $table
  return $table
}

# Nets whose function of the registers is the expression, in which V0,
# V1 and so on stand for the registers in order. The search follows the
# logic fed by the registers as far as it depends on them alone.
proc function_nets {registers expression} {
  set ::truth_registers $registers
  set ::truth_memo {}
  set count [llength $registers]
  set ::truth_full [expr {(1 << (1 << $count)) - 1}]
  for {set index 0} {$index < $count} {incr index} {
    set table 0
    for {set x 0} {$x < (1 << $count)} {incr x} {
      if {($x >> $index) & 1} {
        set table [expr {$table | (1 << $x)}]
      }
    }
    set V$index $table
  }
  set target [expr "([regsub -all {V([0-9]+)} $expression {$V\1}]) & $::truth_full"]

  set front [lmap name $registers {output_net [register $name]}]
  set found {}
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set table [truth_table $net]
      if {$table eq ""} {
        continue
      }
      if {$table == $target} {
        lappend found $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_register $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  if {[llength $found] == 0} {
    error "no net computes $expression of $registers"
  }
  return $found
}

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# An unused spare has its inputs on ties and drives no more than a
# scan link.
proc spare_unused {inst} {
  if {[dict exists $::spare_uses [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
          return 0
        }
      }
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      if {$net eq "NULL" || ![string match spare_*_tie* [[driver_of $net] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# The nets that a use of the spare reroutes, its ties and its scan link
# among them, must lie on the layers that the fix may change.
proc spare_nets_low {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SCD SCE} && ![eco_low_net $net]} {
      return 0
    }
  }
  return 1
}

proc island_center {island} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${island}_* [$inst getName]]} {
      lassign [center_of $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no island $island"
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

set spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[a-z0-9]+_[a-z0-9]+_[0-9]+$} [$inst getName]]
      && ![string match *_tie* [$inst getName]]} {
    lappend spare_cells $inst
  }
}

# The nearest unused spare of a master to a point, taken for a role
proc take_spare {pattern x y role} {
  set best ""
  set best_distance inf
  foreach inst $::spare_cells {
    if {![string match $pattern [[$inst getMaster] getName]] || ![spare_unused $inst] || ![spare_nets_low $inst]} {
      continue
    }
    set distance [distance $inst $x $y]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no unused spare $pattern is left for $role"
  }
  eco_use $best $role
  lassign [center_of $best] cx cy
  puts [format "map: %-28s %-28s %-18s at (%7.2f, %7.2f) um, %6.1f um from its point" \
    $role [$best getName] [[$best getMaster] getName] $cx $cy $best_distance]
  return $best
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] has no output"
}

proc net_label {role} {
  return eco_[string map {[ _ ] {} . _ { } _ - _} $role]
}

# A gate on a spare near a point, its inputs given as pin and net pairs,
# driving a new net
proc spare_gate {pattern connections x y role} {
  set gate [take_spare $pattern $x $y $role]
  set net [eco_new_net [net_label $role]]
  foreach {pin source} $connections {
    eco_connect $gate $pin $source
  }
  eco_connect $gate [output_pin $gate] $net
  return $net
}

# Repeats a net over a long distance with spare buffers, one every step
# along the straight line from its driver to the point. Only buf_4 serves:
# the line crosses the bank rows, which hold no island, and buf_1 over
# such a gap of about 390 um gave 1.09 ns of transition against 0.8.
# Returns the net at the far end.
proc repeat_net {net x y step role} {
  lassign [center_of [driver_of $net]] x0 y0
  set length [expr {abs($x - $x0) + abs($y - $y0)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set bx [expr {$x0 + ($x - $x0) * $fraction}]
    set by [expr {$y0 + ($y - $y0) * $fraction}]
    set buffer [take_spare sg13g2_buf_4 $bx $by "$role repeater $index"]
    set next [eco_new_net [net_label $role]_$index]
    eco_connect $buffer A $net
    eco_connect $buffer X $next
    set net $next
  }
  return $net
}

# ----------------------------------------------------------------------
# Record wanted term
# ----------------------------------------------------------------------

# Registers that each net depends on, walked back through logic. A net
# whose cone reaches more than limit registers reads as too wide.
proc cone_registers {net limit} {
  if {[dict exists $::cone_memo $net]} {
    return [dict get $::cone_memo $net]
  }
  dict set ::cone_memo $net wide
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    dict set ::cone_memo $net wide
    return wide
  }
  if {[is_register $driver]} {
    regexp {^[^$]+} [$driver getName] name
    dict set ::cone_memo $net [list $name]
    return [list $name]
  }
  set registers {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inputs [cone_registers [$iterm getNet] $limit]
    if {$inputs eq "wide"} {
      return wide
    }
    set registers [lsort -unique [concat $registers $inputs]]
    if {[llength $registers] > $limit} {
      return wide
    }
  }
  dict set ::cone_memo $net $registers
  return $registers
}

# The comparison of the running peak with the candidate's threshold: the
# one net that depends on exactly those registers and feeds logic that
# depends on more
proc compare_net {} {
  set ::cone_memo {}
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [regexp {^u_peak\.(peak_metric|cand_threshold)\[[0-9]+\]} [string map {\\ {}} [$inst getName]]]} {
      lappend sources $inst
    }
  }
  if {[llength $sources] != 62} {
    error "found [llength $sources] peak and threshold registers, not 62"
  }
  set expected [lsort -unique [lmap inst $sources {lindex [regexp -inline {^[^$]+} [$inst getName]] 0}]]

  # Every net in the logic fed by those registers, up to the first
  # register or a net of wider support
  set front [lmap inst $sources {output_net $inst}]
  set seen {}
  set found {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_register $inst]} {
          continue
        }
        set output [output_net $inst]
        if {$output eq "NULL"} {
          continue
        }
        set registers [cone_registers $output 62]
        set inside [expr {$registers ne "wide"}]
        foreach name $registers {
          if {$name ni $expected} {
            set inside 0
          }
        }
        if {$inside} {
          lappend next $output
        } elseif {[cone_registers $net 62] eq $expected} {
          lappend found $net
        }
      }
    }
    set front $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "the comparison is found on [llength $found] nets: [lmap net $found {$net getName}]"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------
# Channel mask
# ----------------------------------------------------------------------

# CHMASK at 0x09 on spares of the cfg island, its read data into the
# bridge's read registers, and its four bits repeated to the point.
# Returns the four mask nets at the far end.
proc build_chmask {far_x far_y} {
  lassign [island_center cfg] x y

  # Address 0x09 with a valid access. The base decodes the low nibble 9
  # for template word 9 and the high nibble 0 for the registers, and
  # holds the write access inverted.
  set bus [list]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend bus "u_reg_bridge.acc_addr\[$bit\]"
  }
  lappend bus u_reg_bridge.acc_valid u_reg_bridge.acc_write
  set nibble_low  [nearest_with_room [function_nets $bus {V0 & ~V1 & ~V2 & V3}] 1 $x $y "address low nibble 9"]
  set nibble_high [nearest_with_room [function_nets $bus {~V4 & ~V5 & ~V6 & ~V7}] 1 $x $y "address high nibble 0"]
  set no_write    [nearest_with_room [function_nets $bus {~(V8 & V9)}] 1 $x $y "no write access"]
  set valid [net_with_room [output_net [register u_reg_bridge.acc_valid]] 1 $x $y]

  set address_hit [spare_gate sg13g2_and2_1 [list A $nibble_low B $nibble_high] $x $y "chmask address"]
  set access_gate [spare_gate sg13g2_and2_1 [list A $address_hit B $valid] $x $y "chmask access"]
  set access      [spare_gate sg13g2_buf_4  [list A $access_gate] $x $y "chmask access drive"]
  set address_off [spare_gate sg13g2_inv_1  [list A $address_hit] $x $y "chmask address inverted"]
  set strobe_gate [spare_gate sg13g2_nor2_1 [list A $address_off B $no_write] $x $y "chmask write"]
  set strobe      [spare_gate sg13g2_buf_4  [list A $strobe_gate] $x $y "chmask write drive"]

  # Mask registers on the register reset
  set reset [pin_net [register u_cfg.enable] RESET_B]
  set masks {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set data [net_with_room [output_net [register "u_reg_bridge.acc_wdata\[$bit\]"]] 1 $x $y]
    set flop [take_spare sg13g2_sdfrbpq_* $x $y "chmask\[$bit\] register"]
    lassign [center_of $flop] flop_x flop_y
    set mask [take_spare sg13g2_buf_4 $flop_x $flop_y "chmask\[$bit\] drive"]
    eco_connect $mask A [pin_net $flop Q]
    set driven [eco_new_net [net_label "chmask\[$bit\] drive"]]
    eco_connect $mask X $driven
    set mask $driven
    set next [spare_gate sg13g2_mux2_1 [list A0 $mask A1 $data S $strobe] $flop_x $flop_y "chmask\[$bit\] next"]
    eco_connect $flop D $next
    eco_connect $flop RESET_B [net_with_room $reset 1 $x $y]
    lappend masks $mask
  }

  # Read data, ORed into each read register's next state, which the base
  # holds at 0 for this address
  foreach mask $masks bit {0 1 2 3} {
    set hold [register "u_reg_bridge.rdata_hold\[$bit\]"]
    lassign [center_of $hold] hx hy
    set base [pin_net $hold D]
    set term [spare_gate sg13g2_a21oi_1 [list A1 $access A2 $mask B1 $base] $hx $hy "chmask\[$bit\] read"]
    set next [spare_gate sg13g2_inv_1 [list A $term] $hx $hy "chmask\[$bit\] read data"]
    eco_connect $hold D $next
  }

  set far {}
  foreach mask $masks bit {0 1 2 3} {
    lappend far [repeat_net $mask $far_x $far_y $::repeater_step "chmask\[$bit\]"]
  }
  return $far
}

# A bit of mask_channel, the copy of the candidate's channel that the
# patch adds, on a spare flip-flop that takes the D input of
# cand_channel. Neither has a reset. On leine_acq8 the channel's own
# nets are full or reach Metal5.
proc channel_bit {bit x y} {
  set original [register "u_peak.cand_channel\[$bit\]"]
  if {[[[driver_of [pin_net $original RESET_B]] getMaster] getName] ne "sg13g2_tiehi"} {
    error "[$original getName] has a reset, so its copy needs one too"
  }
  set flop [take_spare sg13g2_sdfrbpq_* $x $y "mask_channel\[$bit\] register"]
  eco_connect $flop D [net_with_room [pin_net $original D] 1 $x $y]
  eco_keep $flop RESET_B
  return [pin_net $flop Q]
}

# The running candidate's mask bit, registered in the record island on
# the core reset. Returns the inverted bit.
proc build_mask_select {masks} {
  lassign [island_center record] x y
  set channel_0 [channel_bit 0 $x $y]
  set channel_1 [channel_bit 1 $x $y]
  lassign $masks mask_0 mask_1 mask_2 mask_3

  set low  [spare_gate sg13g2_mux2_1 [list A0 $mask_0 A1 $mask_1 S $channel_0] $x $y "mask select 0 1"]
  set high [spare_gate sg13g2_mux2_1 [list A0 $mask_2 A1 $mask_3 S $channel_0] $x $y "mask select 2 3"]
  set select [spare_gate sg13g2_mux2_1 [list A0 $low A1 $high S $channel_1] $x $y "mask select"]

  set flop [take_spare sg13g2_sdfrbpq_* $x $y "cand_masked register"]
  eco_connect $flop D $select
  eco_connect $flop RESET_B [net_with_room [pin_net [register "u_peak.state\[0\]"] RESET_B] 1 $x $y]
  set masked [pin_net $flop Q]
  return [spare_gate sg13g2_inv_1 [list A $masked] $x $y "cand_masked inverted"]
}

# The comparison's last cell is an AND-OR (a21o or a21oi). Gating both of
# its OR terms with the inverted mask bit makes its output the masked
# comparison, in either polarity, without rerouting its output net.
proc gate_compare {unmasked} {
  set compare [compare_net]
  set cell [driver_of $compare]
  expect_master $cell sg13g2_a21o*
  lassign [center_of $cell] x y
  puts "map: comparison [$compare getName] from [$cell getName] ([[$cell getMaster] getName])"
  foreach pin {A1 B1} {
    set term [pin_net $cell $pin]
    set gated [spare_gate sg13g2_and2_1 [list A $term B $unmasked] $x $y "record wanted $pin"]
    eco_connect $cell $pin $gated
  }
}
