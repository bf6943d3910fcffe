# Hand-off views of both levels

# make handoff reads what make signoff leaves (each level's final database, DEF and stream, the
# lane's views, and sign-off's netlists, parasitics and constraints as read) and writes only into
# build/handoff. Run make signoff first: a missing input stops it before anything is written.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LANE_MODES := $(LANE_MODES)
HANDOFF_TOP_MODES := func shift capture bist tap
HANDOFF_LIB_MODES := $(HANDOFF_TOP_MODES)
SLOW := slow_1p08V_125C

# The test team's files, written into the level folders on the final netlists before the manifests
HANDOFF_TEST_FILES := test-files bist-svf

.PHONY: handoff handoff-inputs handoff-eq_lane handoff-izar_dem handoff-manifests handoff-check-bad

# Inputs of each level
handoff_needs_eq_lane = $(LANE)/final.def $(LANE)/final.gds $(LANE)/views/eq_lane.lef \
	$(foreach corner,$(CORNERS),$(LANE)/views/eq_lane_$(corner).lib $(SIGNOFF_OUT)/eq_lane/parasitics/$(corner).spef) \
	$(SIGNOFF_OUT)/eq_lane/layout/final.odb $(SIGNOFF_OUT)/eq_lane/layout/final.v $(SIGNOFF_OUT)/eq_lane/layout/final.pg.v \
	$(SIGNOFF_OUT)/eq_lane/report.json \
	$(foreach mode,$(HANDOFF_LANE_MODES),$(foreach corner,$(CORNERS),$(SIGNOFF_OUT)/eq_lane/timing/$(mode)/$(corner)/effective.sdc))
handoff_needs_izar_dem = $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds \
	$(foreach corner,$(CORNERS),$(TOP)/lane/eq_lane_$(corner).lib $(SIGNOFF_OUT)/izar_dem/parasitics/$(corner).spef) \
	$(SIGNOFF_OUT)/izar_dem/layout/final.odb $(SIGNOFF_OUT)/izar_dem/layout/final.v $(SIGNOFF_OUT)/izar_dem/layout/final.pg.v \
	$(SIGNOFF_OUT)/izar_dem/report.json \
	$(SIGNOFF_OUT)/izar_dem/ir/VDD.current.csv $(SIGNOFF_OUT)/izar_dem/ir/VSS.current.csv \
	$(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(CORNERS),$(SIGNOFF_OUT)/izar_dem/timing/$(mode)/$(corner)/effective.sdc))

# Worst slack of each mode and corner by the delivered constraints, which must equal sign-off's.
# The delivered file names the registers that sign-off took for the port budgets at the slow
# corner. At the other corners sign-off took the register nearest that corner's mean arrival, so a
# copy with those is timed there. The sessions run in OpenROAD on sign-off's own layout database,
# because sign-off times in OpenROAD and the layout tool's timer reads the lane up to 35 ps apart
# from it. A constraint that matches nothing stops the step. Sessions run in parallel under make -j.
# $(call handoff_session,level,mode,corner,constraints,log)
handoff_session = LEVEL=$(1) THREADS=$(THREADS) CORNER=$(3) MODE=$(2) HANDOFF_SDC=$(4) HANDOFF_DB=$(SIGNOFF_OUT)/$(1)/layout/final.odb \
	HANDOFF_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef openroad -no_splash -threads $(THREADS) -exit flow/handoff/timing.tcl > $(5) 2>&1 || \
	{ tail -n 20 $(5); echo "failed, see $(5)"; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(5); then echo "constraints that match nothing, see $(5)"; exit 1; fi

# One session: build/handoff/work/timing/LEVEL/MODE/CORNER.log
$(HANDOFF_WORK)/timing/%.log: FORCE
	@mkdir -p $(@D)
	@level=$(word 1,$(subst /, ,$*)); mode=$(word 2,$(subst /, ,$*)); corner=$(word 3,$(subst /, ,$*)); \
	sdc=$(HANDOFF)/$$level/$${level}_$$mode.sdc; \
	if [ $$corner != $(SLOW) ]; then \
		sdc=$(basename $@).sdc; \
		python3 scripts/handoff/flatten_sdc.py --sdc constraints/$$level/$$mode.sdc \
			--effective $(SIGNOFF_OUT)/$$level/timing/$$mode/$$corner/effective.sdc --out $$sdc > $(basename $@).flatten.log || \
			{ cat $(basename $@).flatten.log; exit 1; }; \
	fi; \
	$(call handoff_session,$$level,$$mode,$$corner,$$sdc,$@)

handoff_logs = $(foreach mode,$(2),$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/timing/$(1)/$(mode)/$(corner).log))

