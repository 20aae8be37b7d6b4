# ============================================================================
# eco_modes.tcl  The top's mode changes inside one ECO session
# ============================================================================

# flow/common/eco.tcl reads the functional constraints, then the shift
# constraints, then the functional ones again, in one session. SDC commands
# add to what is there, and the top's two modes treat the asynchronous reset
# inputs differently:
#
# - functional mode bounds rst_n and presetn by set_max_delay from the port
#   and cuts their hold (set_false_path -hold), with no input delay;
# - shift mode gives them input delays on their clocks, as every other port.
#
# Read in that order, the functional hold cut hid the reset inputs' shift
# hold (-39.8 ps on rst_n into u_reset's core synchronizer at sign-off, run
# 69), and the shift input delay of 4000 ps, which the functional constraints
# do not replace, turned the functional set_max_delay into a -3,793 ps miss
# (first top ECO attempt, run 74, stopped). An exception can be removed. An
# input delay with a reference pin cannot be removed, since the sign-off
# command's SDC helper refuses it (OpenSTA crashes later), but it can be set
# again on the same clock.

set ::eco_async_inputs {rst_n clk presetn pclk}

# Ahead of the shift constraints: the functional exceptions from the reset
# inputs go, so that shift-mode hold repair sees their paths
proc eco_before_shift {} {
  foreach {port clock} $::eco_async_inputs {
    unset_path_exceptions -from [get_ports $port]
  }
}

# After the functional constraints are read again: the shift input delays of
# the reset inputs are set to 0 on the same clock and reference, so that the
# functional set_max_delay counts from the reference register's clock arrival
# rather than 4 ns after it. Sign-off times these ports with no input delay at
# all, which starts them at 0, so the session reads them later than sign-off
# does, never earlier.
proc eco_after_shift {} {
  foreach {port clock} $::eco_async_inputs {
    set_input_delay {*}[at_mean_arrival $clock] -max 0 [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
  }
}
