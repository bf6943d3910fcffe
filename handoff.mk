# Hand-off views of both levels

# make handoff reads what make signoff leaves (each level's final database, DEF and stream, the
# lane's views, and sign-off's netlists, parasitics and constraints as read) and writes only into
# build/handoff. Run make signoff first: a missing input stops it before anything is written.
HANDOFF := build/handoff
HANDOFF_LANE_MODES := $(LANE_MODES)
HANDOFF_TOP_MODES := func shift capture bist tap
HANDOFF_LIB_MODES := $(HANDOFF_TOP_MODES)
SLOW := slow_1p08V_125C

# Levels handed off. The top level names the release and gives the lane level that it was built
# with, its copy of the lane's views and its TAP. Each level's folders and file names follow from its
# name.
HANDOFF_TOP := izar_dem
handoff_release_izar_dem := 1.5
handoff_lane_izar_dem := eq_lane
handoff_lane_views_izar_dem := $(TOP)/lane
handoff_tap_izar_dem := rtl/top/tap.sv
HANDOFF_RELEASE = $(handoff_release_$(HANDOFF_TOP))
HANDOFF_LANE = $(handoff_lane_$(HANDOFF_TOP))
HANDOFF_TOP_TAP = $(handoff_tap_$(HANDOFF_TOP))
HANDOFF_TOP_BUILD = build/$(HANDOFF_TOP)
HANDOFF_TOP_SIGNOFF = $(SIGNOFF_OUT)/$(HANDOFF_TOP)
HANDOFF_TOP_OUT = $(HANDOFF)/$(HANDOFF_TOP)
HANDOFF_LANE_BUILD = build/$(HANDOFF_LANE)
HANDOFF_LANE_SIGNOFF = $(SIGNOFF_OUT)/$(HANDOFF_LANE)
HANDOFF_LANE_OUT = $(HANDOFF)/$(HANDOFF_LANE)
HANDOFF_WORK = $(HANDOFF)/work/$(HANDOFF_TOP)

# The lane's chains
HANDOFF_LANE_CHAINS := $(LANE)/scan_chains.txt

.PHONY: handoff handoff-inputs handoff-lane handoff-top handoff-test-files handoff-manifests handoff-check-bad

# Inputs of each level
handoff_needs_lane = $(HANDOFF_LANE_BUILD)/final.def $(HANDOFF_LANE_BUILD)/final.gds $(HANDOFF_LANE_BUILD)/views/eq_lane.lef \
	$(HANDOFF_LANE_CHAINS) \
	$(foreach corner,$(CORNERS),$(HANDOFF_LANE_BUILD)/views/eq_lane_$(corner).lib $(HANDOFF_LANE_SIGNOFF)/parasitics/$(corner).spef) \
	$(HANDOFF_LANE_SIGNOFF)/layout/final.odb $(HANDOFF_LANE_SIGNOFF)/layout/final.v $(HANDOFF_LANE_SIGNOFF)/layout/final.pg.v \
	$(HANDOFF_LANE_SIGNOFF)/report.json \
	$(foreach mode,$(HANDOFF_LANE_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_LANE_SIGNOFF)/timing/$(mode)/$(corner)/effective.sdc))
handoff_needs_top = $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_BUILD)/final.gds \
	$(HANDOFF_TOP_BUILD)/scan_chains.txt $(HANDOFF_TOP_TAP) signoff/$(HANDOFF_TOP).toml \
	$(foreach corner,$(CORNERS),$(handoff_lane_views_$(HANDOFF_TOP))/eq_lane_$(corner).lib $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
	$(HANDOFF_TOP_SIGNOFF)/layout/final.odb $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v \
	$(HANDOFF_TOP_SIGNOFF)/report.json \
	$(HANDOFF_TOP_SIGNOFF)/ir/VDD.current.csv $(HANDOFF_TOP_SIGNOFF)/ir/VSS.current.csv \
	$(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_TOP_SIGNOFF)/timing/$(mode)/$(corner)/effective.sdc))

