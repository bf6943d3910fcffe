# Release 1.3: spare cells as ECOs on the routed lane and top of release 1.2

LANE_SPARE := build/eq_lane_eco1
TOP_SPARE := build/izar_dem_eco2
SPARE_FLOW := flow/spares.py flow/kit.py flow/common.tcl flow/spares.tcl
LANE_SPARE_FILES := $(LANE_SPARE)/views/eq_lane.lef $(foreach corner,$(CORNERS),$(LANE_SPARE)/views/eq_lane_$(corner).lib) \
	$(LANE)/scan_chains.txt

.PHONY: lane-spare-gds lane-spare-views lane-spare-route top-spare-gds top-spare-route spares-gds

# $(call spare_stages,level,build,start level build,backend inputs,LEFs of the level's macros)
define spare_stages
$(2)/plan.key: $(3)/final.key FORCE
	$$(call stage_key,$(3)/final.key flow/spares.py flow/kit.py flow/$(1)/settings.tcl $(5),$(1),Design Spares,)

$(2)/spares_plan.tcl: $(2)/plan.key | $(3)/final.odb
	@echo "== $(1) spare plan"
	@python3 flow/spares.py --settings flow/$(1)/settings.tcl --def $(3)/final.def \
		--lef $$(PLATFORM)/lef/sg13g2_stdcell.lef $(5) --tcl $$@ --report $(2)/spares_plan.rpt

$(2)/spares.key: $(2)/plan.key FORCE
	$$(call stage_key,$(2)/plan.key $(SPARE_FLOW) $(4),$(1),Design Spares,$$(LAYOUT_VERSION))

$(2)/spares.odb: $(2)/spares.key | $(2)/spares_plan.tcl
	@echo "== $(1) spares"
	@cp $(3)/final.odb $(2)/start.odb
	@$$(call layout,$(1),flow/spares.tcl,$(2)/spares.log)

$(2)/final.key: $(2)/spares.key FORCE
	$$(call stage_key,$(2)/spares.key flow/spares_finish.tcl flow/spare_rules.tcl,$(1),Design Spares,$$(LAYOUT_VERSION))

$(2)/final.odb: $(2)/final.key | $(2)/spares.odb
	@echo "== $(1) final"
	@$$(call layout,$(1),flow/spares_finish.tcl,$(2)/final.log)
endef
$(eval $(call spare_stages,eq_lane_eco1,$(LANE_SPARE),$(LANE),$(LANE_BACKEND),$(foreach m,$(LANE_MACROS),$(call MACRO_LEF,$(m)))))

# Lane stream, picture and views, the cell still named eq_lane
$(LANE_SPARE)/gds.key: $(LANE_SPARE)/final.key FORCE
	$(call stage_key,$(LANE_SPARE)/final.key flow/gds.py,eq_lane_eco1,Design,$(STREAM_VERSION))

$(LANE_SPARE)/final.gds: $(LANE_SPARE)/gds.key | $(LANE_SPARE)/final.odb
	@echo "== eq_lane_eco1 stream"
	@$(call stream,eq_lane,$(LANE_SPARE)/final.def,$(LANE_MACROS),$@)

$(LANE_SPARE)/routed.png: $(LANE_SPARE)/final.key flow/eq_lane/picture.tcl | $(LANE_SPARE)/final.odb
	@echo "== eq_lane_eco1 picture"
	@$(call picture,flow/eq_lane/picture.tcl,$(LANE_SPARE)/final.def,$@,$(LANE_SPARE)/picture.log)
	@echo "saved $@"

$(LANE_SPARE)/views.key: $(LANE_SPARE)/final.key FORCE
	$(call stage_key,$(LANE_SPARE)/final.key flow/common.tcl flow/backend.tcl flow/views.tcl,eq_lane_eco1,Design,$(LAYOUT_VERSION))

