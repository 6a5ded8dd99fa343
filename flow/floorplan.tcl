# ----------------------------------------------------------------------
# floorplan.tcl
# Scan replacement, core size and rows
# ----------------------------------------------------------------------

source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# ----------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------

# Each register is rebuilt as its scan twin with the same name and nets.
# This runs before the power grid, which the swap must not see half done.
set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_en   [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *gcp_* [$master getName]]} {
    continue
  }
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]} {
    puts "register without scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain registers have no scan twin"
}
puts "scan replacement: $swapped registers"

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

set dbu         [$block getDbUnitsPerMicron]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width  [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

puts [format "cell area      %10.0f um2" $cell_area]
puts [format "macro area     %10.0f um2" $macro_area]
puts [format "core           %10.2f x %.2f um" $core_width $core_height]
puts [format "die            %10.2f x %.2f um" $die_width $die_height]
puts [format "utilization    %10.4f" $utilization]
puts [format "die aspect     %10.4f" [expr {$die_width / $die_height}]]

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $lower_track_x -y_offset 0 -y_pitch $lower_track_y
}
make_tracks TopMetal1 -x_offset $top1_track_offset -x_pitch $top1_track_pitch \
                      -y_offset $top1_track_offset -y_pitch $top1_track_pitch
make_tracks TopMetal2 -x_offset $top2_track_offset -x_pitch $top2_track_pitch \
                      -y_offset $top2_track_offset -y_pitch $top2_track_pitch

save_stage floorplan