# Sign-off folder and constraints folder of a level
handoff_signoff = $(SIGNOFF_OUT)/$(1)
handoff_constraints = constraints/$(if $(filter $(HANDOFF_LANE),$(1)),eq_lane,izar_dem)

# Worst slack of each mode and corner by the delivered constraints, which must equal sign-off's.
# The delivered file names the registers that sign-off took for the port budgets at the slow
# corner. At the other corners sign-off took the register nearest that corner's mean arrival, so a
# copy with those is timed there. The sessions run in OpenROAD on sign-off's own layout database,
# because sign-off times in OpenROAD and the layout tool's timer reads the lane up to 35 ps apart
# from it. A constraint that matches nothing stops the step. Sessions run in parallel under make -j.
# $(call handoff_session,level,mode,corner,constraints,log)
handoff_session = LEVEL=$(1) THREADS=$(THREADS) CORNER=$(3) MODE=$(2) HANDOFF_SDC=$(4) HANDOFF_DB=$(call handoff_signoff,$(1))/layout/final.odb \
	HANDOFF_SPEF=$(call handoff_signoff,$(1))/parasitics/$(3).spef openroad -no_splash -threads $(THREADS) -exit flow/handoff/timing.tcl > $(5) 2>&1 || \
	{ tail -n 20 $(5); echo "failed, see $(5)"; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(5); then echo "constraints that match nothing, see $(5)"; exit 1; fi

# One session: build/handoff/work/TOP/timing/LEVEL/MODE/CORNER.log
handoff_part = $(word $(1),$(subst /, ,$*))
$(HANDOFF_WORK)/timing/%.log: FORCE
	@mkdir -p $(@D)
	@level=$(call handoff_part,1); mode=$(call handoff_part,2); corner=$(call handoff_part,3); \
	sdc=$(HANDOFF)/$$level/$${level}_$$mode.sdc; \
	if [ $$corner != $(SLOW) ]; then \
		sdc=$(basename $@).sdc; \
		python3 scripts/handoff/flatten_sdc.py --sdc $(call handoff_constraints,$(call handoff_part,1))/$$mode.sdc \
			--effective $(call handoff_signoff,$(call handoff_part,1))/timing/$$mode/$$corner/effective.sdc --out $$sdc \
			> $(basename $@).flatten.log || { cat $(basename $@).flatten.log; exit 1; }; \
	fi; \
	$(call handoff_session,$(call handoff_part,1),$$mode,$$corner,$$sdc,$@)

handoff_logs = $(foreach mode,$(2),$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/timing/$(1)/$(mode)/$(corner).log))

# $(call handoff_timing,level,modes)
define handoff_timing
	@$(MAKE) --no-print-directory $(call handoff_logs,$(1),$(2))
	@python3 scripts/handoff/compare_timing.py --report $(call handoff_signoff,$(1))/report.json $(call handoff_logs,$(1),$(2))
endef

# Whole hand-off of one release, from empty folders of its levels. Other releases' folders stay.
handoff:
	@$(MAKE) --no-print-directory handoff-inputs
	@rm -rf $(HANDOFF_LANE_OUT) $(HANDOFF_TOP_OUT) $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-lane
	@$(MAKE) --no-print-directory handoff-top
	@$(MAKE) --no-print-directory handoff-test-files
	@$(MAKE) --no-print-directory handoff-manifests
	@echo "handoff: release $(HANDOFF_RELEASE), views of $(HANDOFF_LANE) in $(HANDOFF_LANE_OUT) and of $(HANDOFF_TOP) in $(HANDOFF_TOP_OUT)"