$(LANE_SPARE)/views/eq_lane_%.lib: $(LANE_SPARE)/views.key | $(LANE_SPARE)/final.odb
	@echo "== eq_lane_eco1 timing view $*"
	@$(call layout,eq_lane_eco1,flow/views.tcl,$(LANE_SPARE)/views_$*.log,$*)

$(LANE_SPARE)/views/eq_lane.lef: $(LANE_SPARE)/views/eq_lane_slow_1p08V_125C.lib

lane-spare-views: $(foreach corner,$(CORNERS),$(LANE_SPARE)/views/eq_lane_$(corner).lib) $(LANE_SPARE)/views/eq_lane.lef

lane-spare-route: $(LANE_SPARE)/final.odb
	@echo "== eq_lane_eco1 floorplan and scan check of the final layout"
	@python3 scripts/check_floorplan.py --level eq_lane --def $(LANE_SPARE)/final.def --settings flow/eq_lane_eco1/settings.tcl \
		--outline $(LANE)/outline.tcl --chains $(LANE)/scan_chains.txt

# Spare maps drawn over the released cells and macros: pools red, grid clusters yellow
$(LANE_SPARE)/spare_map.png: $(LANE_SPARE)/final.key flow/spare_picture.py | $(LANE_SPARE)/final.odb
	@python3 flow/spare_picture.py --def $(LANE_SPARE)/final.def --map $(LANE_SPARE)/spare_map.tsv --png $@ \
		--lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(LANE_MACROS),$(call MACRO_LEF,$(m)))

$(TOP_SPARE)/spare_map.png: $(TOP_SPARE)/final.key flow/spare_picture.py | $(TOP_SPARE)/final.odb
	@python3 flow/spare_picture.py --def $(TOP_SPARE)/final.def --map $(TOP_SPARE)/spare_map.tsv --png $@ \
		--lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(TOP_MACROS),$(call MACRO_LEF,$(m))) $(TOP_SPARE)/lane/eq_lane.lef

lane-spare-gds: $(LANE_SPARE)/final.gds $(LANE_SPARE)/routed.png $(LANE_SPARE)/spare_map.png lane-spare-views

# The top takes the spare lane's views and the released chains, copied together
$(TOP_SPARE)/lane.key: FORCE
	$(call stage_key,$(LANE_SPARE_FILES),izar_dem_eco2,Design,)

$(TOP_SPARE)/lane/eq_lane.lef: $(TOP_SPARE)/lane.key
	@echo "== izar_dem_eco2 lane views"
	@mkdir -p $(TOP_SPARE)/lane
	@cp $(LANE_SPARE_FILES) $(TOP_SPARE)/lane/
	@cp $(ECO)/scan_chains.txt $(TOP_SPARE)/scan_chains.txt

TOP_SPARE_BACKEND := $(TOP_BACKEND) flow/izar_dem_eco1/settings.tcl flow/izar_dem/settings.tcl $(TOP_SPARE)/lane.key
$(eval $(call spare_stages,izar_dem_eco2,$(TOP_SPARE),$(ECO),$(TOP_SPARE_BACKEND),$(foreach m,$(TOP_MACROS),$(call MACRO_LEF,$(m))) $(TOP)/lane/eq_lane.lef))
$(TOP_SPARE)/spares.key: $(TOP_SPARE)/lane.key
$(TOP_SPARE)/spares.odb: | $(TOP_SPARE)/lane/eq_lane.lef

# Top stream with the spare lane's layout, picture, and the floorplan and scan check
$(TOP_SPARE)/gds.key: $(TOP_SPARE)/final.key FORCE
	$(call stage_key,$(TOP_SPARE)/final.key flow/gds.py $(LANE_SPARE)/final.gds,izar_dem_eco2,Design,$(STREAM_VERSION))

$(TOP_SPARE)/final.gds: $(TOP_SPARE)/gds.key | $(TOP_SPARE)/final.odb
	@echo "== izar_dem_eco2 stream"
	@$(call stream_blocks,izar_dem,$(TOP_SPARE)/final.def,$(TOP_MACROS),$@,$(TOP_SPARE)/lane/eq_lane.lef,$(LANE_SPARE)/final.gds)

