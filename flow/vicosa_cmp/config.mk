# ============================================================================
# config.mk  ORFS settings for the top level
# ============================================================================

export DESIGN_NAME      = vicosa_cmp
export DESIGN_NICKNAME  = vicosa_cmp
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The partitions are black boxes. slang still resolves every module below
# them, so their whole source is listed and the register file is known.
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export VERILOG_FILES    = $(sort $(wildcard rtl/common/*.sv)) \
                          $(sort $(wildcard rtl/top/*.sv)) \
                          $(sort $(wildcard rtl/lane/*.sv)) \
                          $(sort $(wildcard rtl/decoder/*.sv))
export SYNTH_BLACKBOXES = cmp_lane cmp_decoder
export ADDITIONAL_LIBS  = $(REGFILE_LIB)
export SDC_FILE         = flow/vicosa_cmp/constraint.sdc
export SIGNOFF_SDC      = constraints/vicosa_cmp_func.sdc

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

export TOP_VIEW_DIR ?= build/topflow/views

export ADDITIONAL_LEFS  = $(TOP_VIEW_DIR)/cmp_lane.lef \
                          $(TOP_VIEW_DIR)/cmp_decoder.lef
export GDS_ALLOW_EMPTY  = fake.* cmp_lane cmp_decoder

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The views join only the corner lists, so synthesis runs before they exist.
# The register file's Liberty stays loaded because the SDC derates it by name.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB) \
                          $(TOP_VIEW_DIR)/cmp_lane_slow.lib \
                          $(TOP_VIEW_DIR)/cmp_decoder_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB) \
                          $(TOP_VIEW_DIR)/cmp_lane_fast.lib \
                          $(TOP_VIEW_DIR)/cmp_decoder_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 888
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_CANONICALIZE_TCL  = flow/vicosa_cmp/synth_encoding.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Row of partitions over the south strip, sizes in um
export TOP_CHANNEL      = 8
export TOP_EDGE_GAP     = 8
export TOP_NORTH_GAP    = 2.16
export TOP_STRIP        = 85
export TOP_CORE_INSET   = 1.08

lef_size = $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(1) 2>/dev/null)
LANE_SIZE    := $(call lef_size,$(TOP_VIEW_DIR)/cmp_lane.lef)
DECODER_SIZE := $(call lef_size,$(TOP_VIEW_DIR)/cmp_decoder.lef)

# Die width and height rounded up to whole sites and row pairs
ifneq ($(and $(LANE_SIZE),$(DECODER_SIZE)),)
TOP_DIE := $(shell echo $(LANE_SIZE) $(DECODER_SIZE) | awk '{ \
  w = 4 * $$1 + $$3 + 4 * $(TOP_CHANNEL) + 2 * $(TOP_EDGE_GAP) + 2 * $(TOP_CORE_INSET); \
  h = $(TOP_STRIP) + $(TOP_CHANNEL) + $$2 + $(TOP_NORTH_GAP) + 2 * $(TOP_CORE_INSET); \
  printf "%.3f %.3f", 0.108 * int(w / 0.108 + 0.999), 0.54 * int(h / 0.54 + 0.999) }')
export DIE_AREA  = 0 0 $(TOP_DIE)
export CORE_AREA = $(shell echo $(TOP_DIE) | awk '{ printf "%.3f %.3f %.3f %.3f", \
  $(TOP_CORE_INSET), $(TOP_CORE_INSET), $$1 - $(TOP_CORE_INSET), $$2 - $(TOP_CORE_INSET) }')
endif

export PLACE_SITE          = asap7sc7p5t
export FOOTPRINT_TCL       = flow/vicosa_cmp/pins.tcl
export PIN_TABLE           = doc/interface.rst
export MACRO_PLACEMENT_TCL = flow/vicosa_cmp/floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/vicosa_cmp/scan_swap.tcl
export PDN_TCL             = flow/vicosa_cmp/pdn.tcl

# Rows stop this far from a partition, so no row lies in a channel
export MACRO_ROWS_HALO_X   = 4
export MACRO_ROWS_HALO_Y   = 4

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PLACE_DENSITY         = 0.60
# The resizer inside timing-driven placement re-estimated parasitics after
# every net it repaired and had not finished the 66,310 nets of the top with
# its strip stages after 45 minutes. Timing is repaired ahead of
# legalization instead (place_repair.tcl).
export GPL_TIMING_DRIVEN     = 0
export HOLD_SLACK_MARGIN     = 20
export POST_GLOBAL_PLACE_TCL = flow/vicosa_cmp/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = flow/vicosa_cmp/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/common/place_report.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = flow/vicosa_cmp/layer_rc.tcl
