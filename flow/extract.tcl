# ----------------------------------------------------------------------
# extract.tcl
# Sign-off parasitics of a routed DEF at three corners
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_backend.tcl

set def_file    [setting_from_env EXTRACT_DEF ""]
set extract_dir [setting_from_env EXTRACT_DIR ""]
if {$def_file eq "" || $extract_dir eq ""} {
  error "EXTRACT_DEF and EXTRACT_DIR must name the routed DEF and the output folder"
}
file mkdir $extract_dir

# The router's own extraction gave about 5% more capacitance than
# sign-off's from the same rules, and a tenth of the via resistance. This
# session reads the DEF with the platform's LEF, as sign-off does, so the
# via resistance is the technology LEF's.
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_def $def_file
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "via resistance [$layer getName] [$layer getResistance]"
  }
}

# Nominal corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal $extract_dir/${level}_nom.spef
write_spef $nominal

# Max and min corners
# The extraction rules are nominal only. Sign-off takes the max and min
# corners as the nominal capacitance scaled by the spread of the kit's
# other rule sets, so only the capacitance unit of the file changes.
set capacitance_scale {max 1.12 min 0.88}

foreach rc {max min} {
  set source_handle [open $nominal r]
  set target_handle [open $extract_dir/${level}_$rc.spef w]
  set scaled 0
  while {!$scaled && [gets $source_handle line] >= 0 && ![string match "*D_NET*" $line]} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT [dict get $capacitance_scale $rc] PF"
      set scaled 1
    }
    puts $target_handle $line
  }
  fcopy $source_handle $target_handle
  close $source_handle
  close $target_handle
  if {!$scaled} {
    error "$nominal has no *C_UNIT 1 PF line ahead of its nets"
  }
}
