# Whole rebuild and sign-off of every level

STEPS := build/signoff_steps
SIGNOFF_JOBS ?= 5
signoff_run = signoff run signoff/$(1).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# Steps of make signoff. Every level is built and signed off; the project's checks run on the final
# layouts of release 1.3.
SIGNOFF_BUILDS := lane-build lane-signoff top-build top-signoff eco-build eco-signoff lane-spare-build lane-spare-signoff \
	top-spare-build top-spare-signoff
SIGNOFF_STEPS := $(SIGNOFF_BUILDS) $(SPARE_CHECKS)
step_report = $(or $(report_$(1)),$(STEPS)/$(1).log)
step_command = $(or $(command_$(1)),make --no-print-directory FINAL_ONLY=1 $(1))
report_check-scan-lane-spare = $(CHECKS)/scan_eq_lane_eco1/run.log
report_check-scan-top-spare = $(CHECKS)/scan_izar_dem_eco2/run.log
report_check-capture-lane-spare = $(CHECKS)/capture_eq_lane_eco1/run.log
report_check-capture-top-spare = $(CHECKS)/capture_izar_dem_eco2/run.log
report_check-xcheck-spare = $(CHECKS)/xcheck_*_eco*_netlist/run.log
report_check-flat-timing-spare = $(CHECKS)/flat_izar_dem_eco2/*.rpt
report_check-bist-tap-spare = $(CHECKS)/bist_tap_spare/*/run.log

# $(call step,name,needs,report,command,steps that must end first)
define step
$(STEPS)/$(1).verdict: $(foreach before,$(5),$(STEPS)/$(before).verdict)
	@scripts/signoff_steps.sh run $(STEPS) $(1) $(2) '$(3)' $(4)

endef

# Which step waits for which. A sign-off run waits for the builds that it reads and for the lane
# run that its levels check reads. At most two sign-off runs go side by side, as memory allows: the
# two lanes', then release 1.1's and release 1.2's tops. The spare top's runs alone, after them,
# since the kit's extra DRC rules that it runs take over 30 GB in their tiles. Builds of one level's
# stages never run side by side, since they would race on its stage keys. The checks run one after
# another, the lane's once its spare level is signed off and the rest after the spare top.
$(eval $(call step,lane-build,-,$(LANE),make --no-print-directory lane-gds lane-views,))
$(eval $(call step,lane-signoff,lane-build,$(SIGNOFF_OUT)/eq_lane/report.json,$(call signoff_run,eq_lane),lane-build))
$(eval $(call step,top-build,lane-build,$(TOP),make --no-print-directory top-gds,lane-build))
$(eval $(call step,lane-spare-build,lane-build,$(LANE_SPARE),make --no-print-directory lane-spare-gds,lane-build))
$(eval $(call step,lane-spare-signoff,lane-spare-build,$(SIGNOFF_OUT)/eq_lane_eco1/report.json,$(call signoff_run,eq_lane_eco1),lane-spare-build))
$(eval $(call step,eco-build,top-build,$(ECO),make --no-print-directory eco-gds eco-src,top-build))
$(eval $(call step,top-signoff,top-build$(comma)lane-signoff,$(SIGNOFF_OUT)/izar_dem/report.json,$(call signoff_run,izar_dem),top-build lane-signoff lane-spare-signoff))
$(eval $(call step,eco-signoff,eco-build$(comma)lane-signoff,$(SIGNOFF_OUT)/izar_dem_eco1/report.json,$(call signoff_run,izar_dem_eco1),eco-build lane-signoff lane-spare-signoff))
$(eval $(call step,top-spare-build,eco-build$(comma)lane-spare-build,$(TOP_SPARE),make --no-print-directory top-spare-gds,eco-build lane-spare-build))
$(eval $(call step,top-spare-signoff,top-spare-build$(comma)lane-spare-signoff,$(SIGNOFF_OUT)/izar_dem_eco2/report.json,$(call signoff_run,izar_dem_eco2),top-spare-build lane-spare-signoff top-signoff eco-signoff))
SPARE_LANE_CHECKS := check-scan-lane-spare check-capture-lane-spare floorplan-lane-spare check-current-density-lane-spare
SPARE_TOP_CHECKS := $(filter-out $(SPARE_LANE_CHECKS),$(SPARE_CHECKS))

# $(call check_line,checks,needs,steps that end first): checks in a line, each after the one before
previous_check :=
check_line = $(foreach check,$(1),$(eval $(call step,$(check),$(2),$(call step_report,$(check)),$(call step_command,$(check)),$(3) $(previous_check)))$(eval previous_check := $(check)))
$(call check_line,$(SPARE_LANE_CHECKS),lane-spare-signoff,lane-spare-signoff)
$(call check_line,$(SPARE_TOP_CHECKS),top-spare-signoff,top-spare-signoff)

# The steps run side by side as far as the order above allows. They call make by name, not through
# the MAKE variable, so that make -n signoff-steps lists them without running them.
.PHONY: signoff signoff-steps
signoff-steps: $(foreach name,$(SIGNOFF_STEPS),$(STEPS)/$(name).verdict)

signoff:
	@rm -rf $(STEPS) && mkdir -p $(STEPS)
	@make --no-print-directory -j 4 signoff-steps
	@scripts/signoff_steps.sh summary $(STEPS) $(SIGNOFF_STEPS)
