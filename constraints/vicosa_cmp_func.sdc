# ============================================================================
# vicosa_cmp_func.sdc  Top level, functional mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks clk and pclk
# ----------------------------------------------------------------------------

set core_period 888
set apb_period  10000

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has only a typical view, so its delays carry 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan_en low. The flow SDC sets scan_en_free and
# leaves it open, so that shift paths get hold repair too.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

if {![info exists ::no_port_drivers]} {
  source constraints/port_drivers.sdc
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Core ports on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set write_inputs   [get_ports {wr_valid wr_data* wr_addr* wr_tag*}]
set beat_outputs   [get_ports {cw_valid cw_data* cw_bytes* cw_beat* cw_last cw_raw cw_mask* cw_addr* cw_tags*}]
set read_inputs    [get_ports {rb_valid rb_data* rb_tag*}]
set line_outputs   [get_ports {dl_valid dl_data* dl_tag*}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Write lines in
set_input_delay  {*}$core_outside -max 400 $write_inputs
set_input_delay  {*}$core_outside -min 0   $write_inputs
set_output_delay {*}$core_outside -max 400 [get_ports wr_ready]
set_output_delay {*}$core_outside -min 0   [get_ports wr_ready]

# Compressed write beats out
set_output_delay {*}$core_outside -max 356 $beat_outputs
set_output_delay {*}$core_outside -min 0   $beat_outputs
set_input_delay  {*}$core_outside -max 356 [get_ports cw_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports cw_ready]

# Compressed read beats in
set_input_delay  {*}$core_outside -max 445 $read_inputs
set_input_delay  {*}$core_outside -min 0   $read_inputs
set_output_delay {*}$core_outside -max 445 [get_ports rb_ready]
set_output_delay {*}$core_outside -min 0   [get_ports rb_ready]

# Decoded lines out
set_output_delay {*}$core_outside -max 400 $line_outputs
set_output_delay {*}$core_outside -min 0   $line_outputs
set_input_delay  {*}$core_outside -max 400 [get_ports dl_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports dl_ready]

# Core scan chains
set_input_delay  {*}$core_outside -max 400 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# In the flow scan_en switches only in shift, where it has 6 ns, so it takes
# the whole functional period there instead of the port budget
set scan_enable_budget [expr {[info exists ::scan_en_free] ? 0 : 400}]
set_input_delay  {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0                   [get_ports scan_en]

# ----------------------------------------------------------------------------
# APB ports on pclk
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata* scan_in[8]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[8]}]

set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and meets a synchronizer first, so its
# wire to that stage is bounded by one core period and hold is not checked
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, bounded by one APB period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# Control bits cross through cmp_sync and data is held under a handshake,
# so each direction is bounded by the receiving period and hold is not checked
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Same for the APB side into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