$(TOP_SPARE)/routed.png: $(TOP_SPARE)/final.key flow/izar_dem/picture.tcl | $(TOP_SPARE)/final.odb
	@echo "== izar_dem_eco2 picture"
	@export PICTURE_RESOLUTION=6.0; $(call picture,flow/izar_dem/picture.tcl,$(TOP_SPARE)/final.def,$@,$(TOP_SPARE)/routed_picture.log)
	@echo "saved $@"

top-spare-route: $(TOP_SPARE)/final.odb
	@echo "== izar_dem_eco2 floorplan and scan check of the final layout"
	@python3 scripts/check_floorplan.py --level izar_dem --def $(TOP_SPARE)/final.def --settings flow/izar_dem_eco2/settings.tcl \
		--outline $(TOP)/outline.tcl --chains $(TOP_SPARE)/scan_chains.txt --lef $(TOP_SPARE)/lane/eq_lane.lef

top-spare-gds: $(TOP_SPARE)/final.gds $(TOP_SPARE)/routed.png $(TOP_SPARE)/spare_map.png

spares-gds: lane-spare-gds top-spare-gds

# Project checks on the final layouts of release 1.3: sign-off's once it has run, else the flow's
LANE_SPARE_OUT = $(SIGNOFF_OUT)/eq_lane_eco1
TOP_SPARE_OUT = $(SIGNOFF_OUT)/izar_dem_eco2
spare_latest = $(if $(FINAL_ONLY),$(SIGNOFF_OUT)/$(1)/layout/final.$(2),$(firstword $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.$(2)) build/$(1)/final.$(2)))
LANE_SPARE_NETLIST = $(call spare_latest,eq_lane_eco1,v)
TOP_SPARE_NETLIST = $(call spare_latest,izar_dem_eco2,v)
LANE_SPARE_STIL = $(CHECKS)/eq_lane_eco1/eq_lane_eco1_scan.stil
TOP_SPARE_STIL = $(CHECKS)/izar_dem_eco2/izar_dem_eco2_scan.stil
TOP_SPARE_SVF = $(CHECKS)/izar_dem_eco2/izar_dem_eco2_bist.svf
SPARE_CHECKS := check-scan-lane-spare check-capture-lane-spare check-scan-top-spare check-capture-top-spare check-xcheck-spare \
	check-hold-spare check-ir-spare check-flat-timing-spare floorplan-lane-spare floorplan-top-spare check-bist-tap-spare \
	check-current-density-lane-spare check-current-density-top-spare
.PHONY: spare-checks $(SPARE_CHECKS)
spare-checks: $(SPARE_CHECKS)

# Scan shift and capture, with the released chains and the spare flops in none of them
check-scan-lane-spare:
	@echo "== scan shift of eq_lane_eco1"
	@mkdir -p $(dir $(LANE_SPARE_STIL))
	@python3 scripts/scan_stil.py --level eq_lane --out $(LANE_SPARE_STIL) --table $(CHECKS)/scan_segments_eq_lane_eco1.rst \
		--chains $(call chains,eq_lane) --netlist $(LANE_SPARE_NETLIST)
	@$(call scan_shift,eq_lane) --out $(CHECKS)/scan_eq_lane_eco1 --netlist $(LANE_SPARE_NETLIST) --stil $(LANE_SPARE_STIL)

check-capture-lane-spare:
	@echo "== scan capture of eq_lane_eco1 with unknown memories"
	@$(call scan_capture,eq_lane) --out $(CHECKS)/capture_eq_lane_eco1 --netlist $(LANE_SPARE_NETLIST) --chains $(call chains,eq_lane)

