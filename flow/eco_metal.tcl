# ----------------------------------------------------------------------
# eco_metal.tcl
# Metal-only ECO on the routed base design
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/settings_backend.tcl
source flow/clock_nets.tcl

foreach name {ECO_BASE_DB ECO_MAP ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set base_db $::env(ECO_BASE_DB)
set eco_map $::env(ECO_MAP)
set eco_out $::env(ECO_OUT)
file mkdir $eco_out

read_libraries
read_db $base_db
set block [ord::get_db_block]

# A metal fix changes Metal1 to Metal4 and Via1 to Via3 only. The
# layers above carry the grid and the clock trunks, and their masks stay
# as the base's. The range is given to each touched net alone. As the
# session's range, it made the detailed router route every net with wire
# above it again (26,000 nets with it set there too, 286 without).
set eco_bottom_layer Metal1
set eco_top_layer    Metal4
set eco_top_level    [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set_routing_layers -signal $route_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Base records
# ----------------------------------------------------------------------

proc instance_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $records
}

# Pins of each signal net, as inst/pin and PIN/port
proc net_records {} {
  set records {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN/[$bterm getName]"
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}

# Length, size and box of each signal net's wire
proc wire_records {} {
  set records {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set records [$net getName] {}
      continue
    }
    set box [$wire getBBox]
    dict set records [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $records
}

# Stops on any cell added, removed, moved, turned, resized or unfixed,
# since a metal-only change keeps every base layer.
proc compare_instances {before label} {
  set after [instance_records]
  set counts {added 0 removed 0 moved 0 reoriented 0 resized 0 status 0}
  set faults {}
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      lappend faults "removed $name"
      continue
    }
    lassign $record master location orient status
    lassign [dict get $after $name] new_master new_location new_orient new_status
    foreach {kind old new} [list resized $master $new_master moved $location $new_location \
                              reoriented $orient $new_orient status $status $new_status] {
      if {$old ne $new} {
        dict incr counts $kind
        lappend faults "$kind $name: $old to $new"
      }
    }
  }
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      lappend faults "added $name ([lindex $record 0])"
    }
  }
  puts [format "eco_metal: %s: instances added %d, removed %d, moved %d, reoriented %d, resized %d, status changed %d" \
    $label {*}[dict values $counts]]
  set ::instance_changes $counts
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "eco_metal:   $fault"
    }
    error "$label: [llength $faults] instance changes in a metal-only ECO"
  }
}

