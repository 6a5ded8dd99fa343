# ----------------------------------------------------------------------
# power_idle.tcl
# Idle power from simulated activity, slow corner
# ----------------------------------------------------------------------

source flow/settings.tcl

set signoff_out   [setting_from_env SIGNOFF_OUT   build/signoff/$level]
set activity_file [setting_from_env IDLE_ACTIVITY build/$level/idle/activity.txt]
set constraints   [setting_from_env POWER_SDC_DIR constraints]
set out_dir       [setting_from_env POWER_OUT     build/$level/power_idle]
set corner        slow_1p08V_125C

file mkdir $out_dir

proc fail {message} {
  puts "POWER IDLE FAIL: $message"
  exit 1
}

foreach path [list $signoff_out/layout/final.odb $signoff_out/parasitics/$corner.spef $activity_file] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
if {[llength $slow_libs] < 3} {
  fail "the slow view in $view_dir lacks the cell or SRAM Liberty"
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

# The timer never carries an activity across a clock-to-output arc, and
# the SRAM views time their outputs so, which would leave the outputs and
# the pins that they drive without the simulated activity. The SRAMs are
# therefore read from copies whose output arcs are combinational. No
# timing is read here.
foreach lib $slow_libs {
  if {![string match RM_IHPSG13_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set handle [open $lib r]
  set text [read $handle]
  close $handle
  set outputs [regexp -all {bus\s*\(\s*[AB]_DOUT\s*\)} $text]
  set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
  if {$outputs == 0 || $arcs != $outputs} {
    fail "$lib has $arcs clock-to-output arcs for $outputs output buses"
  }
  set copy $out_dir/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
}
read_db $signoff_out/layout/final.odb

# Only the port drivers and loads of the constraints are read. With the
# clocks, the timer would give every pin of a clock network its clock's
# rate, also behind a closed gate, where the simulation gives the real one.
set handle [open $constraints/io.sdc r]
set port_commands 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(set_driving_cell|set_load) } $line]} {
    eval $line
    incr port_commands
  }
}
close $handle
if {$port_commands < 2} {
  fail "no port drivers and loads in $constraints/io.sdc"
}

set spef $signoff_out/parasitics/$corner.spef
read_spef $spef
report_parasitic_annotation > $out_dir/parasitics.rpt

# ----------------------------------------------------------------------
# Simulated activity
# ----------------------------------------------------------------------

# One line a net or open pin: name, transitions a second, fraction high.
set activity [dict create]
set handle [open $activity_file r]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 4} {
    fail "$activity_file:$line_number: not an activity line: $line"
  }
  lassign $line name rate duty unknown
  if {![string is double -strict $rate] || ![string is double -strict $duty]
      || $rate < 0 || $duty < 0 || $duty > 1} {
    fail "$activity_file:$line_number: bad rate or duty: $line"
  }
  dict set activity $name [list $rate $duty]
}
close $handle
puts "activity: [dict size $activity] nets and pins from $activity_file"

# A pin takes its net's waveform, and a pin on no net its own. A pin with
# neither fails, so nothing is left to propagation.
set pins_set 0
set open_set 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd]} {
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    set key "[string map {\\ {}} [get_full_name [$pin instance]]]/[get_property $pin lib_pin_name]"
    incr open_set
  } else {
    set key [string map {\\ {}} [get_full_name $net]]
  }
  if {![dict exists $activity $key]} {
    lappend missing [get_full_name $pin]
    continue
  }
  sta::set_power_pin_activity $pin {*}[dict get $activity $key]
  incr pins_set
}
set supply_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports [$bterm getName]
  }
}
set ports_set 0
foreach port [get_ports *] {
  set key [string map {\\ {}} [get_full_name $port]]
  if {$key in $supply_ports} {
    continue
  }
  if {![dict exists $activity $key]} {
    lappend missing [get_full_name $port]
    continue
  }
  sta::set_power_input_port_activity $port {*}[dict get $activity $key]
  incr ports_set
}
puts "activity: $pins_set pins ($open_set on no net) and $ports_set ports set from the simulation"
if {[llength $missing]} {
  fail "[llength $missing] pins or ports have no simulated activity, such as [lrange $missing 0 4]"
}

# The timer's own record of where each pin's activity came from
set not_user 0
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_pwr_gnd] && [lindex [get_property $pin activity] 2] ne "user"} {
    incr not_user
    dict lappend origins [lindex [get_property $pin activity] 2] [get_full_name $pin]
  }
}
dict for {origin names} $origins {
  puts "activity: [llength $names] pins of origin $origin, such as [lrange $names 0 2]"
}
if {$not_user} {
  fail "$not_user pins have an activity that is not the simulated one"
}

# ----------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------

report_power > $out_dir/power.rpt

set scene [sta::cmd_scene]
set sums  {0 0 0 0}
set macro_sums {0 0 0 0}
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set cell    [get_property $instance ref_name]
  set figures [sta::instance_power $instance $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $instance]] $cell {*}$figures] \t]
  set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
  if {$cell in [list $bank_master $buffer_master]} {
    set macro_sums [lmap sum $macro_sums figure $figures {expr {$sum + $figure}}]
  }
}
close $table

set milliwatts [lmap figure $sums {expr {$figure * 1000.0}}]
set summary [open $out_dir/power_idle.txt w]
foreach line [list \
    "Idle power of $level at $corner in the func mode, from $activity_file and $signoff_out" \
    [format "%-8s %10s %10s %10s %10s" part internal switching leakage total] \
    [format "%-8s %10.3f %10.3f %10.4f %10.3f" macros {*}[lmap figure $macro_sums {expr {$figure * 1000.0}}]] \
    [format "%-8s %10.3f %10.3f %10.4f %10.3f" block {*}$milliwatts]] {
  puts $summary $line
  puts $line
}
close $summary
puts [format "POWER IDLE PASS: %.3f mW, table in %s" [lindex $milliwatts 3] $out_dir/instances.tsv]
