# ============================================================================
# eco.mk  Port buffer and hold ECO on routed levels
# ============================================================================

# The ECO reads 6_final of the base variant and writes its own 6_final views
# under FLOW_VARIANT eco. The report and GDS steps are the flow's own.
# Once scripts/rebudget.py has written the lane's revised port budgets from
# flat timing (specification, section 11.3), the lane's ECO reads them after
# its functional constraints; until then it repairs against the first
# budgets. Those budgets hold the revision's own 20 ps hold margin, so the
# lane's port paths are repaired to ECO_PORT_HOLD_MARGIN (10 ps: up to 4 ps
# lost in the reroute and up to 5 ps to sign-off's reference register), and
# its other paths to the ECO's margin (see eco.tcl). The decoder keeps its
# first budgets. The lane's setup repair aims 40 ps above zero, since its full
# reroute took about 30 ps (run 60); the other levels' aim 10 ps.
eco_budget = $(if $(filter cmp_lane,$(1)),$(wildcard constraints/$(1)_budget.sdc))
eco_vars   = $(call late_vars,$(1)) FLOW_VARIANT=eco ECO_SOURCE=$(call results,$(1)) \
             RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
             $(if $(call eco_budget,$(1)),ECO_BUDGET_SDC=$(call eco_budget,$(1)) ECO_PORT_HOLD_MARGIN=10) \
             $(if $(filter cmp_lane,$(1)),ECO_SETUP_MARGIN=40)
eco_inputs = $(call stamp,$(1),final) flow/common/eco.tcl flow/common/stage_report.tcl \
             flow/$(1)/constraint.sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
             constraints/port_drivers.sdc $(call eco_budget,$(1))

# The stamp rule of run_late_stage. The three steps run as separate calls, so
# a parallel make never starts the report before the ECO has written its
# database. The ECO script runs outside ORFS's timed steps, so its time and
# peak memory are taken here.
define run_eco_stage
	@mkdir -p build/flow/$(1)/stamps
	@hash=$$({ sha256sum $(call eco_inputs,$(1)); echo '$(DONT_USE) $(call eco_vars,$(1))'; } | sha256sum | cut -c1-32); \
	if [ -f $(call stamp,$(1),eco) ] && [ "$$(cat $(call stamp,$(1),eco))" = "$$hash" ]; then \
	  echo "eco-$(1): inputs unchanged"; \
	else \
	  rm -f $(call stamp,$(1),eco) && \
	  mkdir -p build/flow/$(1)/logs/asap7/$(1)/eco && \
	  /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. Peak memory: %MKB.' \
	    -o build/flow/$(1)/logs/asap7/$(1)/eco/6_0_eco.time \
	    $(call orfs,$(1)) $(call eco_vars,$(1)) run && \
	  $(call orfs,$(1)) $(call eco_vars,$(1)) do-6_report && \
	  $(call orfs,$(1)) $(call eco_vars,$(1)) do-gds && \
	  echo $$hash > $(call stamp,$(1),eco); \
	fi
endef

define eco_rules
.PHONY: eco-$(1)
eco-$(1): final-$(1)
	$$(call run_eco_stage,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# ----------------------------------------------------------------------------
# Flavour swaps on the ECO result
# ----------------------------------------------------------------------------

# LVT cells on the last setup paths and drivers over the slew limit take
# their SLVT twins on the routed ECO database, with no new routing, and the
# result is the vt variant.
vt_vars   = $(call late_vars,$(1)) FLOW_VARIANT=vt \
            ECO_SOURCE=build/flow/$(1)/results/asap7/$(1)/eco \
            RUN_SCRIPT=flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_vt \
            $(if $(call eco_budget,$(1)),ECO_BUDGET_SDC=$(call eco_budget,$(1)))
vt_inputs = $(call stamp,$(1),eco) flow/common/eco_vt.tcl flow/common/stage_report.tcl \
            constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(call eco_budget,$(1))

define vt_rules
.PHONY: vt-$(1)
vt-$(1): eco-$(1)
	@hash=$$$$({ sha256sum $$(call vt_inputs,$(1)); echo '$$(DONT_USE) $$(call vt_vars,$(1))'; } | sha256sum | cut -c1-32); \
	if [ -f $$(call stamp,$(1),vt) ] && [ "$$$$(cat $$(call stamp,$(1),vt))" = "$$$$hash" ]; then \
	  echo "vt-$(1): inputs unchanged"; \
	else \
	  rm -f $$(call stamp,$(1),vt) && \
	  $$(call orfs,$(1)) $$(call vt_vars,$(1)) run && \
	  $$(call orfs,$(1)) $$(call vt_vars,$(1)) do-6_report && \
	  $$(call orfs,$(1)) $$(call vt_vars,$(1)) do-gds && \
	  echo $$$$hash > $$(call stamp,$(1),vt); \
	fi
endef

$(foreach level,$(LEVELS),$(eval $(call vt_rules,$(level))))