# Stop on a top level without a release, a lane level that the top was not built with, or a
# missing input, naming each
handoff-inputs:
	@echo "== hand-off inputs of $(HANDOFF_LANE) and $(HANDOFF_TOP)"
	@[ -n "$(HANDOFF_RELEASE)" ] || { echo "handoff: HANDOFF_TOP=$(HANDOFF_TOP) names no released level of this tree, use izar_dem (release 1.5)"; exit 1; }
	@[ "$(HANDOFF_LANE)" = "$(handoff_lane_$(HANDOFF_TOP))" ] || { echo "handoff: HANDOFF_LANE=$(HANDOFF_LANE), but $(HANDOFF_TOP) was built with the lanes of $(handoff_lane_$(HANDOFF_TOP))"; exit 1; }
	@missing=0; \
	for file in $(handoff_needs_lane) $(handoff_needs_top); do \
		[ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: run make signoff first, which builds and signs off every level"; exit 1; fi; \
	echo "handoff: every input of both levels is there"

# Lane: stream, abstract and timing views of the flow, sign-off's netlists and parasitics, and the
# constraints of each mode, in files named after the lane level
handoff-lane:
	@echo "== $(HANDOFF_LANE) hand-off, release $(HANDOFF_RELEASE)"
	@mkdir -p $(HANDOFF_LANE_OUT) $(HANDOFF_WORK)
	@cp $(HANDOFF_LANE_BUILD)/final.gds $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE).gds
	@python3 scripts/handoff/check_gds.py $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE).gds --top eq_lane
	@cp $(HANDOFF_LANE_BUILD)/views/eq_lane.lef $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE).lef
	@python3 scripts/handoff/check_lef.py --level eq_lane --lef $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE).lef --def $(HANDOFF_LANE_BUILD)/final.def \
		--settings flow/eq_lane/settings.tcl
	@cp $(HANDOFF_LANE_SIGNOFF)/layout/final.v $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE).v
	@cp $(HANDOFF_LANE_SIGNOFF)/layout/final.pg.v $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE).pg.v
	@for corner in $(CORNERS); do \
		cp $(HANDOFF_LANE_BUILD)/views/eq_lane_$$corner.lib $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE)_$$corner.lib; \
		cp $(HANDOFF_LANE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE)_$$corner.spef; \
	done
	@for mode in $(HANDOFF_LANE_MODES); do \
		python3 scripts/handoff/flatten_sdc.py --sdc constraints/eq_lane/$$mode.sdc \
			--effective $(HANDOFF_LANE_SIGNOFF)/timing/$$mode/$(SLOW)/effective.sdc --out $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE)_$$mode.sdc || exit 1; \
	done
	$(call handoff_timing,$(HANDOFF_LANE),$(HANDOFF_LANE_MODES))

