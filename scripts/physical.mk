# ============================================================================
# physical.mk  Physical and clock tree figures per level
# ============================================================================

PHYSICAL_LEVELS := cmp_lane cmp_decoder vicosa_cmp
# The lane's marker repair after its revision (fix), its hold ECO on its
# revised budgets (rev), then its flavour swap (vt) come first, then the
# top's repairs on its routed ECO result (post); the decoder has none of them
PHYSICAL_STAGES := fix/6_final rev/6_final vt/6_final post/6_final eco/6_final base/6_final base/5_route base/4_cts base/3_place
PHYSICAL_DIR    := build/physical
PHYSICAL_VIEWS  ?= build/topflow/views

physical_root_cmp_lane    := build/flow/cmp_lane/results/asap7/cmp_lane
physical_root_cmp_decoder := build/flow/cmp_decoder/results/asap7/cmp_decoder
physical_root_vicosa_cmp  := build/topflow/vicosa_cmp/results/asap7/vicosa_cmp

# The latest stage present is read, unless PHYSICAL_ODB names a database.
# The report is written before it is shown, so the exit status is openroad's.
define physical_rules
.PHONY: physical-$(1)
physical-$(1):
	@mkdir -p $(PHYSICAL_DIR)
	@odb="$$(PHYSICAL_ODB)"; \
	if [ -z "$$$$odb" ]; then \
	  for stage in $(PHYSICAL_STAGES); do \
	    if [ -f $(physical_root_$(1))/$$$$stage.odb ]; then odb=$(physical_root_$(1))/$$$$stage.odb; break; fi; \
	  done; \
	fi; \
	if [ -z "$$$$odb" ]; then echo "physical-$(1): no database in $(physical_root_$(1))"; exit 1; fi; \
	LEVEL=$(1) ODB=$$$$odb TOP_VIEWS=$(PHYSICAL_VIEWS) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/physical_report.tcl \
	  > $(PHYSICAL_DIR)/$(1).log 2>&1; \
	status=$$$$?; \
	grep -E '^(physical_report|parasitics:|[a-z_/]+ +(PASS|FAIL) )' $(PHYSICAL_DIR)/$(1).log > $(PHYSICAL_DIR)/$(1).txt; \
	cat $(PHYSICAL_DIR)/$(1).txt; \
	if [ $$$$status -eq 0 ] && grep -q ' FAIL ' $(PHYSICAL_DIR)/$(1).txt; then status=1; fi; \
	if [ $$$$status -ne 0 ] && ! grep -q ' FAIL ' $(PHYSICAL_DIR)/$(1).txt; then tail -5 $(PHYSICAL_DIR)/$(1).log; fi; \
	exit $$$$status
endef

$(foreach level,$(PHYSICAL_LEVELS),$(eval $(call physical_rules,$(level))))
