# ============================================================================
# config.mk  ORFS settings for the read decoder
# ============================================================================

export DESIGN_NAME      = cmp_decoder
export DESIGN_NICKNAME  = cmp_decoder
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

DECODER_RTL_DIR ?= rtl/decoder

export VERILOG_FILES    = rtl/common/cmp_pkg.sv \
                          rtl/common/cmp_clock_gate.sv \
                          $(sort $(wildcard $(DECODER_RTL_DIR)/*.sv))
export SDC_FILE         = flow/cmp_decoder/constraint.sdc
export SIGNOFF_SDC      = constraints/cmp_decoder_func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 888
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION = 52
export CORE_MARGIN      = 1.08
export PLACE_SITE       = asap7sc7p5t
export POST_FLOORPLAN_TCL = flow/common/floorplan.tcl
export PDN_TCL            = flow/common/pdn.tcl

# South pins follow the top's read-beat and decoded-line groups
export PIN_TABLE        = doc/interface.rst
export PIN_GROUP_MAP    = rb:in dl:out

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export PLACE_DENSITY         = 0.60
export HOLD_SLACK_MARGIN     = 20
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/common/place_report.tcl
export SKIP_REPORT_METRICS   = 0