check-scan-top-spare:
	@echo "== scan shift of izar_dem_eco2"
	@mkdir -p $(dir $(TOP_SPARE_STIL))
	@python3 scripts/scan_stil.py --level izar_dem --out $(TOP_SPARE_STIL) --table $(CHECKS)/scan_segments_izar_dem_eco2.rst \
		--chains $(TOP_SPARE)/scan_chains.txt --lane-chains $(call chains,eq_lane) --netlist $(TOP_SPARE_NETLIST) $(LANE_SPARE_NETLIST)
	@$(call scan_shift,izar_dem) --out $(CHECKS)/scan_izar_dem_eco2 --netlist $(TOP_SPARE_NETLIST) $(LANE_SPARE_NETLIST) \
		--stil $(TOP_SPARE_STIL)

check-capture-top-spare:
	@echo "== scan capture of izar_dem_eco2 with unknown memories"
	@$(call scan_capture,izar_dem) --out $(CHECKS)/capture_izar_dem_eco2 --netlist $(TOP_SPARE_NETLIST) $(LANE_SPARE_NETLIST) \
		--chains $(TOP_SPARE)/scan_chains.txt --lane-chains $(call chains,eq_lane)

# No unknown control output after reset on both netlists; the RTL is release 1.2's
check-xcheck-spare:
	@status=0; \
	echo "== unknown control outputs, eq_lane_eco1 netlist"; \
	$(call xcheck,eq_lane) --files $(SRAM_MODELS) $(LANE_SPARE_NETLIST) --out $(CHECKS)/xcheck_eq_lane_eco1_netlist || status=1; \
	echo "== unknown control outputs, izar_dem_eco2 netlist"; \
	$(call xcheck,izar_dem) --files $(SRAM_MODELS) $(LANE_SPARE_NETLIST) $(TOP_SPARE_NETLIST) \
		--out $(CHECKS)/xcheck_izar_dem_eco2_netlist || status=1; \
	exit $$status

check-hold-spare:
	@status=0; \
	echo "== hold buffer share of eq_lane_eco1"; \
	$(call hold_share,eq_lane) --def $(call spare_latest,eq_lane_eco1,def) || status=1; \
	echo "== hold buffer share of izar_dem_eco2"; \
	$(call hold_share,izar_dem) --def $(call spare_latest,izar_dem_eco2,def) || status=1; \
	exit $$status

check-ir-spare:
	@echo "== IR-drop shares from the sign-off reports of eq_lane_eco1 and izar_dem_eco2"
	@python3 scripts/ir_share.py --lane $(LANE_SPARE_OUT)/report.json --top $(TOP_SPARE_OUT)/report.json \
		--lane-level eq_lane_eco1 --top-level izar_dem_eco2

# Flat timing, the tied spare flops' endpoints left out and counted
check-flat-timing-spare:
	@echo "== flat timing of izar_dem_eco2"
	@$(call flat_timing,izar_dem) --top izar_dem --out $(CHECKS)/flat_izar_dem_eco2 --spare-pattern 'spare_*' \
		--netlists $(LANE_SPARE_OUT)/layout/final.v $(TOP_SPARE_OUT)/layout/final.v \
		--spef .=$(TOP_SPARE_OUT)/parasitics/{corner}.spef \
		$(foreach lane,$(LANE_INSTANCES),$(lane)=$(LANE_SPARE_OUT)/parasitics/{corner}.spef)

floorplan-lane-spare:
	@echo "== eq_lane_eco1 floorplan and scan check of the final layout"
	@python3 scripts/check_floorplan.py --level eq_lane --def $(call spare_latest,eq_lane_eco1,def) \
		--settings flow/eq_lane_eco1/settings.tcl --outline $(LANE)/outline.tcl --chains $(call chains,eq_lane)

floorplan-top-spare:
	@echo "== izar_dem_eco2 floorplan and scan check of the final layout"
	@python3 scripts/check_floorplan.py --level izar_dem --def $(call spare_latest,izar_dem_eco2,def) \
		--settings flow/izar_dem_eco2/settings.tcl --outline $(TOP)/outline.tcl --chains $(TOP_SPARE)/scan_chains.txt \
		--lef $(TOP_SPARE)/lane/eq_lane.lef