# Highest routing level that a net's wire reaches, vias by their top layer
proc wire_top_level {net} {
  if {![info exists ::level_iterator]} {
    set ::level_iterator [odb::dbWireShapeItr]
    set ::level_shape    [odb::dbShape]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  $::level_iterator begin $wire
  while {[$::level_iterator next $::level_shape]} {
    if {[$::level_shape isVia]} {
      set layer [[$::level_shape getTechVia] getTopLayer]
    } else {
      set layer [$::level_shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

proc eco_low_net {net} {
  expr {[wire_top_level $net] <= $::eco_top_level}
}

set base_instances [instance_records]
set base_nets      [net_records]
set base_wires     [wire_records]
puts "eco_metal: base [dict size $base_instances] instances, [dict size $base_nets] signal nets"

# ----------------------------------------------------------------------
# Edits of the patch
# ----------------------------------------------------------------------

# The map only reconnects cells that the base holds. Spare gates, ties
# and revision cells are dont_touch, which refuses any reconnection, so
# each flag is cleared for the edit and set again before the database
# is written.
set released {}

proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_disconnect {inst pin} {
  set iterm [eco_pin $inst $pin]
  release $inst
  if {[$iterm getNet] ne "NULL"} {
    release [$iterm getNet]
    $iterm disconnect
  }
}

proc eco_connect {inst pin net} {
  eco_disconnect $inst $pin
  release $net
  [eco_pin $inst $pin] connect $net
  if {[string match spare_* [$inst getName]]} {
    dict set ::spare_pins [$inst getName] $pin [$net getName]
  }
}

# A pin of a used spare that stays on its net, such as a reset input
# that stays on its tie
proc eco_keep {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  dict set ::spare_pins [$inst getName] $pin [$net getName]
}

# Spares and revision bits that the map uses, for the spare report
set spare_uses {}
set spare_pins {}
set revision_flips {}

proc eco_use {inst role} {
  if {![string match spare_* [$inst getName]]} {
    error "[$inst getName] is no spare"
  }
  if {[dict exists $::spare_uses [$inst getName]]} {
    error "spare [$inst getName] is used twice"
  }
  dict set ::spare_uses [$inst getName] [list [[$inst getMaster] getName] $role]
}

proc eco_revision {bit} {
  set low  [eco_inst "u_cfg.g_revision\\\[$bit\\\].u_bit._1_"]
  set high [eco_inst "u_cfg.g_revision\\\[$bit\\\].u_bit.opposite"]
  if {[[$low getMaster] getName] ne "sg13g2_tielo" || [[$high getMaster] getName] ne "sg13g2_tiehi"} {
    error "revision bit $bit has no tie pair"
  }
  set net [[eco_pin $low L_LO] getNet]
  if {$net eq "NULL"} {
    error "revision bit $bit is not on its tie-low"
  }
  eco_disconnect $low L_LO
  eco_connect $high L_HI $net
  lappend ::revision_flips $bit
  return $net
}

# Liberty's fanout limit of the kit's cells, which the map keeps to on
# every net that it touches
set max_fanout 8

global_route -start_incremental
source $eco_map
compare_instances $base_instances "after the map"

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------

set edited_nets [net_records]
set touched {}
dict for {name pins} $edited_nets {
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins} {
    lappend touched $name
  }
}
set removed_nets {}
dict for {name pins} $base_nets {
  if {![dict exists $edited_nets $name]} {
    lappend removed_nets $name
  }
}
if {[llength $removed_nets]} {
  error "the map removed nets: $removed_nets"
}
if {[llength $touched] == 0} {
  error "the map changed no connection"
}

set faults {}
set edited_cells {}
set touched_loads {}
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
    lappend edited_cells [$iterm getInst]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  dict set touched_loads $name $loads
  if {$loads > 0 && $drivers != 1} {
    lappend faults "net $name has $drivers drivers"
  }
  if {$loads > $max_fanout} {
    lappend faults "net $name has $loads loads"
  }
}
foreach name $touched {
  if {![dict exists $base_nets $name]} {
    continue
  }
  foreach pin [dict get $base_nets $name] {
    lassign [split $pin /] inst_name
    if {$inst_name ne "PIN"} {
      lappend edited_cells [$block findInst $inst_name]
    }
  }
}
foreach inst [lsort -unique $edited_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend faults "input [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "eco_metal:   $fault"
  }
  error "the map leaves [llength $faults] faults"
}

# A touched net is routed again whole, so its base wire must lie on the
# layers that the fix may change.
set high_nets {}
foreach name $touched {
  set net [$block findNet $name]
  if {![eco_low_net $net]} {
    lappend high_nets $name
  }
}
if {[llength $high_nets]} {
  error "touched nets with base wiring above $eco_top_layer: $high_nets"
}

foreach name $touched {
  set net [$block findNet $name]
  puts [format "eco_metal: touched net %-40s %d loads" $name [dict get $touched_loads $name]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_metal: [llength $touched] touched nets"
set_net_routing -layers Metal2-$eco_top_layer [get_nets $touched]
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The router can stop on a pin without access on a net that the edits did
# not touch (DRT-1231). The wires of the nets named in its message are
# destroyed and the route is run again.
proc route_in_detail {label} {
  set report $::eco_out/eco_metal_drc.rpt
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
      break
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach word [regexp -all -inline {[^\s,;()]+} $message] {
      lassign [split $word /] inst_name pin
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst ne "NULL" && $pin ne "" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      } else {
        set net [[ord::get_db_block] findNet $word]
      }
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      error "$label: no net found in the router's stop: $message"
    }
    puts "eco_metal: $label: router stopped on [lmap net $nets {$net getName}], routed again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$attempt > 3} {
    error "$label: the router stopped three times"
  }
  set violations [detailed_route_num_drvs]
  puts "eco_metal: $label: $violations router violations"
  if {$violations > 0} {
    error "$label: $violations router violations, see $report"
  }
}

route_in_detail "route"

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# Net and instance of each violating pin in the report
proc antenna_violations {report} {
  set block [ord::get_db_block]
  set handle [open $report r]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  set net ""
  set inst ""
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet $name]
      set inst ""
      if {$net eq "NULL"} {
        error "antenna report names unknown net $name"
      }
    } elseif {[regexp {^\s+Pin:\s+(\S+)/\S+\s} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "antenna report names unknown instance $name"
      }
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $inst eq ""} {
        error "antenna report has a violation outside a net and pin: $line"
      }
      if {[lsearch -exact $found [list $net $inst]] < 0} {
        lappend found [list $net $inst]
      }
    }
  }
  return $found
}

# The unused spare diode nearest to a violating pin
proc nearest_spare_diode {pin_inst} {
  lassign [center_of $pin_inst] x y
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::spare_diode || ![string match spare_* [$inst getName]]} {
      continue
    }
    if {[[$inst findITerm A] getNet] ne "NULL"} {
      continue
    }
    lassign [center_of $inst] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no unused spare diode is left"
  }
  return $best
}

