# Release 1.2: the window lock, an ECO on the routed top of release 1.1

ECO := build/izar_dem_eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/izar_dem_eco1/rtl.patch $(wildcard eco/izar_dem_eco1/bench.patch)
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-synth

# Patched copy of the RTL, testbench and unit tests; the released tree stays as it is
$(ECO)/src.key: FORCE
	$(call stage_key,$(ECO_PATCHES) $(LANE_RTL) $(TOP_RTL) design.json $(shell git ls-files tb tests/unit tests/cases),izar_dem,Design,)

$(ECO_SRC)/design.json: $(ECO)/src.key
	@echo "== izar_dem_eco1 patched sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents rtl tb tests/unit tests/cases design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done

eco-src: $(ECO_SRC)/design.json

# Unit tests of the patched copy, and release 1.1's benches of the ID and the TAP on it, each of
# which must fail on the new ID and IDCODE
.PHONY: eco-unit eco-unit-bad
eco-unit: $(ECO_SRC)/design.json
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/unit_tests.sh --root $(ECO_SRC) --out build/unit/eco

eco-unit-bad: $(ECO_SRC)/design.json
	@rm -rf build/unit/bad && mkdir -p build/unit/bad/tests
	@cp tests/unit/regs_tb.sv tests/unit/tap_tb.sv build/unit/bad/tests/
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/unit_tests.sh --root $(ECO_SRC) --tests build/unit/bad/tests \
	  --out build/unit/bad --expect-fail

