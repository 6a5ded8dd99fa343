# ----------------------------------------------------------------------
# scan_shift_sim.tcl
# Scan shift simulation through every chain
# ----------------------------------------------------------------------

source flow/settings.tcl

set design_file  [setting_from_env NETCHECK_DESIGN build/$level/flow/place.def]
set out_dir      [setting_from_env NETCHECK_OUT    build/$level/netchecks/scan]
set sim_command  [setting_from_env NETLIST_SIM     ""]
set sim_timeout  [setting_from_env NETCHECK_TIMEOUT 1800]
set harness      tests/scan_shift_tb.sv

if {$sim_command eq ""} {
  error "NETLIST_SIM gives no simulator command"
}
if {![file exists $design_file]} {
  error "missing $design_file"
}
file mkdir $out_dir

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# A layout is written out as the netlist to simulate.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
  set netlist $out_dir/$design.v
  write_verilog $netlist
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $design_file
  link_design $design
  set netlist $design_file
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

proc is_scan_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_plain_register {inst} {
  return [string match sg13g2_df* [[$inst getMaster] getName]]
}

# Repair and the clock tree may put buffers, inverters and delay cells on
# a chain, so the trace passes through them.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs reached from a net, each with its inversion
proc chain_loads {net inverted} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[is_scan_register $inst] && $pin eq "SCD"} {
      lappend loads [list register $inst $inverted]
    } elseif {[is_buffer $inst]} {
      set flip [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet] $flip]
        }
      }
    }
  }
  return $loads
}

set lengths   {}
set inversion {}
set stitched  [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan chain $chain: $port is missing or unconnected"
  }
  set net [$bterm getNet]
  set inverted 0
  set count 0
  while {1} {
    set loads [chain_loads $net $inverted]
    set registers [lsearch -all -inline -index 0 $loads register]
    set ports     [lsearch -all -inline -index 0 $loads port]
    if {[llength $registers] + [llength $ports] != 1} {
      error "scan chain $chain forks or ends after $count registers: [llength $registers] scan inputs and [llength $ports] ports on [$net getName]"
    }
    if {[llength $ports]} {
      lassign [lindex $ports 0] kind name inverted
      if {$name ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends at $name"
      }
      break
    }
    lassign [lindex $registers 0] kind inst inverted
    if {[dict exists $stitched $inst]} {
      error "scan chain $chain returns to [$inst getName] after $count registers"
    }
    dict set stitched $inst $chain
    incr count
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan chain $chain stops at [$inst getName], whose Q is open"
    }
  }
  lappend lengths $count
  lappend inversion $inverted
  puts [format "scan chain %2d: %5d registers%s" $chain $count [expr {$inverted ? ", inverted" : ""}]]
}

# Every register must lie on a chain.
set loose 0
set plain 0
foreach inst [$block getInsts] {
  if {[is_scan_register $inst]} {
    if {![dict exists $stitched $inst]} {
      incr loose
      if {$loose <= 10} {
        puts "scan register [$inst getName] is on no chain"
      }
    }
  } elseif {[is_plain_register $inst]} {
    incr plain
    if {$plain <= 10} {
      puts "register [$inst getName] has no scan input"
    }
  }
}
if {$loose || $plain} {
  error "$loose scan registers on no chain, $plain registers without scan"
}
puts "every one of [dict size $stitched] registers lies on a chain"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# The harness reads the chain table from a generated include.
set handle [open $out_dir/scan_chains.svh w]
puts $handle "// scan_chains.svh, generated by scripts/scan_shift_sim.tcl from $design_file"
puts $handle "localparam int CHAINS = $scan_chains;"
puts $handle "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inversion {, }]};"
close $handle

set kit_verilog $kit/sg13g2_stdcell/verilog
set sram_verilog $kit/sg13g2_sram/verilog
set handle [open $out_dir/files.f w]
puts $handle "+define+FUNCTIONAL"
puts $handle "+incdir+$out_dir"
puts $handle "-v $kit_verilog/sg13g2_udp.v"
puts $handle "-v $kit_verilog/sg13g2_stdcell.v"
puts $handle "$sram_verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
puts $handle "$sram_verilog/$buffer_master.v"
puts $handle "$sram_verilog/$bank_master.v"
puts $handle $netlist
puts $handle $harness
close $handle

set command [string map [list @top@ scan_shift_tb @files@ $out_dir/files.f] $sim_command]
set log $out_dir/scan_shift_sim.log
puts "simulating: $command"
set started [clock seconds]
if {[catch {exec timeout $sim_timeout {*}$command > $log 2>@1} message]} {
  puts [exec tail -30 $log]
  error "simulation failed: $message"
}
set handle [open $log r]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {^(chain|SCAN SHIFT)} $line]} {
    puts $line
  }
}
if {![regexp -line {^SCAN SHIFT PASS} $text]} {
  error "no pass line in $log"
}
puts "simulation time [expr {[clock seconds] - $started}] s"
