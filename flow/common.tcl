# ----------------------------------------------------------------------
# common.tcl
# Library, database and parasitics loading
# ----------------------------------------------------------------------

source flow/settings.tcl

proc read_libraries {} {
  if {[llength $::slow_libs] == 0 || [llength $::fast_libs] == 0} {
    error "no slow or fast Liberty in $::view_dir"
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_stage {stage} {
  read_libraries
  read_db $::flow_out/$stage.odb
  read_sdc $::sdc_file
  source $::rc_script
}

proc save_stage {stage} {
  file mkdir $::flow_out
  write_db $::flow_out/$stage.odb
}

proc find_macros {master index_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp $index_pattern [$inst getName] -> index]} {
      error "macro [$inst getName] has no index"
    }
    dict set found $index $inst
  }
  return $found
}

# The bank that a lane register or a crossbar select serves, or ""
proc bank_of_register {name} {
  if {[regexp {^u_lane\\?\[(\d+)\\?\]\.} $name -> index]} {
    return $index
  }
  set widths {bank_valid 1 bank_first 1 bank_clip 1 bank_addr 9 bank_i 16 bank_q 16}
  if {[regexp {^u_crossbar\.(bank_[a-z]+)\\?\[(\d+)\\?\]} $name -> field bit]
      && [dict exists $widths $field]} {
    return [expr {$bit / [dict get $widths $field]}]
  }
  return ""
}
