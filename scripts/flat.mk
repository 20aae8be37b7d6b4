# ============================================================================
# flat.mk  Flat chip timing and the partition budget table
# ============================================================================

FLAT_DIR     ?= build/flat
FLAT_THREADS ?= 2

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each partition is read from its final variant (final_variant_LEVEL in the
# Makefile) once that has a final netlist, else from its base result
flat_variant = $(if $(wildcard build/flow/$(1)/results/asap7/$(1)/$(final_variant_$(1))/6_final.v),$(final_variant_$(1)),base)
flat_results = build/flow/$(1)/results/asap7/$(1)/$(call flat_variant,$(1))
flat_reports = build/flow/$(1)/reports/asap7/$(1)/$(call flat_variant,$(1))

flat_top_results     = build/topflow/vicosa_cmp/results/asap7/vicosa_cmp/$(firstword $(foreach variant,post eco,$(if \
                         $(wildcard build/topflow/vicosa_cmp/results/asap7/vicosa_cmp/$(variant)/6_final.v),$(variant))) base)

FLAT_TOP_NETLIST     ?= $(flat_top_results)/6_final.v
FLAT_TOP_SPEF        ?= $(flat_top_results)/6_final.spef
FLAT_LANE_NETLIST    ?= $(call flat_results,cmp_lane)/6_final.v
FLAT_LANE_SPEF       ?= $(call flat_results,cmp_lane)/6_final.spef
FLAT_LANE_SUMMARY    ?= $(call flat_reports,cmp_lane)/6_final_summary.txt
FLAT_DECODER_NETLIST ?= $(call flat_results,cmp_decoder)/6_final.v
FLAT_DECODER_SPEF    ?= $(call flat_results,cmp_decoder)/6_final.spef
FLAT_DECODER_SUMMARY ?= $(call flat_reports,cmp_decoder)/6_final_summary.txt

# ----------------------------------------------------------------------------
# One sta session for each mode and corner
# ----------------------------------------------------------------------------

# A session ends non-zero on a slack miss, which its last line names
flat_sta = mkdir -p $(FLAT_DIR) && ( \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR) FLOW_HOME=$(FLOW_HOME) \
  TOP_SDC=constraints/vicosa_cmp_$(1).sdc \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) LANE_SUMMARY=$(FLAT_LANE_SUMMARY) \
  DECODER_NETLIST=$(FLAT_DECODER_NETLIST) DECODER_SPEF=$(FLAT_DECODER_SPEF) \
  DECODER_SUMMARY=$(FLAT_DECODER_SUMMARY) \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
    > $(FLAT_DIR)/flat_$(1)_$(2).log 2>&1; \
  status=$$?; \
  if [ $$status -ne 0 ]; then tail -n 20 $(FLAT_DIR)/flat_$(1)_$(2).log; \
  else tail -n 1 $(FLAT_DIR)/flat_$(1)_$(2).log; fi; \
  exit $$status )

# The corners run one after the other to stay within the thread budget. FF
# runs even when SS misses, so that both reports and pin tables are written,
# and the misses of both are repeated last.
flat_mode = status=0; \
  $(call flat_sta,$(1),SS) || status=1; \
  $(call flat_sta,$(1),FF) || status=1; \
  [ $$status -eq 0 ] || grep -sh "^flat_timing: FAIL" $(FLAT_DIR)/flat_$(1)_SS.log $(FLAT_DIR)/flat_$(1)_FF.log; \
  exit $$status

.PHONY: flat-timing flat-timing-shift budget-table flat-test

flat-timing:
	@$(call flat_mode,func)

flat-timing-shift:
	@$(call flat_mode,shift)

budget-table:
	python3 scripts/budget_table.py --setup $(FLAT_DIR)/ports_func_SS.tsv \
	  --hold $(FLAT_DIR)/ports_func_FF.tsv --output $(FLAT_DIR)/budget_table.rst

flat-test:
	bash tests/cases/flat_bad_input.sh
	bash tests/cases/scan_en_bad_input.sh