# BIST through the TAP from release 1.2's sequence, whose IDCODE the spares leave as it is
$(TOP_SPARE_SVF): scripts/bist_svf.py $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	@python3 scripts/bist_svf.py --tap-rtl $(ECO_SRC)/rtl/top/tap.sv --out $@

check-bist-tap-spare: $(TOP_SPARE_SVF)
	@echo "== BIST through the TAP from $(TOP_SPARE_SVF), no fault"
	@$(bist_tap) --netlist $(TOP_SPARE_NETLIST) $(LANE_SPARE_NETLIST) --svf $(TOP_SPARE_SVF) --expect pass \
		--out $(CHECKS)/bist_tap_spare/clean
	@echo "== BIST through the TAP from $(TOP_SPARE_SVF), a stuck bit in u_lane2 u_mdiff word 77"
	@$(bist_tap) --netlist $(TOP_SPARE_NETLIST) $(LANE_SPARE_NETLIST) --svf $(TOP_SPARE_SVF) \
		--fault 'u_lane2*u_mdiff:77:40:1' --expect 15:77 --out $(CHECKS)/bist_tap_spare/lane

# Supply current density of both levels at 1.25 times the workload's power
check-current-density-lane-spare:
	@$(call density,eq_lane_eco1,$(LANE_SPARE_OUT)/layout/final.def)

check-current-density-top-spare:
	@$(call density,izar_dem_eco2,$(TOP_SPARE_OUT)/layout/final.def,$(TOP_SPARE)/lane/eq_lane.lef)

# And on a spare lane whose first spare flop takes its clock from another flop's clock net
SPARE_LANE ?= build/eq_lane_eco1
SPARE_LANE_SETTINGS ?= flow/eq_lane_eco1/settings.tcl
check-floorplan-spare-bad:
	@echo "== floorplan check on $(SPARE_LANE)/final.def with one spare clock untied, which must fail"
	@mkdir -p $(CHECKS)/floorplan_spare_bad
	@python3 tests/checks/untie_spare.py $(SPARE_LANE)/final.def $(CHECKS)/floorplan_spare_bad/final.def --settings $(SPARE_LANE_SETTINGS)
	@if python3 scripts/check_floorplan.py --level eq_lane --def $(CHECKS)/floorplan_spare_bad/final.def --settings $(SPARE_LANE_SETTINGS) \
		--outline $(LANE)/outline.tcl --chains $(LANE)/scan_chains.txt > $(CHECKS)/floorplan_spare_bad.log; then \
		cat $(CHECKS)/floorplan_spare_bad.log; echo "the check passed an untied spare clock"; exit 1; fi
	@cat $(CHECKS)/floorplan_spare_bad.log
	@grep -q "^FAIL  spare_ties .* 1 pins off their tie cell" $(CHECKS)/floorplan_spare_bad.log || { echo "the check missed the untied spare clock"; exit 1; }
	@if grep "^FAIL" $(CHECKS)/floorplan_spare_bad.log | grep -v "^FAIL  spare_ties "; then echo "the check failed for another reason too"; exit 1; fi
	@echo "the check failed on the untied spare clock alone, as it must"

# Release 1.2's views against release 1.3's. LEF, constraints, STIL and SVF must be the same, and the
# spares must show in the stream, netlists, parasitics and timing views and nowhere else.
HANDOFF_COMPARE := $(HANDOFF)/work/compare
handoff_pairs = --pair $(HANDOFF)/$(1) $(HANDOFF)/$(2) --pair $(HANDOFF)/$(3) $(HANDOFF)/$(4)
handoff_both_releases = for level in eq_lane izar_dem_eco1 eq_lane_eco1 izar_dem_eco2; do [ -f $(HANDOFF)/$$level/MANIFEST.tsv ] || \
	{ echo "handoff: $(HANDOFF)/$$level is not complete; run make handoff for releases 1.2 and 1.3 first"; exit 1; }; done
