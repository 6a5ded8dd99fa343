# ----------------------------------------------------------------------
# settings_backend.tcl
# Clock tree, routing and finishing settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_ports         {clk reg_clk}
set clock_tree_masters  {sg13g2_buf_* sg13g2_inv_*}
set clock_gate_masters  {sg13g2_slgcp_* sg13g2_lgcp_*}
set trunk_rule_file     $view_dir/trunk_rule.tcl
set trunk_layers        Metal4-Metal5

# No buf_2 in the tree. The estimate prices the double-width trunks
# low, and the weak driver then left the routed tree 0.25 ns slower on
# some branches than the tree stage balanced.
set clock_cells         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set branch_cell         sg13g2_buf_8
set leaf_cell           sg13g2_buf_4
set gate_buffer_cell    sg13g2_buf_4
set clock_slew          0.2
set gate_clock_slew     0.25
# On the eight-lane die a tree built to 0.25 ns clocked the gated
# branches of lanes 1 and 5 about 0.2 ns after the other lanes, and the
# clock report read 0.591 ns of skew over every sink against its 0.6 ns.
# Built to 0.15 ns it read 0.373 ns.
set clock_skew          [dict get {leine_acq 0.25 leine_acq8 0.15} $level]
set leaf_fanout         8
set gate_fanout         4
set capture_group       8
set insertion_limit     3.0
set skew_limit          0.6
set typical_slew_limit  0.150
set hold_margin         0.1
# Sign-off's extraction gave slews up to 10% above the flow's estimate
set slew_margin         15
# The ECO times sign-off's own extraction of the routed DEF. On it the
# flow read fast-corner hold at every register and macro input between
# 20 ps below and 5 ps above sign-off, so 0.02 ns of padding covers the
# optimistic side four times over. The 0.1 ns before covered the 58 ps
# by which the router's extraction read hold above sign-off.
set eco_hold_margin     0.02
set eco_setup_margin    0.15
set cts_setup_margin    0.0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_layers        Metal2-TopMetal1
set congestion_rounds   100

# Every layer is eased below the usual 0.65, 0.5 and 0.15, and Metal3
# most. With those, global routing ended one or two tracks over capacity
# on up to fifty gcell edges, nearly all on Metal3 in the channels between
# the facing sample buffers and east of them. Detailed routing takes
# seconds on this block, so the extra room costs no run time.
set layer_adjustments {
  Metal2      0.55
  Metal3      0.25
  Metal4      0.10
  Metal5      0.10
  TopMetal1   0.10
}

set antenna_cell        sg13g2_antennanp
set antenna_margin      30
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_wns_floor     -0.3
set route_setup_margin  0.0

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

set gds_file            $flow_out/$design.gds
set cell_gds            $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds           [list $kit/sg13g2_sram/gds/$bank_master.gds \
                              $kit/sg13g2_sram/gds/$buffer_master.gds]
set layer_map           $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set extraction_rules    $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
