# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of leine_acq
# ----------------------------------------------------------------------

set out_dir    $::env(SYNTH_OUT)
set view_dir   $::env(VIEW_DIR)
set sdc_file   $::env(SYNTH_SDC)
set sdc_helper $::env(SDC_HELPER_DIR)
set lane_define $::env(LANE_DEFINE)
set rtl_files  $::env(RTL_FILES)
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Cells first, since the first Liberty sets the units.
set cell_libs  [glob $view_dir/sg13g2_stdcell*slow_1p08V_125C*.lib]
set macro_libs [glob $view_dir/RM_IHPSG13_*slow_1p08V_125C*.lib]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# Without the technology LEF the wire load model of the library is used,
# which doubles the netlist of a large IHP block.
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# ----------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------

# Bus keeper and pads serve no logic. Latches have no scan twin. Scan
# registers are swapped in at the floorplan, from plain ones only. The
# clock gate without a test enable would stop the clock in scan shift.
# Delay cells are left to hold repair in layout. Three-state drivers
# and antenna, fill and decap cells are layout's own.
set_dont_use {
  sg13g2_sighold
  sg13g2_IOPad*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_sdf*
  sg13g2_lgcp_*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers stay as written and with the polarity of the text, so that
# the sign-off register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each revision bit keeps a tie cell of its own, which no constant passes,
# so that a metal fix can flip one bit without touching the read mux.
set_keep_hierarchy -in_place revision_bit
# The reset synchronizers keep their boundary too, so that no gate merges
# a reset pin's test bypass with the logic that takes the reset through D.
set_keep_hierarchy -in_place reset_sync
set_tie_cells -per_port

# The lane count comes from the same define as in simulation and sign-off.
read_rtl -top leine_acq -define $lane_define {*}$rtl_files
# The constraints source the sign-off helper for port budgets.
read_sdc -read_dir $sdc_helper $sdc_file

# The lane gates are instantiated in the text. More gates are inferred
# with the same cell, which the library bars, and layout moves their test
# enable from the tie cell to scan_en.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# The layout puts no buffers on the ports.
set_layout_estimate -no_port_buffers

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_netlist -flat -paths $out_dir/leine_acq.v
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -group_path_count 20 -format end > $out_dir/timing.rpt