# Top: merged stream, an abstract of the L with a routing trial of its notch pins, timing views of
# each mode and corner, sign-off's netlists and parasitics, the constraints of each mode and the
# feed currents, all from the top level's own database and sign-off
handoff-top:
	@echo "== $(HANDOFF_TOP) hand-off, release $(HANDOFF_RELEASE)"
	@mkdir -p $(HANDOFF_TOP_OUT) $(HANDOFF_WORK)
	@cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).gds
	@python3 scripts/handoff/check_gds.py $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).gds --top izar_dem --block eq_lane:4
	@export HANDOFF_LEF=$(HANDOFF_WORK)/$(HANDOFF_TOP)_abstract.lef; \
	$(call layout,$(HANDOFF_TOP),flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	@python3 scripts/handoff/shape_lef.py --lef $(HANDOFF_WORK)/$(HANDOFF_TOP)_abstract.lef --def $(HANDOFF_TOP_BUILD)/final.def \
		--tech $(PLATFORM)/lef/sg13g2_tech.lef --out $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).lef
	@python3 scripts/handoff/check_lef.py --level izar_dem --lef $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).lef --def $(HANDOFF_TOP_BUILD)/final.def \
		--settings flow/izar_dem/settings.tcl --signoff signoff/$(HANDOFF_TOP).toml
	@export HANDOFF_LEF=$(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).lef HANDOFF_TRIAL=$(HANDOFF_WORK)/route_trial; \
	$(call layout,$(HANDOFF_TOP),flow/handoff/route_trial.tcl,$(HANDOFF_WORK)/route_trial.log)
	@cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).v
	@cp $(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).pg.v
	@for corner in $(CORNERS); do \
		cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP)_$$corner.spef; \
	done
	@for mode in $(HANDOFF_TOP_MODES); do \
		python3 scripts/handoff/flatten_sdc.py --sdc $(call handoff_constraints,$(HANDOFF_TOP))/$$mode.sdc \
			--effective $(HANDOFF_TOP_SIGNOFF)/timing/$$mode/$(SLOW)/effective.sdc --out $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP)_$$mode.sdc \
			--view $(HANDOFF_WORK)/$(HANDOFF_TOP)_$${mode}_view.sdc || exit 1; \
	done
	$(call handoff_timing,$(HANDOFF_TOP),$(HANDOFF_TOP_MODES))
	@for mode in $(HANDOFF_LIB_MODES); do \
		for corner in $(CORNERS); do \
			export MODE=$$mode HANDOFF_NAME=$(HANDOFF_TOP) HANDOFF_FOLDER=$(HANDOFF_TOP_OUT) \
				HANDOFF_SDC=$(HANDOFF_WORK)/$(HANDOFF_TOP)_$${mode}_view.sdc HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef; \
			$(call layout,$(HANDOFF_TOP),flow/handoff/liberty.tcl,$(HANDOFF_WORK)/liberty_$${mode}_$$corner.log,$$corner) || exit 1; \
		done; \
	done
	@python3 scripts/handoff/feed_currents.py --signoff signoff/$(HANDOFF_TOP).toml --out-folder $(HANDOFF_TOP_SIGNOFF) \
		--out $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP)_feed_currents.tsv

# The test team's files on sign-off's netlists: each level's chain description from its chains, and
# the memory BIST access sequence from the top level's TAP
handoff-test-files:
	@echo "== scan description of $(HANDOFF_LANE)"
	@python3 scripts/scan_stil.py --level eq_lane --out $(HANDOFF_LANE_OUT)/$(HANDOFF_LANE)_scan.stil \
		--table $(HANDOFF_WORK)/scan_segments_$(HANDOFF_LANE).rst --chains $(HANDOFF_LANE_CHAINS) \
		--netlist $(HANDOFF_LANE_SIGNOFF)/layout/final.v
	@echo "== scan description of $(HANDOFF_TOP)"
	@python3 scripts/scan_stil.py --level izar_dem --out $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP)_scan.stil \
		--table $(HANDOFF_WORK)/scan_segments_$(HANDOFF_TOP).rst --chains $(HANDOFF_TOP_BUILD)/scan_chains.txt \
		--lane-chains $(HANDOFF_LANE_CHAINS) --netlist $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_LANE_SIGNOFF)/layout/final.v
	@echo "== memory BIST access sequence of $(HANDOFF_TOP)"
	@python3 scripts/bist_svf.py --tap-rtl $(HANDOFF_TOP_TAP) --out $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP)_bist.svf

# Manifest of each level's folder, with the level and the release
handoff-manifests:
	@for level in $(HANDOFF_LANE) $(HANDOFF_TOP); do \
		python3 scripts/handoff/manifest.py $(HANDOFF)/$$level --level $$level --release $(HANDOFF_RELEASE) \
			--target "make handoff HANDOFF_LANE=$(HANDOFF_LANE) HANDOFF_TOP=$(HANDOFF_TOP)" || exit 1; \
	done

