# ----------------------------------------------------------------------
# settings.tcl
# Layout settings by stage
# ----------------------------------------------------------------------

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Both levels are module leine_acq, built in folders of their own.
set design          leine_acq
set level           [setting_from_env LEVEL      leine_acq]
if {$level ni {leine_acq leine_acq8}} {
  error "LEVEL must be leine_acq or leine_acq8, not $level"
}
set kit             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view_dir        [setting_from_env VIEW_DIR   build/view]
set netlist         [setting_from_env NETLIST    build/$level/synth/leine_acq.v]
set sdc_file        [setting_from_env FLOW_SDC   constraints/flow.sdc]
set flow_out        [setting_from_env FLOW_OUT   build/$level/flow]

set platform_lef    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef        $platform_lef/sg13g2_tech.lef
set cell_lef        $platform_lef/sg13g2_stdcell.lef
set bank_master     RM_IHPSG13_2P_512x32_c2_bm_bist
set buffer_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs      [list $kit/sg13g2_sram/lef/$bank_master.lef \
                          $kit/sg13g2_sram/lef/$buffer_master.lef]

# Cells ahead of macros, so that the first file read sets the units.
set slow_libs       [concat [glob -nocomplain $view_dir/sg13g2_stdcell*slow_1p08V_125C*.lib] \
                            [glob -nocomplain $view_dir/RM_IHPSG13_*slow_1p08V_125C*.lib]]
set fast_libs       [concat [glob -nocomplain $view_dir/sg13g2_stdcell*fast_1p32V_m40C*.lib] \
                            [glob -nocomplain $view_dir/RM_IHPSG13_*fast_1p32V_m55C*.lib]]

set rc_script       $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Fixed outline of each level's frozen netlist, derived in the
# specification's floorplan section. An ECO adds cells inside it and
# never moves it.
set outlines {
  leine_acq   {2825.28 1765.79}
  leine_acq8  {2958.24 1848.95}
}
lassign [dict get $outlines $level] die_width die_height
set core_margin_x       16.32
set core_margin_y       11.34
set core_utilization    0.62
set die_aspect          1.6
set site_name           CoreSite
set site_width          0.48
set row_height          3.78

# Metal1 to Metal5 tracks follow the cells' pin grid, not the layer pitch.
set lower_track_x       0.48
set lower_track_y       0.42
set top1_track_offset   1.46
set top1_track_pitch    2.28
set top2_track_offset   2.0
set top2_track_pitch    4.0

# Scan twins by function: every register of the netlist gets one.
set scan_twins {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macro_gap           30.0
set bank_clock_gap      60.0
set macro_halo          10.0
set buffer_pair_gap     100.0
set bank_pair_gap       100.0

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set side_pin_layer      Metal3
set side_pin_pitch      1.68
set gap_pin_layer       Metal4
set gap_pin_pitch       0.96
set over_pin_layer      TopMetal1
set over_pin_pitch      4.56
set pin_clearance       5.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width          0.44
set metal5_width        1.6
set metal5_pitch        75.6
set metal5_offset       1.89
set top1_width          2.2
set top1_pitch          37.8
set top1_offset         13.6
set top2_width          2.2
set top2_pitch          75.6
set top2_offset         13.6
set macro_strap_width   1.8
set macro_strap_pitch   15.0
set macro_strap_offset  5.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# With eight lanes, lane i serves bank i whenever every lane is on, so
# each lane's registers are held beside its bank. Six lanes step over
# the banks in turn and stay unguided.
set lane_regions        [dict get {leine_acq 0 leine_acq8 1} $level]
set edge_depth          120.0

set signal_layers       Metal2-TopMetal1
set clock_layers        Metal2-TopMetal1
set place_density       0.70
set scan_chains         16
set reg_chain           15
set chain_band          20.0
set tie_group_size      8
set tie_band            20.0
set setup_margin        0.0

# Spare islands on a hexagonal grid, moved off the macros, and more where
# a free point is still farther than the target from every island. The
# grid alone reaches 132 um. The target leaves 15 um below the
# specification's 150 um, 5 um held in hand and the rest for legalization
# and the raster, which took 7.5 um.
set spare_pitch         240.0
set spare_target        135.0
set spare_raster        15.0
set spare_row_width     40.0
set spare_flop          sg13g2_sdfrbpq_1
set spare_diode         sg13g2_antennanp

# REVISION that the base's ties give: 1 on revision B, which has the
# register map of revision 1. A metal fix raises it from here.
set base_revision       1
set spare_gates {
  nand2   sg13g2_nand2_1
  nor2    sg13g2_nor2_1
  and2    sg13g2_and2_1
  or2     sg13g2_or2_1
  xor2    sg13g2_xor2_1
  xnor2   sg13g2_xnor2_1
  aoi21   sg13g2_a21oi_1
  oai21   sg13g2_o21ai_1
  mux2    sg13g2_mux2_1
  inv1    sg13g2_inv_1
  inv4    sg13g2_inv_4
  buf1    sg13g2_buf_1
  buf4    sg13g2_buf_4
}
set spare_diodes        1
set spare_grid_flops    2
set spare_unit_flops    4
set spare_unit_copies   2

# Islands beside the units that a metal fix is most likely to change,
# found by their registers. Each island's flip-flops take the unit's clock.
set spare_units {
  cfg     clk       {u_cfg.*}
  record  clk       {u_peak.d_data* u_peak.queue_* u_peak.records_waiting*}
  reg     reg_clk   {u_reg_port.*}
}
