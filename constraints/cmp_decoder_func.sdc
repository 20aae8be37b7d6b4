# ============================================================================
# cmp_decoder_func.sdc  Read decoder, functional mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set clock_period 888
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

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

# Timing views are written without drivers
if {![info exists ::no_port_drivers]} {
  source constraints/port_drivers.sdc
}
set_load 2 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

# Every port, rst_n and cfg_* included, spends 60% of the period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.6 * $clock_period)}]

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![info exists ::scan_en_free] || [get_name $port] ne "scan_en"} {
    lappend data_inputs $port
  }
}

set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 50           [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]

# In the flow scan_en switches only in shift, where it has 6 ns, so it takes
# the whole functional period here instead of the data budget
if {[info exists ::scan_en_free]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
