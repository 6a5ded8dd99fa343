# ----------------------------------------------------------------------
# crossings.sdc
# Reset inputs and register port crossings
# ----------------------------------------------------------------------

set crossing_bound $clk_period

# ----------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------

set reset_inputs [get_ports {rst_n reg_rst_n}]

# In clk both resets enter through two-stage synchronizers that assert and
# release on clk edges; in reg_clk they clear two-stage synchronizers at
# once. rst_n also masks s_ready and d_valid at the ports. None of these
# paths has a clock relation, so each is bounded to one core period
# instead of timed.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# Assertion may come at any time, so no hold relation exists.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------
# Register handshake, reg_clk to clk
# ----------------------------------------------------------------------

set request_level   [get_cells u_reg_port.req_level*]
set request_sync    [get_cells u_reg_bridge.u_req_sync.stage1_q*]
set request_hold    [get_cells {u_reg_port.hold_write* u_reg_port.hold_addr* u_reg_port.hold_wdata*}]
set request_capture [get_cells {u_reg_bridge.acc_write* u_reg_bridge.acc_addr* u_reg_bridge.acc_wdata*}]

# The request level enters clk through a two-stage synchronizer. One core
# period keeps its skew against the holding registers small.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_level -to $request_sync
# The clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from $request_level -to $request_sync

# The holding registers are stable from before the request rises until
# the acknowledge falls. The bound makes them settle before the synchronized request.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_hold -to $request_capture
# The clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from $request_hold -to $request_capture

# ----------------------------------------------------------------------
# Register handshake, clk to reg_clk
# ----------------------------------------------------------------------

set acknowledge_level [get_cells u_reg_bridge.ack_level*]
set acknowledge_sync  [get_cells u_reg_port.u_ack_sync.stage1_q*]
set read_hold         [get_cells u_reg_bridge.rdata_hold*]
set read_capture      [get_cells u_reg_port.r_rdata*]

# The acknowledge level enters reg_clk through a two-stage synchronizer.
# One core period keeps its skew against the read data hold small.
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_level -to $acknowledge_sync
# The clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from $acknowledge_level -to $acknowledge_sync

# The read data hold is loaded before the acknowledge rises and is stable
# until the request falls. The bound makes it settle before the synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from $read_hold -to $read_capture
# The clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from $read_hold -to $read_capture