handoff-compare:
	@echo "== hand-off views of release 1.2 against release 1.3"
	@$(handoff_both_releases)
	@mkdir -p $(HANDOFF_COMPARE)
	@{ python3 scripts/handoff/compare_releases.py $(call handoff_pairs,eq_lane,eq_lane_eco1,izar_dem_eco1,izar_dem_eco2); \
		echo $$? > $(HANDOFF_COMPARE)/status; } | tee $(HANDOFF_COMPARE)/compare.log
	@exit $$(cat $(HANDOFF_COMPARE)/status)

# The comparison must fail on a release against itself, on the releases swapped and on a changed LEF
HANDOFF_COMPARE_BAD := $(HANDOFF_COMPARE)/bad
handoff-compare-bad:
	@echo "== release comparison on bad inputs, which must fail"
	@rm -rf $(HANDOFF_COMPARE_BAD)
	@mkdir -p $(HANDOFF_COMPARE_BAD)/eq_lane_eco1
	@$(handoff_both_releases)
	@echo "== release 1.2 against itself"
	@if python3 scripts/handoff/compare_releases.py $(call handoff_pairs,eq_lane,eq_lane,izar_dem_eco1,izar_dem_eco1) \
		> $(HANDOFF_COMPARE_BAD)/same.log; then \
		cat $(HANDOFF_COMPARE_BAD)/same.log; echo "the comparison passed a release against itself"; exit 1; fi
	@grep "the same netlist as" $(HANDOFF_COMPARE_BAD)/same.log || \
		{ cat $(HANDOFF_COMPARE_BAD)/same.log; echo "the comparison failed for another reason"; exit 1; }
	@echo "== release 1.3 as the older release"
	@if python3 scripts/handoff/compare_releases.py $(call handoff_pairs,eq_lane_eco1,eq_lane,izar_dem_eco2,izar_dem_eco1) \
		> $(HANDOFF_COMPARE_BAD)/swapped.log; then \
		cat $(HANDOFF_COMPARE_BAD)/swapped.log; echo "the comparison passed the releases swapped"; exit 1; fi
	@grep -c "instance spare_[^ ]* of the older release is gone" $(HANDOFF_COMPARE_BAD)/swapped.log || \
		{ cat $(HANDOFF_COMPARE_BAD)/swapped.log; echo "the comparison missed the spares gone"; exit 1; }
	@echo "== release 1.3 with a pin of the lane's LEF moved"
	@for file in $(HANDOFF)/eq_lane_eco1/*; do ln -s $$(readlink -f $$file) $(HANDOFF_COMPARE_BAD)/eq_lane_eco1/; done
	@rm $(HANDOFF_COMPARE_BAD)/eq_lane_eco1/eq_lane_eco1.lef
	@python3 scripts/handoff/break_views.py lef $(HANDOFF)/eq_lane_eco1/eq_lane_eco1.lef $(HANDOFF_COMPARE_BAD)/eq_lane_eco1/eq_lane_eco1.lef \
		--pin bist_done
	@if python3 scripts/handoff/compare_releases.py --pair $(HANDOFF)/eq_lane $(HANDOFF_COMPARE_BAD)/eq_lane_eco1 \
		--pair $(HANDOFF)/izar_dem_eco1 $(HANDOFF)/izar_dem_eco2 > $(HANDOFF_COMPARE_BAD)/lef.log; then \
		cat $(HANDOFF_COMPARE_BAD)/lef.log; echo "the comparison passed a changed LEF"; exit 1; fi
	@grep "eq_lane_eco1.lef differs from" $(HANDOFF_COMPARE_BAD)/lef.log && grep "^compare: .lef  *2  identical, 1 failed$$" $(HANDOFF_COMPARE_BAD)/lef.log || \
		{ cat $(HANDOFF_COMPARE_BAD)/lef.log; echo "the comparison missed the changed LEF"; exit 1; }
	@echo "the comparison failed on each bad input, as it must"

.PHONY: handoff-compare handoff-compare-bad
