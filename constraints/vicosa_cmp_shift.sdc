# ============================================================================
# vicosa_cmp_shift.sdc  Top level, scan shift mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks clk and pclk
# ----------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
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

# scan_en is left free, since held at 1 it stops the rising edge at every
# clock gate and leaves the registers behind it untimed. It stays at 1
# through every shift cycle, which the scan shift bench asserts, so its own
# paths are bounded by one shift period and carry no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

if {![info exists ::no_port_drivers]} {
  source constraints/port_drivers.sdc
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

set apb_inputs  [get_ports {presetn paddr* psel penable pwrite pwdata* scan_in[8]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[8]}]
set core_inputs  [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] wr_valid wr_data* wr_addr* wr_tag* cw_ready rb_valid rb_data* rb_tag* dl_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] wr_ready cw_valid cw_data* cw_bytes* cw_beat* cw_last cw_raw cw_mask* cw_addr* cw_tags* rb_ready dl_valid dl_data* dl_tag*}]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set_input_delay  {*}$apb_outside  -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside  -min 0    $apb_inputs
set_output_delay {*}$apb_outside  -max 4000 $apb_outputs
set_output_delay {*}$apb_outside  -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# Control bits cross through cmp_sync and data is held under a handshake,
# so each direction is bounded by the receiving period and hold is not checked
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Same for the APB side into the core
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
