# ============================================================================
# che_ports.tcl   Port budgets by clock and interface
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
# FFT input, west
set_input_delay  {*}$core -max 4.9 [get_ports fft_*]
set_input_delay  {*}$core -min 0.0 [get_ports fft_*]

# demapper output, east
set_output_delay {*}$core -max 5.5 [get_ports dmp_*]
set_output_delay {*}$core -min 0.0 [get_ports dmp_*]

# pass-through, north to south
set_input_delay  {*}$core -max 6.1 [get_ports llr_in*]
set_input_delay  {*}$core -min 0.0 [get_ports llr_in*]
set_output_delay {*}$core -max 6.1 [get_ports llr_out*]
set_output_delay {*}$core -min 0.0 [get_ports llr_out*]

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------
# register ring, north
set ring_inputs [get_ports {ring_sdi ring_shift ring_update ring_capture}]
set_input_delay  {*}$ring -max 16.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 16.0 [get_ports ring_sdo]
set_output_delay {*}$ring -min 0.0  [get_ports ring_sdo]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The tester gives the scan ports 16 ns of its 40 ns shift period. Each
# port keeps that share of the period of the clock that it serves, which
# is 16 ns in shift and tighter under the functional core period.
set scan_share [expr {16.0 / 40.0}]
set core_scan  [expr {$scan_share * $core_period}]
set ring_scan  [expr {$scan_share * $ring_period}]

# chains 0 to 6 on clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max $core_scan $core_scan_in
set_input_delay  {*}$core -min 0.0        $core_scan_in
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min 0.0        $core_scan_out

# chain 7 on clk_ring
set_input_delay  {*}$ring -max $ring_scan [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0.0        [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_scan [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0        [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core -max $core_scan $scan_controls
set_input_delay  {*}$core -min 0.0        $scan_controls

# scan_en also reaches chain 7 and the ring's clock gates, so it is timed
# from the tester's edge on each clock, and each register's hold is checked
# against its own clock's copy. The other clock's copy is no crossing, yet
# the crossing bound of one core period would hold it to less than the
# ring budget. One shift period bounds every path from scan_en instead.
set_input_delay  {*}$ring -max $ring_scan -add_delay [get_ports scan_en]
set_input_delay  {*}$ring -min 0.0        -add_delay [get_ports scan_en]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_en]
