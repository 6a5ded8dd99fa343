# ----------------------------------------------------------------------
# x_after_reset.tcl
# Four-state reset simulation of a netlist
# ----------------------------------------------------------------------

source flow/settings.tcl

set design_file  [setting_from_env NETCHECK_DESIGN build/$level/synth/leine_acq.v]
set out_dir      [setting_from_env NETCHECK_OUT    build/$level/netchecks/x]
set sim_command  [setting_from_env NETLIST_SIM     ""]
set sim_timeout  [setting_from_env NETCHECK_TIMEOUT 900]
set harness      tests/x_after_reset_tb.sv

if {$sim_command eq ""} {
  error "NETLIST_SIM gives no simulator command"
}
if {![file exists $design_file]} {
  error "missing $design_file"
}
file mkdir $out_dir

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# A layout is written out as the netlist to simulate.
if {[file extension $design_file] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $design_file
  set netlist $out_dir/$design.v
  write_verilog $netlist
} else {
  set netlist $design_file
}

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

set kit_verilog $kit/sg13g2_stdcell/verilog
set sram_verilog $kit/sg13g2_sram/verilog
set handle [open $out_dir/files.f w]
puts $handle "+define+FUNCTIONAL"
puts $handle "-v $kit_verilog/sg13g2_udp.v"
puts $handle "-v $kit_verilog/sg13g2_stdcell.v"
puts $handle "$sram_verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
puts $handle "$sram_verilog/$buffer_master.v"
puts $handle "$sram_verilog/$bank_master.v"
puts $handle $netlist
puts $handle $harness
close $handle

set command [string map [list @top@ x_after_reset_tb @files@ $out_dir/files.f] $sim_command]
set log $out_dir/x_after_reset.log
puts "simulating $netlist: $command"
set started [clock seconds]
if {[catch {exec timeout $sim_timeout {*}$command > $log 2>@1} message]} {
  puts [exec tail -30 $log]
  error "simulation failed: $message"
}
set handle [open $log r]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {^(MISS|note|X AFTER RESET)} $line]} {
    puts $line
  }
}
if {![regexp -line {^X AFTER RESET PASS} $text]} {
  error "no pass line in $log"
}
puts "simulation time [expr {[clock seconds] - $started}] s"