# $(call handoff_timing,level,modes)
define handoff_timing
	@$(MAKE) --no-print-directory $(call handoff_logs,$(1),$(2))
	@python3 scripts/handoff/compare_timing.py --report $(SIGNOFF_OUT)/$(1)/report.json $(call handoff_logs,$(1),$(2))
endef

# Whole hand-off, from an empty folder
handoff:
	@$(MAKE) --no-print-directory handoff-inputs
	@rm -rf $(HANDOFF)
	@$(MAKE) --no-print-directory handoff-eq_lane
	@$(MAKE) --no-print-directory handoff-izar_dem
	@$(MAKE) --no-print-directory FINAL_ONLY=1 $(HANDOFF_TEST_FILES)
	@$(MAKE) --no-print-directory handoff-manifests
	@echo "handoff: views of both levels in $(HANDOFF)/eq_lane and $(HANDOFF)/izar_dem"

# Stop on a missing input, naming each
handoff-inputs:
	@echo "== hand-off inputs"
	@missing=0; \
	for file in $(handoff_needs_eq_lane) $(handoff_needs_izar_dem); do \
		[ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: run make signoff first, which builds and signs off both levels"; exit 1; fi; \
	echo "handoff: every input of both levels is there"

# Lane: stream, abstract and timing views of the flow, sign-off's netlists and parasitics, and the
# constraints of each mode
handoff-eq_lane:
	@echo "== eq_lane hand-off"
	@mkdir -p $(HANDOFF)/eq_lane $(HANDOFF_WORK)
	@cp $(LANE)/final.gds $(HANDOFF)/eq_lane/eq_lane.gds
	@python3 scripts/handoff/check_gds.py $(HANDOFF)/eq_lane/eq_lane.gds --top eq_lane
	@cp $(LANE)/views/eq_lane.lef $(HANDOFF)/eq_lane/eq_lane.lef
	@python3 scripts/handoff/check_lef.py --level eq_lane --lef $(HANDOFF)/eq_lane/eq_lane.lef --def $(LANE)/final.def \
		--settings flow/eq_lane/settings.tcl
	@cp $(SIGNOFF_OUT)/eq_lane/layout/final.v $(HANDOFF)/eq_lane/eq_lane.v
	@cp $(SIGNOFF_OUT)/eq_lane/layout/final.pg.v $(HANDOFF)/eq_lane/eq_lane.pg.v
	@for corner in $(CORNERS); do \
		cp $(LANE)/views/eq_lane_$$corner.lib $(HANDOFF)/eq_lane/eq_lane_$$corner.lib; \
		cp $(SIGNOFF_OUT)/eq_lane/parasitics/$$corner.spef $(HANDOFF)/eq_lane/eq_lane_$$corner.spef; \
	done
	@for mode in $(HANDOFF_LANE_MODES); do \
		python3 scripts/handoff/flatten_sdc.py --sdc constraints/eq_lane/$$mode.sdc \
			--effective $(SIGNOFF_OUT)/eq_lane/timing/$$mode/$(SLOW)/effective.sdc --out $(HANDOFF)/eq_lane/eq_lane_$$mode.sdc || exit 1; \
	done
	$(call handoff_timing,eq_lane,$(HANDOFF_LANE_MODES))

# Top: merged stream, an abstract of the L with a routing trial of its notch pins, timing views of
# each mode and corner, sign-off's netlists and parasitics, the constraints of each mode and the
# feed currents
handoff-izar_dem:
	@echo "== izar_dem hand-off"
	@mkdir -p $(HANDOFF)/izar_dem $(HANDOFF_WORK)
	@cp $(TOP)/final.gds $(HANDOFF)/izar_dem/izar_dem.gds
	@python3 scripts/handoff/check_gds.py $(HANDOFF)/izar_dem/izar_dem.gds --top izar_dem --block eq_lane:4
	@export HANDOFF_LEF=$(HANDOFF_WORK)/izar_dem_abstract.lef; \
	$(call layout,izar_dem,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	@python3 scripts/handoff/shape_lef.py --lef $(HANDOFF_WORK)/izar_dem_abstract.lef --def $(TOP)/final.def \
		--tech $(PLATFORM)/lef/sg13g2_tech.lef --out $(HANDOFF)/izar_dem/izar_dem.lef
	@python3 scripts/handoff/check_lef.py --level izar_dem --lef $(HANDOFF)/izar_dem/izar_dem.lef --def $(TOP)/final.def \
		--settings flow/izar_dem/settings.tcl --signoff signoff/izar_dem.toml
	@export HANDOFF_LEF=$(HANDOFF)/izar_dem/izar_dem.lef HANDOFF_TRIAL=$(HANDOFF_WORK)/route_trial; \
	$(call layout,izar_dem,flow/handoff/route_trial.tcl,$(HANDOFF_WORK)/route_trial.log)
	@cp $(SIGNOFF_OUT)/izar_dem/layout/final.v $(HANDOFF)/izar_dem/izar_dem.v
	@cp $(SIGNOFF_OUT)/izar_dem/layout/final.pg.v $(HANDOFF)/izar_dem/izar_dem.pg.v
	@for corner in $(CORNERS); do \
		cp $(SIGNOFF_OUT)/izar_dem/parasitics/$$corner.spef $(HANDOFF)/izar_dem/izar_dem_$$corner.spef; \
	done
	@for mode in $(HANDOFF_TOP_MODES); do \
		python3 scripts/handoff/flatten_sdc.py --sdc constraints/izar_dem/$$mode.sdc \
			--effective $(SIGNOFF_OUT)/izar_dem/timing/$$mode/$(SLOW)/effective.sdc --out $(HANDOFF)/izar_dem/izar_dem_$$mode.sdc \
			--view $(HANDOFF_WORK)/izar_dem_$${mode}_view.sdc || exit 1; \
	done
	$(call handoff_timing,izar_dem,$(HANDOFF_TOP_MODES))
	@for mode in $(HANDOFF_LIB_MODES); do \
		for corner in $(CORNERS); do \
			export MODE=$$mode HANDOFF_FOLDER=$(HANDOFF)/izar_dem HANDOFF_SDC=$(HANDOFF_WORK)/izar_dem_$${mode}_view.sdc \
				HANDOFF_SPEF=$(SIGNOFF_OUT)/izar_dem/parasitics/$$corner.spef; \
			$(call layout,izar_dem,flow/handoff/liberty.tcl,$(HANDOFF_WORK)/liberty_$${mode}_$$corner.log,$$corner) || exit 1; \
		done; \
	done
	@python3 scripts/handoff/feed_currents.py --signoff signoff/izar_dem.toml --out-folder $(SIGNOFF_OUT)/izar_dem \
		--out $(HANDOFF)/izar_dem/izar_dem_feed_currents.tsv

# Manifest of each level's folder
handoff-manifests:
	@for level in eq_lane izar_dem; do \
		python3 scripts/handoff/manifest.py $(HANDOFF)/$$level --target "make handoff" || exit 1; \
	done

# The abstract, routing, stream and constraint checks must fail on bad copies of the top's views
handoff-check-bad:
	@echo "== hand-off checks on bad copies of the top's views, which must fail"
	@[ -f $(HANDOFF)/izar_dem/izar_dem.lef ] && [ -f $(HANDOFF)/izar_dem/izar_dem.gds ] || { echo "handoff: run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/bad
	@python3 scripts/handoff/break_views.py lef $(HANDOFF)/izar_dem/izar_dem.lef $(HANDOFF_WORK)/bad/izar_dem.lef
	@if python3 scripts/handoff/check_lef.py --level izar_dem --lef $(HANDOFF_WORK)/bad/izar_dem.lef --def $(TOP)/final.def \
		--settings flow/izar_dem/settings.tcl --signoff signoff/izar_dem.toml > $(HANDOFF_WORK)/bad/lef.log; then \
		cat $(HANDOFF_WORK)/bad/lef.log; echo "the abstract check passed a bad copy"; exit 1; fi
	@cat $(HANDOFF_WORK)/bad/lef.log
	@for rule in outline notch_obs pin_sides pin_access; do \
		grep -q "^FAIL  $$rule" $(HANDOFF_WORK)/bad/lef.log || { echo "the abstract check missed the broken rule $$rule"; exit 1; }; done
	@python3 scripts/handoff/shape_lef.py --lef $(HANDOFF_WORK)/izar_dem_abstract.lef --def $(TOP)/final.def \
		--tech $(PLATFORM)/lef/sg13g2_tech.lef --reach 0 --out $(HANDOFF_WORK)/bad/izar_dem_shut.lef
	@if ( export HANDOFF_LEF=$(HANDOFF_WORK)/bad/izar_dem_shut.lef HANDOFF_TRIAL=$(HANDOFF_WORK)/bad/route_trial; \
		$(call layout,izar_dem,flow/handoff/route_trial.tcl,$(HANDOFF_WORK)/bad/route_trial.log) ) > $(HANDOFF_WORK)/bad/route.log 2>&1; then \
		cat $(HANDOFF_WORK)/bad/route.log; echo "the routing trial reached pins that have no way free"; exit 1; fi
	@grep -o "No access point for [^ ]* ([^)]*)\. [0-9]* pins have none" $(HANDOFF_WORK)/bad/route_trial.log || \
		{ cat $(HANDOFF_WORK)/bad/route.log; echo "the routing trial failed for another reason"; exit 1; }
	@python3 scripts/handoff/break_views.py gds $(HANDOFF)/izar_dem/izar_dem.gds $(HANDOFF_WORK)/bad/izar_dem.gds
	@if python3 scripts/handoff/check_gds.py $(HANDOFF_WORK)/bad/izar_dem.gds --top izar_dem --block eq_lane:4 > $(HANDOFF_WORK)/bad/gds.log; then \
		cat $(HANDOFF_WORK)/bad/gds.log; echo "the stream check passed a stream without the lanes' layout"; exit 1; fi
	@cat $(HANDOFF_WORK)/bad/gds.log
	@grep -q "eq_lane holds no cells" $(HANDOFF_WORK)/bad/gds.log || { echo "the stream check missed the empty lane"; exit 1; }
	@python3 scripts/handoff/break_views.py sdc $(HANDOFF)/izar_dem/izar_dem_func.sdc $(HANDOFF_WORK)/bad/izar_dem_func.sdc
	@$(call handoff_session,izar_dem,func,$(SLOW),$(HANDOFF_WORK)/bad/izar_dem_func.sdc,$(HANDOFF_WORK)/bad/timing_izar_dem_func_$(SLOW).log)
	@if python3 scripts/handoff/compare_timing.py --report $(SIGNOFF_OUT)/izar_dem/report.json \
		$(HANDOFF_WORK)/bad/timing_izar_dem_func_$(SLOW).log > $(HANDOFF_WORK)/bad/timing.log; then \
		cat $(HANDOFF_WORK)/bad/timing.log; echo "the slack comparison passed constraints without reference pins"; exit 1; fi
	@cat $(HANDOFF_WORK)/bad/timing.log
	@echo "the checks failed on each bad copy, as they must"
