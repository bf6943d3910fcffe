# Whole rebuild and sign-off of every level

STEPS := build/signoff_steps
SIGNOFF_JOBS ?= 5
signoff_run = signoff run signoff/$(1).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# Project checks on the final layouts: each level's floorplan and scan check of its final DEF, with
# the utilization measured after placement and before the clock tree, as the specification defines it, and
# the BIST check with planted faults, which shows that the delivered sequence reports the failing
# macro and address on the final netlists
LANE_SIGNOFF_CHECKS := check-scan-lane check-capture-lane floorplan-lane check-current-density-lane
TOP_SIGNOFF_CHECKS := check-scan-top check-capture-top check-xcheck check-hold-share check-ir-share check-flat-timing \
	floorplan-top check-current-density-top check-bist-tap check-bist-tap-bad
SIGNOFF_BUILDS := lane-build lane-signoff top-build top-signoff
SIGNOFF_STEPS := $(SIGNOFF_BUILDS) $(LANE_SIGNOFF_CHECKS) $(TOP_SIGNOFF_CHECKS)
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
report_check-current-density-lane = $(CHECKS)/current_density_eq_lane/density.log
report_check-current-density-top = $(CHECKS)/current_density_izar_dem/density.log
command_floorplan-lane = python3 scripts/check_floorplan.py --level eq_lane --def $(SIGNOFF_OUT)/eq_lane/layout/final.def \
	--placed-def $(LANE)/placed.def --settings flow/eq_lane/settings.tcl --outline $(LANE)/outline.tcl --chains $(LANE)/scan_chains.txt
command_floorplan-top = python3 scripts/check_floorplan.py --level izar_dem --def $(SIGNOFF_OUT)/izar_dem/layout/final.def \
	--placed-def $(TOP)/placed.def --settings flow/izar_dem/settings.tcl --outline $(TOP)/outline.tcl --chains $(TOP)/scan_chains.txt --lef $(TOP)/lane/eq_lane.lef

# $(call step,name,needs,report,command,steps that must end first)
define step
$(STEPS)/$(1).verdict: $(foreach before,$(5),$(STEPS)/$(before).verdict)
	@scripts/signoff_steps.sh run $(STEPS) $(1) $(2) '$(3)' $(4)

endef

# Which step waits for which. The lane's sign-off runs beside the top's build; the top's sign-off
# waits for the lane's, whose run its levels check reads. Builds of one level's stages never run side
# by side, since they would race on its stage keys. The checks run one after another, the lane's
# once the lane is signed off and the top's once the top is.
$(eval $(call step,lane-build,-,$(LANE),make --no-print-directory lane-gds lane-views,))
$(eval $(call step,lane-signoff,lane-build,$(SIGNOFF_OUT)/eq_lane/report.json,$(call signoff_run,eq_lane),lane-build))
$(eval $(call step,top-build,lane-build,$(TOP),make --no-print-directory top-gds,lane-build))
$(eval $(call step,top-signoff,top-build$(comma)lane-signoff,$(SIGNOFF_OUT)/izar_dem/report.json,$(call signoff_run,izar_dem),top-build lane-signoff))

# $(call check_line,checks,needs,steps that end first): checks in a line, each after the one before
previous_check :=
check_line = $(foreach check,$(1),$(eval $(call step,$(check),$(2),$(call step_report,$(check)),$(call step_command,$(check)),$(3) $(previous_check)))$(eval previous_check := $(check)))
$(call check_line,$(LANE_SIGNOFF_CHECKS),lane-signoff,lane-signoff)
previous_check :=
$(call check_line,$(TOP_SIGNOFF_CHECKS),top-signoff,top-signoff $(lastword $(LANE_SIGNOFF_CHECKS)))

# The steps run side by side as far as the order above allows. They call make by name, not through
# the MAKE variable, so that make -n signoff-steps lists them without running them.
.PHONY: signoff signoff-steps
signoff-steps: $(foreach name,$(SIGNOFF_STEPS),$(STEPS)/$(name).verdict)

signoff:
	@rm -rf $(STEPS) && mkdir -p $(STEPS)
	@make --no-print-directory -j 3 signoff-steps
	@scripts/signoff_steps.sh summary $(STEPS) $(SIGNOFF_STEPS)