# Synthesis of the patched top, as the released top is synthesized: the reference of the ECO's
# equivalence and its registers' names
$(ECO)/synth.key: $(TOP)/lane.key FORCE
	$(call stage_key,eco/izar_dem_eco1/rtl.patch $(TOP_RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/izar_dem/*.sdc) /opt/signoff/sdc.tcl $(TOP)/lane.key,izar_dem,Design,$(SYNTHESIS_VERSION))

$(ECO)/synth.v: $(ECO)/synth.key | $(ECO_SRC)/design.json $(TOP)/lane/eq_lane.lef
	@echo "== izar_dem_eco1 synthesis"
	@rm -rf $(ECO)/stages
	@$(call synthesize,izar_dem,constraints/izar_dem/flow.sdc,$(ECO),$(ECO_TOP_RTL),$(TOP_MACROS),eq_lane,$(call LANE_VIEW,slow_1p08V_125C))

eco-synth: $(ECO)/synth.v

# The plan: the edits of the released top's netlist, checked against the change, and the chains
# with the new registers, from the released top's netlist, DEF and chains
$(ECO)/plan.key: $(TOP)/final.key FORCE
	$(call stage_key,$(TOP)/final.key $(TOP)/registers.tsv flow/izar_dem_eco1/plan.py flow/izar_dem_eco1/netlist.py,izar_dem_eco1,ECO,)

$(ECO)/edits.tcl: $(ECO)/plan.key | $(TOP)/final.odb
	@echo "== izar_dem_eco1 plan"
	@python3 flow/izar_dem_eco1/plan.py --netlist $(TOP)/final.v --def $(TOP)/final.def \
		--lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(TOP)/lane/eq_lane.lef \
		--liberty $(call CELL_LIB,slow_1p08V_125C) $(call LANE_VIEW,slow_1p08V_125C) \
		--registers $(TOP)/registers.tsv --chains $(TOP)/scan_chains.txt --lane-chains $(LANE)/scan_chains.txt \
		--tcl $@ --out-chains $(ECO)/scan_chains.txt --report $(ECO)/plan.rpt > $(ECO)/plan.log || \
		{ cat $(ECO)/plan.log; exit 1; }
	@grep -v "^eco: scan: " $(ECO)/plan.log

# The edits on a copy of the released top, repaired on the new and touched nets alone
$(ECO)/eco.key: $(ECO)/plan.key FORCE
	$(call stage_key,$(ECO)/plan.key flow/common.tcl flow/backend.tcl flow/izar_dem/settings.tcl flow/izar_dem/backend.tcl flow/izar_dem/eco_limits.tcl flow/izar_dem_eco1/eco.tcl $(wildcard constraints/izar_dem/*.sdc),izar_dem_eco1,Design Routing Timing Route ECO,$(LAYOUT_VERSION))

$(ECO)/eco.odb: $(ECO)/eco.key | $(ECO)/edits.tcl
	@echo "== izar_dem_eco1 eco"
	@cp $(TOP)/final.odb $(ECO)/start.odb
	@$(call layout,izar_dem_eco1,flow/izar_dem_eco1/eco.tcl,$(ECO)/eco.log)

$(ECO)/final.key: $(ECO)/eco.key FORCE
	$(call stage_key,$(ECO)/eco.key flow/izar_dem_eco1/finish.tcl,izar_dem_eco1,Design Finish,$(LAYOUT_VERSION))

$(ECO)/final.odb: $(ECO)/final.key | $(ECO)/eco.odb
	@echo "== izar_dem_eco1 final"
	@$(call layout,izar_dem_eco1,flow/izar_dem_eco1/finish.tcl,$(ECO)/final.log)

# Stream with the cells', SRAMs' and lanes' layouts, picture, and the scan check of the final layout
$(ECO)/gds.key: $(ECO)/final.key FORCE
	$(call stage_key,$(ECO)/final.key flow/gds.py $(LANE)/final.gds,izar_dem_eco1,Design,$(STREAM_VERSION))

$(ECO)/final.gds: $(ECO)/gds.key | $(ECO)/final.odb
	@echo "== izar_dem_eco1 stream"
	@$(call stream_blocks,izar_dem,$(ECO)/final.def,$(TOP_MACROS),$@,$(TOP)/lane/eq_lane.lef,$(LANE)/final.gds)

$(ECO)/routed.png: $(ECO)/final.key flow/izar_dem/picture.tcl | $(ECO)/final.odb
	@echo "== izar_dem_eco1 picture"
	@export PICTURE_RESOLUTION=6.0; $(call picture,flow/izar_dem/picture.tcl,$(ECO)/final.def,$@,$(ECO)/routed_picture.log)
	@echo "saved $@"

.PHONY: eco-plan eco-route eco-gds
eco-plan: $(ECO)/edits.tcl

eco-route: $(ECO)/final.odb
	@echo "== izar_dem_eco1 scan check of the final layout"
	@python3 scripts/check_floorplan.py --level izar_dem --def $(ECO)/final.def --settings flow/izar_dem/settings.tcl \
		--outline $(TOP)/outline.tcl --chains $(ECO)/scan_chains.txt --lef $(TOP)/lane/eq_lane.lef

eco-gds: eco-synth $(ECO)/final.gds $(ECO)/routed.png

# Design description of the ECO level: the patched sources' files and runs, named from the project's root
$(ECO)/design.json: $(ECO_SRC)/design.json
	@python3 -c "import json, sys; \
		design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
		design['files'] = [prefix + f for f in design['files']]; design['inc'] = [prefix + f for f in design['inc']]; \
		design['bench']['files'] = [prefix + f for f in design['bench']['files']]; \
		design['bench']['inc'] = [prefix + f for f in design['bench'].get('inc', [])]; \
		json.dump(design, open(sys.argv[3], 'w'), indent=2)" $< $(ECO_SRC)/ $@
	@echo "saved $@"

eco-src: $(ECO)/design.json

# Project checks on the ECO's final layout: sign-off's once it has run, else the flow's
ECO_OUT = $(SIGNOFF_OUT)/izar_dem_eco1
eco_latest = $(if $(FINAL_ONLY),$(ECO_OUT)/layout/final.$(1),$(firstword $(wildcard $(ECO_OUT)/layout/final.$(1)) $(ECO)/final.$(1)))
ECO_STIL = $(HANDOFF)/izar_dem_eco1/izar_dem_eco1_scan.stil
ECO_SVF = $(HANDOFF)/izar_dem_eco1/izar_dem_eco1_bist.svf
ECO_CHECKS := check-scan-eco check-capture-eco check-xcheck-eco check-hold-eco check-ir-eco check-flat-timing-eco \
	floorplan-eco check-bist-tap-eco
.PHONY: test-files-eco eco-checks $(ECO_CHECKS)
eco-checks: $(ECO_CHECKS)

# Scan description from the ECO's own chains and netlist
test-files-eco:
	@echo "== scan description of izar_dem_eco1"
	@mkdir -p $(CHECKS) $(dir $(ECO_STIL))
	@python3 scripts/scan_stil.py --level izar_dem --out $(ECO_STIL) --table $(CHECKS)/scan_segments_izar_dem_eco1.rst \
		--chains $(ECO)/scan_chains.txt --lane-chains $(call chains,eq_lane) \
		--netlist $(call eco_latest,v) $(call latest_netlist,eq_lane)

check-scan-eco: test-files-eco
	@echo "== scan shift of izar_dem_eco1"
	@$(call scan_shift,izar_dem) --out $(CHECKS)/scan_izar_dem_eco1 --netlist $(call eco_latest,v) $(call latest_netlist,eq_lane) \
		--stil $(ECO_STIL)

check-capture-eco:
	@echo "== scan capture of izar_dem_eco1 with unknown memories"
	@$(call scan_capture,izar_dem) --out $(CHECKS)/capture_izar_dem_eco1 --netlist $(call eco_latest,v) \
		$(call latest_netlist,eq_lane) --chains $(ECO)/scan_chains.txt --lane-chains $(call chains,eq_lane)

# No unknown control output after reset, on the patched RTL and the ECO's netlist
check-xcheck-eco: eco-src
	@status=0; \
	echo "== unknown control outputs, izar_dem_eco1 RTL"; \
	$(call xcheck,izar_dem) --files $(SRAM_MODELS) $(addprefix $(ECO_SRC)/,$(CHECK_RTL)) \
		--out $(CHECKS)/xcheck_izar_dem_eco1_rtl || status=1; \
	echo "== unknown control outputs, izar_dem_eco1 netlist"; \
	$(call xcheck,izar_dem) --files $(SRAM_MODELS) $(call latest_netlist,eq_lane) $(call eco_latest,v) \
		--out $(CHECKS)/xcheck_izar_dem_eco1_netlist || status=1; \
	exit $$status

check-hold-eco:
	@echo "== hold buffer share of izar_dem_eco1"
	@$(call hold_share,izar_dem) --def $(call eco_latest,def)

check-ir-eco:
	@echo "== IR-drop shares from the sign-off reports of eq_lane and izar_dem_eco1"
	@python3 scripts/ir_share.py --lane $(SIGNOFF_OUT)/eq_lane/report.json --top $(ECO_OUT)/report.json \
		--top-level izar_dem_eco1

check-flat-timing-eco:
	@echo "== flat timing of izar_dem_eco1"
	@$(call flat_timing,izar_dem) --top izar_dem --out $(CHECKS)/flat_izar_dem_eco1 \
		--netlists $(SIGNOFF_OUT)/eq_lane/layout/final.v $(ECO_OUT)/layout/final.v \
		--spef .=$(ECO_OUT)/parasitics/{corner}.spef \
		$(foreach lane,$(LANE_INSTANCES),$(lane)=$(SIGNOFF_OUT)/eq_lane/parasitics/{corner}.spef)

floorplan-eco:
	@echo "== izar_dem_eco1 floorplan and scan check of the final layout"
	@python3 scripts/check_floorplan.py --level izar_dem --def $(call eco_latest,def) --settings flow/izar_dem/settings.tcl \
		--outline $(TOP)/outline.tcl --chains $(ECO)/scan_chains.txt --lef $(TOP)/lane/eq_lane.lef

# BIST through the TAP from the ECO's own sequence, whose IDCODE comes from the patched TAP
$(ECO_SVF): scripts/bist_svf.py $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	@python3 scripts/bist_svf.py --tap-rtl $(ECO_SRC)/rtl/top/tap.sv --out $@

check-bist-tap-eco: $(ECO_SVF)
	@echo "== BIST through the TAP from $(ECO_SVF), no fault"
	@$(bist_tap) --netlist $(call eco_latest,v) $(call final_netlist,eq_lane) --svf $(ECO_SVF) --expect pass \
		--out $(CHECKS)/bist_tap_eco/clean
	@echo "== BIST through the TAP from $(ECO_SVF), a stuck bit in u_lane2 u_mdiff word 77"
	@$(bist_tap) --netlist $(call eco_latest,v) $(call final_netlist,eq_lane) --svf $(ECO_SVF) \
		--fault 'u_lane2*u_mdiff:77:40:1' --expect 15:77 --out $(CHECKS)/bist_tap_eco/lane
	@echo "== BIST through the TAP on izar_dem_eco1 from the release 1.1 sequence, which must fail on the IDCODE"
	@if $(bist_tap) --netlist $(call eco_latest,v) $(call final_netlist,eq_lane) --svf $(BIST_SVF) --expect pass \
		--out $(CHECKS)/bist_tap_eco/old > $(CHECKS)/bist_tap_eco/old.log 2>&1; then \
		cat $(CHECKS)/bist_tap_eco/old.log; echo "the release 1.1 sequence passed on the ECO's netlist"; exit 1; fi
	@grep '^bist_tap: problem: ' $(CHECKS)/bist_tap_eco/old.log > $(CHECKS)/bist_tap_eco/old.problems || true
	@cat $(CHECKS)/bist_tap_eco/old.problems
	@grep -Eqx 'bist_tap: problem: SVF line [0-9]+: SDR 32 of .* read 2A3DE001, expected 1A3DE001' $(CHECKS)/bist_tap_eco/old.problems \
		&& [ $$(wc -l < $(CHECKS)/bist_tap_eco/old.problems) -eq 1 ] || \
		{ echo "the release 1.1 sequence failed on the ECO's netlist for another reason than its IDCODE"; exit 1; }
	@echo "the ECO's sequence passes and finds the planted fault, and the release 1.1 sequence fails on the IDCODE alone"
