# Whole rebuild and sign-off of every level

STEPS := build/signoff_steps
SIGNOFF_JOBS ?=
signoff_run = signoff run signoff/$(1).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# Project checks on the final layouts, the floorplan and scan check of each final DEF before the BIST
# checks; the BIST check with planted faults shows that the delivered sequence reports the failing
# macro and address on the final netlists
SIGNOFF_CHECKS := $(filter-out check-bist-tap,$(CHECK_TARGETS)) floorplan-lane floorplan-top check-bist-tap check-bist-tap-bad
SIGNOFF_STEPS := lane-build lane-signoff top-build top-signoff eco-build eco-signoff $(SIGNOFF_CHECKS) $(ECO_CHECKS)
step_report = $(or $(report_$(1)),$(STEPS)/$(1).log)
step_command = $(or $(command_$(1)),make --no-print-directory FINAL_ONLY=1 $(1))
report_check-scan-lane = $(CHECKS)/scan_eq_lane/run.log
report_check-scan-top = $(CHECKS)/scan_izar_dem/run.log
report_check-xcheck = $(CHECKS)/xcheck_*/run.log
report_check-flat-timing = $(CHECKS)/flat_izar_dem/*.rpt
report_check-bist-tap = $(CHECKS)/bist_tap/*/run.log
report_check-bist-tap-bad = $(CHECKS)/bist_tap_bad/*.log
report_check-capture-lane = $(CHECKS)/capture_eq_lane/run.log
report_check-capture-top = $(CHECKS)/capture_izar_dem/run.log
report_check-scan-eco = $(CHECKS)/scan_izar_dem_eco1/run.log
report_check-capture-eco = $(CHECKS)/capture_izar_dem_eco1/run.log
report_check-xcheck-eco = $(CHECKS)/xcheck_izar_dem_eco1_*/run.log
report_check-flat-timing-eco = $(CHECKS)/flat_izar_dem_eco1/*.rpt
report_check-bist-tap-eco = $(CHECKS)/bist_tap_eco/*/run.log
command_floorplan-lane = python3 scripts/check_floorplan.py --level eq_lane --def $(LANE)/final.def \
	--settings flow/eq_lane/settings.tcl --outline $(LANE)/outline.tcl --chains $(LANE)/scan_chains.txt
command_floorplan-top = python3 scripts/check_floorplan.py --level izar_dem --def $(TOP)/final.def \
	--settings flow/izar_dem/settings.tcl --outline $(TOP)/outline.tcl --chains $(TOP)/scan_chains.txt --lef $(TOP)/lane/eq_lane.lef

# $(call step,name,needs,report,command)
step = @scripts/signoff_steps.sh run $(STEPS) $(1) $(2) '$(3)' $(4)
define newline


endef

# The steps call make by name, not through the MAKE variable, so that make -n lists them without
# running them. Only one whole sign-off may run at a time, and the steps run one after another.
.PHONY: signoff
signoff:
	@rm -rf $(STEPS) && mkdir -p $(STEPS)
	$(call step,lane-build,-,$(LANE),make --no-print-directory lane-gds lane-views)
	$(call step,lane-signoff,lane-build,$(SIGNOFF_OUT)/eq_lane/report.json,$(call signoff_run,eq_lane))
	$(call step,top-build,lane-build,$(TOP),make --no-print-directory top-gds)
	$(call step,top-signoff,top-build,$(SIGNOFF_OUT)/izar_dem/report.json,$(call signoff_run,izar_dem))
	$(call step,eco-build,top-build,$(ECO),make --no-print-directory eco-gds eco-src)
	$(call step,eco-signoff,eco-build,$(SIGNOFF_OUT)/izar_dem_eco1/report.json,$(call signoff_run,izar_dem_eco1))
	$(foreach check,$(SIGNOFF_CHECKS) $(ECO_CHECKS),$(call step,$(check),-,$(call step_report,$(check)),$(call step_command,$(check)))$(newline))
	@scripts/signoff_steps.sh summary $(STEPS) $(SIGNOFF_STEPS)