# The abstract, routing, stream and constraint checks must fail on bad copies of the top's views
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-check-bad:
	@echo "== hand-off checks on bad copies of the views of $(HANDOFF_TOP), which must fail"
	@[ -f $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).lef ] && [ -f $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).gds ] || \
		{ echo "handoff: run make handoff HANDOFF_TOP=$(HANDOFF_TOP) first"; exit 1; }
	@mkdir -p $(HANDOFF_BAD)
	@python3 scripts/handoff/break_views.py lef $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).lef $(HANDOFF_BAD)/$(HANDOFF_TOP).lef
	@if python3 scripts/handoff/check_lef.py --level izar_dem --lef $(HANDOFF_BAD)/$(HANDOFF_TOP).lef --def $(HANDOFF_TOP_BUILD)/final.def \
		--settings flow/izar_dem/settings.tcl --signoff signoff/$(HANDOFF_TOP).toml > $(HANDOFF_BAD)/lef.log; then \
		cat $(HANDOFF_BAD)/lef.log; echo "the abstract check passed a bad copy"; exit 1; fi
	@cat $(HANDOFF_BAD)/lef.log
	@for rule in outline notch_obs pin_sides pin_access; do \
		grep -q "^FAIL  $$rule" $(HANDOFF_BAD)/lef.log || { echo "the abstract check missed the broken rule $$rule"; exit 1; }; done
	@python3 scripts/handoff/shape_lef.py --lef $(HANDOFF_WORK)/$(HANDOFF_TOP)_abstract.lef --def $(HANDOFF_TOP_BUILD)/final.def \
		--tech $(PLATFORM)/lef/sg13g2_tech.lef --reach 0 --out $(HANDOFF_BAD)/$(HANDOFF_TOP)_shut.lef
	@if ( export HANDOFF_LEF=$(HANDOFF_BAD)/$(HANDOFF_TOP)_shut.lef HANDOFF_TRIAL=$(HANDOFF_BAD)/route_trial; \
		$(call layout,$(HANDOFF_TOP),flow/handoff/route_trial.tcl,$(HANDOFF_BAD)/route_trial.log) ) > $(HANDOFF_BAD)/route.log 2>&1; then \
		cat $(HANDOFF_BAD)/route.log; echo "the routing trial reached pins that have no way free"; exit 1; fi
	@grep -o "No access point for [^ ]* ([^)]*)\. [0-9]* pins have none" $(HANDOFF_BAD)/route_trial.log || \
		{ cat $(HANDOFF_BAD)/route.log; echo "the routing trial failed for another reason"; exit 1; }
	@python3 scripts/handoff/break_views.py gds $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP).gds $(HANDOFF_BAD)/$(HANDOFF_TOP).gds
	@if python3 scripts/handoff/check_gds.py $(HANDOFF_BAD)/$(HANDOFF_TOP).gds --top izar_dem --block eq_lane:4 > $(HANDOFF_BAD)/gds.log; then \
		cat $(HANDOFF_BAD)/gds.log; echo "the stream check passed a stream without the lanes' layout"; exit 1; fi
	@cat $(HANDOFF_BAD)/gds.log
	@grep -q "eq_lane holds no cells" $(HANDOFF_BAD)/gds.log || { echo "the stream check missed the empty lane"; exit 1; }
	@python3 scripts/handoff/break_views.py sdc $(HANDOFF_TOP_OUT)/$(HANDOFF_TOP)_func.sdc $(HANDOFF_BAD)/$(HANDOFF_TOP)_func.sdc
	@$(call handoff_session,$(HANDOFF_TOP),func,$(SLOW),$(HANDOFF_BAD)/$(HANDOFF_TOP)_func.sdc,$(HANDOFF_BAD)/timing_$(HANDOFF_TOP)_func_$(SLOW).log)
	@if python3 scripts/handoff/compare_timing.py --report $(HANDOFF_TOP_SIGNOFF)/report.json \
		$(HANDOFF_BAD)/timing_$(HANDOFF_TOP)_func_$(SLOW).log > $(HANDOFF_BAD)/timing.log; then \
		cat $(HANDOFF_BAD)/timing.log; echo "the slack comparison passed constraints without reference pins"; exit 1; fi
	@cat $(HANDOFF_BAD)/timing.log
	@echo "the checks failed on each bad copy, as they must"