# A violating net is routed again, and if that leaves it violating, the
# spare diode nearest to its first violating pin is wired to it. No diode
# or cell is added.
set antenna_report $eco_out/eco_metal_antenna.rpt
for {set round 1} {[set violations [check_antennas -report_file $antenna_report]] > 0} {incr round} {
  set nets {}
  set pins {}
  foreach violation [antenna_violations $antenna_report] {
    lassign $violation net inst
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
      lappend pins $inst
    }
  }
  if {[llength $nets] == 0} {
    error "check_antennas found $violations violations and the report names none"
  }
  if {$round > 2} {
    error "[llength $nets] nets still break the antenna rules: [lmap net $nets {$net getName}]"
  }
  global_route -start_incremental
  foreach net $nets inst $pins {
    if {$round == 2} {
      set diode [nearest_spare_diode $inst]
      puts "eco_metal: antenna on [$net getName] at [$inst getName], wired to [$diode getName]"
      eco_use $diode "antenna diode of [$net getName]"
      eco_connect $diode A $net
    } else {
      puts "eco_metal: antenna on [$net getName] at [$inst getName], routed again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_in_detail "antenna round $round"
}
puts "eco_metal: no antenna violation"

# ----------------------------------------------------------------------
# Rerouted nets and trunk rule
# ----------------------------------------------------------------------

# The router moves neighbours to make way. A moved trunk net would need
# the trunk report again, so the stage stops on one.
set rerouted {}
set others {}
dict for {name record} [wire_records] {
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $record} {
    lappend rerouted $name
    if {[lsearch -exact $touched $name] < 0} {
      lappend others $name
    }
  }
}
puts "eco_metal: [llength $rerouted] nets rerouted, [llength $others] of them untouched: [lrange $others 0 19]"
set high_nets {}
foreach name $rerouted {
  if {![eco_low_net [$block findNet $name]]} {
    lappend high_nets $name
  }
}
if {[llength $high_nets]} {
  error "nets routed above $eco_top_layer: $high_nets"
}
puts "eco_metal: every rerouted net lies on $eco_bottom_layer to $eco_top_layer"
set trunk_names [lmap net [trunk_nets] {$net getName}]
foreach name $others {
  if {[lsearch -exact $trunk_names $name] >= 0} {
    error "trunk net $name was rerouted"
  }
}

source $trunk_rule_file
set dbu [$block getDbUnitsPerMicron]
set trunk_widths {}
foreach {layer width} $trunk_rule_width {
  dict set trunk_widths $layer [expr {round($width * $dbu)}]
}
set tapered [tapered_trunks [trunk_nets] $trunk_widths]
if {[llength $tapered]} {
  error "trunk nets tapered by the route: [lmap net $tapered {$net getName}]"
}

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

# The base holds no metal fill shapes, since the decks' density rules are
# off and fill is left to the chip, so nothing is filled again here.
global_connect
check_placement
compare_instances $base_instances "after the route"

foreach object $released {
  $object setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Database, DEF, netlist and GDS
# ----------------------------------------------------------------------

# Spares that the map used, for the spare report's revision mode. A
# spare that the map connected without naming its role is listed too.
foreach name [dict keys $spare_pins] {
  if {![dict exists $spare_uses $name]} {
    puts "eco_metal: spare $name connected without a role"
    eco_use [$block findInst $name] "no role given"
  }
}
set handle [open $eco_out/spares_used.txt w]
puts $handle "# Spares used by $eco_map, written by the ECO stage"
dict for {name record} $spare_uses {
  puts $handle [format "use       %-28s %-18s %s" $name {*}$record]
  if {[dict exists $spare_pins $name]} {
    dict for {pin net} [dict get $spare_pins $name] {
      puts $handle [format "pin       %-28s %-8s %s" $name $pin $net]
    }
  }
}
foreach bit $revision_flips {
  puts $handle "revision  $bit 1"
}
close $handle
puts "eco_metal: [dict size $spare_uses] spares used, [llength $revision_flips] revision bits set"

write_db  $eco_out/eco_metal.odb
write_def $eco_out/$design.def
write_verilog $eco_out/$design.v

set lefs [concat [list $tech_lef $cell_lef] $macro_lefs]
set gds_files [concat [list $cell_gds] $macro_gds]
if {![info exists ::env(PYTHON_EXE)] || $::env(PYTHON_EXE) eq ""} {
  error "PYTHON_EXE is not set"
}
set command [list $::env(PYTHON_EXE) flow/merge_gds.py --def $eco_out/$design.def \
  --top $design --map $layer_map --out $eco_out/$design.gds]
foreach lef $lefs {
  lappend command --lef $lef
}
foreach gds $gds_files {
  lappend command --gds $gds
}
puts [exec {*}$command 2>@1]

puts [format "eco_metal: instances added %d, removed %d, moved %d" [dict get $instance_changes added] \
  [dict get $instance_changes removed] [dict get $instance_changes moved]]
