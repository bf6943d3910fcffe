# izar-dem build

THREADS ?= 8
export THREADS
include tools/tools.mk

# Levels and their folders
LANE := build/eq_lane
LANE_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# RTL, packages first
LANE_RTL := $(sort $(wildcard rtl/common/*_pkg.sv rtl/lane/*_pkg.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/lane/*.sv)))

.PHONY: all lane-synth lane-place lane-route lane-gds lane-modes lane-views lane-equivalence lane-early check-floorplan-bad clean FORCE
all: lane-place lane-route lane-gds lane-views

# Stage keys hold a hash of a stage's inputs: files, the settings sections that the stage reads
# and the tool version. A key is rewritten only when its hash changes, so a stage reruns when the
# content of its inputs changes, and the stages after it follow through their own keys.
# $(call stage_key,files,level,settings sections,version)
settings_sections = awk -v want=" $(3) " '/^\# /{word=$$2; gsub(/[^A-Za-z]/,"",word); keep=index(want," " word " ")>0} keep' flow/$(2)/settings.tcl
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(settings_sections); echo '$(4)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Lane synthesis
$(LANE)/synth.key: FORCE
	$(call stage_key,$(LANE_RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/eq_lane/*.sdc) /opt/signoff/sdc.tcl,eq_lane,Design,$(SYNTHESIS_VERSION))

$(LANE)/synth.v: $(LANE)/synth.key
	@echo "== eq_lane synthesis"
	@rm -rf $(LANE)/stages
	@$(call synthesize,eq_lane,constraints/eq_lane/func.sdc,$(LANE),$(LANE_RTL),$(LANE_MACROS))

lane-synth: $(LANE)/synth.v

# Lane floorplan: outline and pin plan from the synthesized netlist, then macros and pins
$(LANE)/floorplan.key: $(LANE)/synth.key FORCE
	$(call stage_key,$(LANE)/synth.key flow/common.tcl flow/tracks.tcl flow/kit.py flow/floorplan.py flow/pins.py flow/eq_lane/floorplan.tcl,eq_lane,Design Floorplan SRAMs Pins,$(LAYOUT_VERSION))

$(LANE)/floorplan.odb: $(LANE)/floorplan.key | $(LANE)/synth.v
	@echo "== eq_lane floorplan"
	@python3 flow/floorplan.py --settings flow/eq_lane/settings.tcl --netlist $(LANE)/synth.v --tcl $(LANE)/outline.tcl --report $(LANE)/outline.rpt
	@python3 flow/pins.py --settings flow/eq_lane/settings.tcl --netlist $(LANE)/synth.v --outline $(LANE)/outline.tcl --tcl $(LANE)/pins.tcl
	@$(call layout,eq_lane,flow/eq_lane/floorplan.tcl,$(LANE)/floorplan.log)

# Later stages of a level, each from the database of the one before
# $(call level_stage,level,stage,previous,script,settings sections,other inputs)
define level_stage
build/$(1)/$(2).key: build/$(1)/$(3).key FORCE
	$$(call stage_key,build/$(1)/$(3).key flow/common.tcl $(4) $(6),$(1),$(5),$$(LAYOUT_VERSION))

build/$(1)/$(2).odb: build/$(1)/$(2).key | build/$(1)/$(3).odb
	@echo "== $(1) $(2)"
	@$$(call layout,$(1),$(4),build/$(1)/$(2).log)
endef
$(eval $(call level_stage,eq_lane,pdn,floorplan,flow/eq_lane/pdn.tcl,Design SRAMs Power))
$(eval $(call level_stage,eq_lane,scan_swap,pdn,flow/scan_swap.tcl,Design Placement Scan))
$(eval $(call level_stage,eq_lane,global_place,scan_swap,flow/global_place.tcl,Design Routing Placement))
$(eval $(call level_stage,eq_lane,stitch,global_place,flow/eq_lane/stitch.tcl,Design Scan,flow/scan_order_lane.py))
$(eval $(call level_stage,eq_lane,detail_place,stitch,flow/detail_place.tcl,Design Routing))

# Lane back end, timed in every mode at the slow and fast corners
LANE_BACKEND := flow/backend.tcl $(wildcard constraints/eq_lane/*.sdc) /opt/signoff/sdc.tcl
$(eval $(call level_stage,eq_lane,cts,detail_place,flow/cts.tcl,Design Routing Timing Clock,$(LANE_BACKEND)))
$(eval $(call level_stage,eq_lane,repair,cts,flow/repair.tcl,Design Routing Timing,$(LANE_BACKEND)))
$(eval $(call level_stage,eq_lane,global_route,repair,flow/global_route.tcl,Design Routing Timing Route,$(LANE_BACKEND)))
$(eval $(call level_stage,eq_lane,route,global_route,flow/route.tcl,Design Routing Timing Route,$(LANE_BACKEND)))
$(eval $(call level_stage,eq_lane,eco,route,flow/eq_lane/eco.tcl,Design Routing Timing Route ECO,$(LANE_BACKEND)))
$(eval $(call level_stage,eq_lane,final,eco,flow/finish.tcl,Design Routing Timing Route Finish,$(LANE_BACKEND)))

# Floorplan and scan check of the placed lane
lane-place: $(LANE)/detail_place.odb
	@echo "== eq_lane floorplan check"
	@python3 scripts/check_floorplan.py --level eq_lane --def $(LANE)/placed.def --settings flow/eq_lane/settings.tcl \
		--outline $(LANE)/outline.tcl --chains $(LANE)/scan_chains.txt

# Routed lane: layout stream with the cells' and SRAMs' layouts, and its picture
$(LANE)/gds.key: $(LANE)/final.key FORCE
	$(call stage_key,$(LANE)/final.key flow/gds.py,eq_lane,Design,$(STREAM_VERSION))

$(LANE)/final.gds: $(LANE)/gds.key | $(LANE)/final.odb
	@echo "== eq_lane stream"
	@$(call stream,eq_lane,$(LANE)/final.def,$(LANE_MACROS),$@)

$(LANE)/routed.png: $(LANE)/final.key flow/eq_lane/picture.tcl | $(LANE)/final.odb
	@echo "== eq_lane picture"
	@$(call picture,flow/eq_lane/picture.tcl,$(LANE)/final.def,$@,$(LANE)/picture.log)
	@echo "saved $@"

lane-route: $(LANE)/final.odb
	@echo "== eq_lane scan check of the routed lane"
	@python3 scripts/check_floorplan.py --level eq_lane --def $(LANE)/final.def --settings flow/eq_lane/settings.tcl \
		--outline $(LANE)/outline.tcl --chains $(LANE)/scan_chains.txt

lane-gds: $(LANE)/final.gds $(LANE)/routed.png

# Placed lane timing in each mode
LANE_MODES := func shift capture bist
lane-modes: $(LANE)/detail_place.odb
	@for mode in $(LANE_MODES); do \
		echo "== eq_lane $$mode mode"; export MODE=$$mode; \
		$(call layout,eq_lane,flow/modes.tcl,$(LANE)/modes_$$mode.log) || exit 1; \
	done

# Lane views for the top from the routed lane: abstract and one timing view a corner, each from
# its own session
$(LANE)/views.key: $(LANE)/final.key FORCE
	$(call stage_key,$(LANE)/final.key flow/common.tcl flow/backend.tcl flow/views.tcl,eq_lane,Design Route,$(LAYOUT_VERSION))

$(LANE)/views/eq_lane_%.lib: $(LANE)/views.key | $(LANE)/final.odb
	@echo "== eq_lane timing view $*"
	@$(call layout,eq_lane,flow/views.tcl,$(LANE)/views_$*.log,$*)

$(LANE)/views/eq_lane.lef: $(LANE)/views/eq_lane_slow_1p08V_125C.lib

lane-views: $(foreach corner,$(CORNERS),$(LANE)/views/eq_lane_$(corner).lib) $(LANE)/views/eq_lane.lef

# Equivalence of the lane's placed, stitched netlist with its RTL
lane-equivalence: $(LANE)/detail_place.odb
	@echo "== eq_lane equivalence"
	@$(call equivalence,eq_lane,$(LANE)/equivalence,$(LANE_RTL),$(LANE)/placed.v,$(LANE)/stages,$(LANE_MACROS),clk_core,test_mode: 0)

# Sign-off's early checks on the placed lane
lane-early: $(LANE)/detail_place.odb
	signoff run signoff/eq_lane.toml --early $(LANE)/placed.def

# Top stages
include top.mk

# The floorplan check must fail on a layout that breaks its rules
check-floorplan-bad:
	@echo "== floorplan check on tests/cases/floorplan_bad, which must fail"
	@mkdir -p build
	@if python3 scripts/check_floorplan.py --level eq_lane --def tests/cases/floorplan_bad/placed.def \
		--settings tests/cases/floorplan_bad/settings.tcl --outline tests/cases/floorplan_bad/outline.tcl \
		--chains tests/cases/floorplan_bad/scan_chains.txt --placed-def tests/cases/floorplan_bad/placed.def > build/floorplan_bad.log; then \
		cat build/floorplan_bad.log; echo "the check passed a bad floorplan"; exit 1; fi
	@cat build/floorplan_bad.log
	@for rule in utilization orientation keepout pin_sides layers chain_balance chain_hops chain_wiring; do \
		grep -q "^FAIL  $$rule" build/floorplan_bad.log || { echo "the check missed the broken rule $$rule"; exit 1; }; done
	@echo "the check failed on each broken rule, as it must"

# Everything that the make files write; build/ itself may be a link, which stays
clean:
	rm -rf $(LANE) $(TOP) $(CHECKS) $(SIGNOFF_OUT) $(STEPS) $(HANDOFF) $(FORMAL) build/floorplan_bad.log
include checks.mk
include signoff.mk
include handoff.mk
include formal.mk

# Combiner ordering models, outside CI
.PHONY: model cases
model:
	$(MAKE) -C model/murphi

# Testbench cases from the reference model
cases:
	python3 model/gen_cases.py

# Top-level testbench in Verilator, and in the four-state simulator
.PHONY: bench bench-4state
bench:
	tb/run.sh

bench-4state:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tb/run.sh --sim simulator

# Unit tests of the released tree in the four-state simulator
.PHONY: unit
unit:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/unit_tests.sh --out build/unit/released
