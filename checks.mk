# Project checks beside sign-off

CHECKS := build/checks
CHECK_THREADS ?= 4
SIGNOFF_OUT := build/signoff
CHECK_LEVELS := eq_lane izar_dem
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = tb/models/sram_fault_pkg.sv tb/models/sram_1p_model.sv tb/models/sram_2p_model.sv $(sort $(wildcard tb/models/RM_*.v))
CHECK_RTL = $(sort $(filter %_pkg.sv,$(LANE_RTL) $(TOP_RTL))) $(sort $(filter-out %_pkg.sv,$(LANE_RTL) $(TOP_RTL)))
check_macros = $(if $(filter eq_lane,$(1)),$(LANE_MACROS),$(LANE_MACROS) $(TOP_MACROS))

# Latest netlist, DEF and chains of a level: sign-off's final layout once it has run, else the placed one.
# With FINAL_ONLY set, as make signoff sets it, only sign-off's final layout will do.
latest_netlist = $(if $(FINAL_ONLY),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(firstword $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.v) build/$(1)/placed.v))
latest_def = $(if $(FINAL_ONLY),$(SIGNOFF_OUT)/$(1)/layout/final.def,$(firstword $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.def) build/$(1)/placed.def))
chains = build/$(1)/scan_chains.txt

# The four-state simulator's command line comes from the tool settings
export FOUR_STATE_SIM

.PHONY: checks checks-bad test-files test-files-lane test-files-top check-scan-lane check-scan-top check-scan-bad check-scan-bad-top \
	check-xcheck check-xcheck-bad \
	check-hold-share check-hold-bad check-ir-share check-ir-bad check-flat-timing check-flat-timing-lane check-flat-timing-placed check-flat-timing-bad \
	check-bist-tap check-bist-tap-bad check-capture-lane check-capture-top check-capture-bad
CHECK_TARGETS := check-scan-lane check-scan-top check-capture-lane check-capture-top check-xcheck check-hold-share check-ir-share \
	check-flat-timing check-bist-tap
checks: $(CHECK_TARGETS)
checks-bad: check-scan-bad check-scan-bad-top check-capture-bad check-xcheck-bad check-reset-crossings-bad check-reset-crossings-reads-bad check-hold-bad check-ir-bad check-flat-timing-bad check-current-density-bad \
	check-bist-tap-bad

# Scan descriptions in STIL for the test team, from the level's chains and latest netlist, and a table
# of each chain's segments for the test access document
HANDOFF := build/handoff
stil = $(HANDOFF)/$(1)/$(1)_scan.stil
scan_stil = python3 scripts/scan_stil.py --level $(1) --out $(call stil,$(1)) --table $(CHECKS)/scan_segments_$(1).rst

test-files: test-files-lane test-files-top

test-files-lane:
	@echo "== scan description of eq_lane"
	@mkdir -p $(CHECKS)
	@$(call scan_stil,eq_lane) --chains $(call chains,eq_lane) --netlist $(call latest_netlist,eq_lane)

test-files-top:
	@echo "== scan description of izar_dem"
	@mkdir -p $(CHECKS)
	@$(call scan_stil,izar_dem) --chains $(call chains,izar_dem) --lane-chains $(call chains,eq_lane) \
		--netlist $(call latest_netlist,izar_dem) $(call latest_netlist,eq_lane)

# Scan shift through every chain in the four-state simulator, with the kit's cell models, as the STIL
# description's test_setup, load_unload and test_exit procedures say
scan_shift = python3 scripts/scan_shift.py --level $(1) --library $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
	--models $(SRAM_MODELS) --out $(CHECKS)/scan_$(1)

check-scan-lane: test-files-lane
	@echo "== scan shift of eq_lane"
	@$(call scan_shift,eq_lane) --netlist $(call latest_netlist,eq_lane) --stil $(call stil,eq_lane)

check-scan-top: test-files-top
	@echo "== scan shift of izar_dem"
	@$(call scan_shift,izar_dem) --netlist $(call latest_netlist,izar_dem) $(call latest_netlist,eq_lane) --stil $(call stil,izar_dem)

# A copy of the description with two cells of chain 1 swapped, chain 2 one cell short and, at the top,
# the first lockup latch of chain 3 one cell late must fail on each of those chains. A copy whose
# test_setup leaves test mode off and whose test_exit leaves it on must fail on both, and a copy cut
# off after 2,000 lines must fail to read.
scan_bad = @echo "== scan shift of $(1) with a broken chain description, which must fail"; \
	python3 tests/scan/bad_stil.py chains $(call stil,$(1)) $(CHECKS)/scan_bad_$(1).stil && \
	if $(call scan_shift,$(1)) --netlist $(2) --stil $(CHECKS)/scan_bad_$(1).stil --out $(CHECKS)/scan_bad_$(1) \
		> $(CHECKS)/scan_bad_$(1).log 2>&1; then \
		cat $(CHECKS)/scan_bad_$(1).log; echo "the scan shift passed a broken description"; exit 1; fi; \
	cat $(CHECKS)/scan_bad_$(1).log; \
	for chain in $(3); do grep -q "^scan: chain $$chain: [0-9]* mismatches" $(CHECKS)/scan_bad_$(1).log || \
		{ echo "the scan shift missed the fault in chain $$chain"; exit 1; }; done; \
	echo "== scan shift of $(1) with test mode set the wrong way, which must fail"; \
	python3 tests/scan/bad_stil.py test-mode $(call stil,$(1)) $(CHECKS)/scan_bad_mode_$(1).stil && \
	if $(call scan_shift,$(1)) --netlist $(2) --stil $(CHECKS)/scan_bad_mode_$(1).stil --out $(CHECKS)/scan_bad_mode_$(1) \
		> $(CHECKS)/scan_bad_mode_$(1).log 2>&1; then \
		cat $(CHECKS)/scan_bad_mode_$(1).log; echo "the scan shift passed a wrong test mode"; exit 1; fi; \
	cat $(CHECKS)/scan_bad_mode_$(1).log; \
	grep -q "^scan: test_setup left test mode at 0, 1 wanted" $(CHECKS)/scan_bad_mode_$(1).log && \
		grep -q "^scan: test_exit left test mode at 1, 0 wanted" $(CHECKS)/scan_bad_mode_$(1).log || \
		{ echo "the scan shift missed the wrong test mode"; exit 1; }; \
	echo "== scan shift of $(1) with the description cut off inside its chains, which must fail"; \
	head -n 2000 $(call stil,$(1)) > $(CHECKS)/scan_cut_$(1).stil; \
	if $(call scan_shift,$(1)) --netlist $(2) --stil $(CHECKS)/scan_cut_$(1).stil --out $(CHECKS)/scan_cut_$(1) \
		> $(CHECKS)/scan_cut_$(1).log 2>&1; then \
		cat $(CHECKS)/scan_cut_$(1).log; echo "the scan shift read a cut description"; exit 1; fi; \
	cat $(CHECKS)/scan_cut_$(1).log; \
	grep -q "^scan: $(CHECKS)/scan_cut_$(1).stil: the file ends inside a " $(CHECKS)/scan_cut_$(1).log || \
		{ echo "the scan shift missed the cut"; exit 1; }; \
	echo "the scan shift failed on each broken chain, the wrong test mode and the cut description, as it must"

check-scan-bad: test-files-lane
	$(call scan_bad,eq_lane,$(call latest_netlist,eq_lane),1 2)

check-scan-bad-top: test-files-top
	$(call scan_bad,izar_dem,$(call latest_netlist,izar_dem) $(call latest_netlist,eq_lane),1 2 3)

# One capture after a random load, with every SRAM word unknown, and every chain unloaded: no scan
# cell may capture an unknown
scan_capture = python3 scripts/scan_capture.py --level $(1) --library $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
	--models $(SRAM_MODELS) --threads $(CHECK_THREADS) --out $(CHECKS)/capture_$(1)

check-capture-lane:
	@echo "== scan capture of eq_lane with unknown memories"
	@$(call scan_capture,eq_lane) --netlist $(call latest_netlist,eq_lane) --chains $(call chains,eq_lane)

check-capture-top:
	@echo "== scan capture of izar_dem with unknown memories"
	@$(call scan_capture,izar_dem) --netlist $(call latest_netlist,izar_dem) $(call latest_netlist,eq_lane) \
		--chains $(call chains,izar_dem) --lane-chains $(call chains,eq_lane)

# A netlist copy in which one wrapper's capture registers take the macro's output in test mode must
# fail, naming exactly those registers: u_surv in the lane, u_bank5 at the top.
# $(call capture_bad,level,wrapper,test-mode net,netlists,more options)
capture_bad = echo "== scan capture of $(1) with $(2) reading its macro in test mode, which must fail"; \
	rm -rf $(CHECKS)/capture_bad_$(1) && mkdir -p $(CHECKS)/capture_bad_$(1) && \
	python3 tests/capture/break_wrapper.py $(firstword $(4)) $(CHECKS)/capture_bad_$(1)/broken.v --module $(1) --wrapper $(2) \
		--test-mode $(3) --library $(KIT_VERILOG)/sg13g2_stdcell.v --cells $(CHECKS)/capture_bad_$(1)/wanted.txt || exit 1; \
	if $(call scan_capture,$(1)) --netlist $(CHECKS)/capture_bad_$(1)/broken.v $(wordlist 2,2,$(4)) $(5) \
		--out $(CHECKS)/capture_bad_$(1)/run > $(CHECKS)/capture_bad_$(1).log 2>&1; then \
		cat $(CHECKS)/capture_bad_$(1).log; echo "the capture passed $(2) without its test-mode value"; exit 1; fi; \
	cat $(CHECKS)/capture_bad_$(1).log; \
	cut -d' ' -f2 $(CHECKS)/capture_bad_$(1)/run/unknown_cells.txt | sort > $(CHECKS)/capture_bad_$(1)/named.txt; \
	diff $(CHECKS)/capture_bad_$(1)/wanted.txt $(CHECKS)/capture_bad_$(1)/named.txt || \
		{ echo "the capture named other cells than the capture registers of $(2)"; exit 1; }; \
	if grep '^capture: problem: ' $(CHECKS)/capture_bad_$(1).log | grep -v 'cells captured an unknown$$'; then \
		echo "the capture failed for another reason too"; exit 1; fi; \
	echo "the capture failed on the capture registers of $(2) alone, as it must"

check-capture-bad:
	@$(call capture_bad,eq_lane,u_surv,test_mode,$(call latest_netlist,eq_lane),--chains $(call chains,eq_lane))
	@$(call capture_bad,izar_dem,u_bank5,u_tap.test_mode,$(call latest_netlist,izar_dem) $(call latest_netlist,eq_lane), \
		--chains $(call chains,izar_dem) --lane-chains $(call chains,eq_lane))

# No unknown control output after reset: RTL of both levels, then their latest netlists
xcheck = python3 scripts/xcheck.py --level $(1) --library $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v

check-xcheck:
	@status=0; \
	echo "== unknown control outputs, eq_lane RTL"; \
	$(call xcheck,eq_lane) --files $(SRAM_MODELS) $(LANE_RTL) --out $(CHECKS)/xcheck_eq_lane_rtl || status=1; \
	echo "== unknown control outputs, izar_dem RTL"; \
	$(call xcheck,izar_dem) --files $(SRAM_MODELS) $(CHECK_RTL) --out $(CHECKS)/xcheck_izar_dem_rtl || status=1; \
	echo "== unknown control outputs, eq_lane netlist"; \
	$(call xcheck,eq_lane) --files $(SRAM_MODELS) $(call latest_netlist,eq_lane) --out $(CHECKS)/xcheck_eq_lane_netlist || status=1; \
	echo "== unknown control outputs, izar_dem netlist"; \
	$(call xcheck,izar_dem) --files $(SRAM_MODELS) $(call latest_netlist,eq_lane) $(call latest_netlist,izar_dem) \
		--out $(CHECKS)/xcheck_izar_dem_netlist || status=1; \
	exit $$status

# A lane copy whose link FIFO count has no reset must fail on job_ready
check-xcheck-bad:
	@echo "== unknown control outputs of a lane with a deliberate bug, which must fail"
	@rm -rf $(CHECKS)/xcheck_bad && mkdir -p $(CHECKS)/xcheck_bad/src
	@cp --parents $(LANE_RTL) $(CHECKS)/xcheck_bad/src
	@patch -s -p1 -d $(CHECKS)/xcheck_bad/src < tests/checks/xcheck_bad.patch
	@if $(call xcheck,eq_lane) --files $(SRAM_MODELS) $(addprefix $(CHECKS)/xcheck_bad/src/,$(LANE_RTL)) \
		--out $(CHECKS)/xcheck_bad > $(CHECKS)/xcheck_bad.log 2>&1; then \
		cat $(CHECKS)/xcheck_bad.log; echo "the check passed the unreset job register"; exit 1; fi
	@cat $(CHECKS)/xcheck_bad.log
	@grep -q "^xcheck: job_ready is unknown" $(CHECKS)/xcheck_bad.log || { echo "the check missed job_ready"; exit 1; }
	@echo "the check failed on job_ready, as it must"

# Hold buffers under 10% of the standard-cell area at each level
hold_share = python3 scripts/hold_share.py --lef $(KIT_LEFS) $(foreach macro,$(call check_macros,$(1)),$(call MACRO_LEF,$(macro))) \
	$(wildcard $(LANE)/views/eq_lane.lef)

check-hold-share:
	@status=0; \
	for level in $(CHECK_LEVELS); do \
		echo "== hold buffer share of $$level"; \
		def=$(if $(FINAL_ONLY),$(SIGNOFF_OUT)/$$level/layout/final.def,$$(ls $(SIGNOFF_OUT)/$$level/layout/final.def 2>/dev/null || echo build/$$level/placed.def)); \
		$(call hold_share,izar_dem) --def $$def || status=1; \
	done; exit $$status

check-hold-bad:
	@echo "== hold buffer share of tests/checks/hold_bad.def, which must fail"
	@if $(call hold_share,eq_lane) --def tests/checks/hold_bad.def; then echo "the check passed too many hold buffers"; exit 1; fi
	@echo "the check failed on the hold buffers, as it must"

# Static IR drop of both levels within the rail limit and each level within its share
check-ir-share:
	@echo "== IR-drop shares from the sign-off reports"
	@python3 scripts/ir_share.py --lane $(SIGNOFF_OUT)/eq_lane/report.json --top $(SIGNOFF_OUT)/izar_dem/report.json

check-ir-bad:
	@echo "== IR-drop shares with a top drop over its share, which must fail"
	@python3 scripts/ir_share.py --lane tests/checks/ir_lane.json --top tests/checks/ir_top.json
	@if python3 scripts/ir_share.py --lane tests/checks/ir_lane.json --top tests/checks/ir_top_bad.json; then \
		echo "the check passed a drop over the share"; exit 1; fi
	@echo "the check failed on the top's drop, as it must"

# Flat timing of the top with the lane's netlist and parasitics at each lane instance
SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C
flat_libraries = $(subst $(space),$(comma),$(strip $(call CELL_LIB,$(2)) $(foreach macro,$(call check_macros,$(1)),$(call MACRO_LIB,$(macro),$(2)))))
flat_timing = python3 scripts/flat_timing.py --threads $(CHECK_THREADS) \
	--corner $(SLOW_CORNER)=$(call flat_libraries,$(1),$(SLOW_CORNER)) $(FAST_CORNER)=$(call flat_libraries,$(1),$(FAST_CORNER)) \
	--mode $(foreach sdc,$(wildcard constraints/$(1)/*.sdc),$(if $(filter $(notdir $(sdc)),func.sdc shift.sdc capture.sdc bist.sdc tap.sdc),$(basename $(notdir $(sdc)))=$(sdc)))
space := $(empty) $(empty)

check-flat-timing:
	@echo "== flat timing of izar_dem"
	@$(call flat_timing,izar_dem) --top izar_dem --out $(CHECKS)/flat_izar_dem \
		--netlists $(SIGNOFF_OUT)/eq_lane/layout/final.v $(SIGNOFF_OUT)/izar_dem/layout/final.v \
		--spef .=$(SIGNOFF_OUT)/izar_dem/parasitics/{corner}.spef \
		$(foreach lane,$(LANE_INSTANCES),$(lane)=$(SIGNOFF_OUT)/eq_lane/parasitics/{corner}.spef)

# The same script on the placed lane alone, with parasitics estimated from placement and ideal clocks
$(CHECKS)/flat_eq_lane/estimated.spef: $(LANE)/placed.def
	@mkdir -p $(@D)
	@ESTIMATE_MACROS="$(LANE_MACROS)" ESTIMATE_BLOCKS= ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ openroad -no_splash -exit tests/checks/estimate_spef.tcl > $(@D)/estimate.log 2>&1 || \
		{ tail -20 $(@D)/estimate.log; exit 1; }

check-flat-timing-lane: $(CHECKS)/flat_eq_lane/estimated.spef
	@echo "== flat timing of the placed eq_lane"
	@$(call flat_timing,eq_lane) --top eq_lane --out $(CHECKS)/flat_eq_lane --clock-tree 0 \
		--netlists $(LANE)/placed.v --spef .=$(CHECKS)/flat_eq_lane/estimated.spef

# And on the placed top, with the lane's estimated parasitics at each lane instance
$(CHECKS)/flat_izar_dem_placed/estimated.spef: $(TOP)/placed.def
	@mkdir -p $(@D)
	@ESTIMATE_MACROS="$(TOP_MACROS)" ESTIMATE_BLOCKS=$(LANE)/views/eq_lane ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ openroad \
		-no_splash -exit tests/checks/estimate_spef.tcl > $(@D)/estimate.log 2>&1 || { tail -20 $(@D)/estimate.log; exit 1; }

check-flat-timing-placed: $(CHECKS)/flat_eq_lane/estimated.spef $(CHECKS)/flat_izar_dem_placed/estimated.spef
	@echo "== flat timing of the placed izar_dem"
	@$(call flat_timing,izar_dem) --top izar_dem --out $(CHECKS)/flat_izar_dem_placed --clock-tree 0 \
		--netlists $(LANE)/placed.v $(TOP)/placed.v --spef .=$(CHECKS)/flat_izar_dem_placed/estimated.spef \
		$(foreach lane,$(LANE_INSTANCES),$(lane)=$(CHECKS)/flat_eq_lane/estimated.spef)

# A SPEF without one flop's net and a netlist with one flop's clock open must fail for those faults.
# With spare flops named by --spare-pattern, the one whose clock is tied is left out in every session,
# and the one whose clock hangs on a flop's output must still count.
check-flat-timing-bad: $(CHECKS)/flat_eq_lane/estimated.spef
	@echo "== flat timing of the placed eq_lane with a broken path, which must fail"
	@mkdir -p $(CHECKS)/flat_bad
	@python3 tests/checks/break_path.py spef $(CHECKS)/flat_eq_lane/estimated.spef $(CHECKS)/flat_bad/broken.spef
	@python3 tests/checks/break_path.py netlist $(LANE)/placed.v $(CHECKS)/flat_bad/broken.v
	@for case in spef netlist; do \
		if [ $$case = spef ]; then inputs="--netlists $(LANE)/placed.v --spef .=$(CHECKS)/flat_bad/broken.spef"; fault="loaded nets without parasitics"; \
		else inputs="--netlists $(CHECKS)/flat_bad/broken.v --spef .=$(CHECKS)/flat_eq_lane/estimated.spef"; fault="unconstrained endpoints"; fi; \
		if $(call flat_timing,eq_lane) --top eq_lane --out $(CHECKS)/flat_bad/$$case --clock-tree 0 $$inputs > $(CHECKS)/flat_bad/$$case.log 2>&1; then \
			cat $(CHECKS)/flat_bad/$$case.log; echo "flat timing passed the broken $$case"; exit 1; fi; \
		cat $(CHECKS)/flat_bad/$$case.log; \
		grep -q "$$fault" $(CHECKS)/flat_bad/$$case.log || { echo "flat timing missed the broken $$case"; exit 1; }; \
	done
	@echo "flat timing failed on the broken SPEF and the broken netlist, as it must"
	@echo "== flat timing of the placed eq_lane with a spare flop on a live clock, which must fail"
	@python3 tests/checks/break_path.py spare $(LANE)/placed.v $(CHECKS)/flat_bad/spare.v
	@if $(call flat_timing,eq_lane) --top eq_lane --out $(CHECKS)/flat_bad/spare --clock-tree 0 --netlists $(CHECKS)/flat_bad/spare.v \
		--spef .=$(CHECKS)/flat_eq_lane/estimated.spef --spare-pattern 'spare_*' > $(CHECKS)/flat_bad/spare.log 2>&1; then \
		cat $(CHECKS)/flat_bad/spare.log; echo "flat timing passed the spare flop on a live clock"; exit 1; fi
	@cat $(CHECKS)/flat_bad/spare.log
	@sessions=$$(grep -c '^flat: [a-z]* [A-Za-z0-9_]* setup ' $(CHECKS)/flat_bad/spare.log); \
		[ $$sessions -gt 0 ] && \
		[ $$(grep -c ' leaves out 1 endpoints of tied spare flops$$' $(CHECKS)/flat_bad/spare.log) -eq $$sessions ] && \
		[ $$(grep -c ' has 1 unconstrained endpoints$$' $(CHECKS)/flat_bad/spare.log) -eq $$sessions ] && \
		grep -qx '  spare_regs_flop_1/D' $(CHECKS)/flat_bad/spare/func_$(SLOW_CORNER).log || \
		{ echo "flat timing did not leave out the tied spare flop alone or missed the one on a live clock"; exit 1; }
	@echo "flat timing left out the tied spare flop and failed on the one with a live clock, as it must"

# Memory BIST access sequence for the test team, in SVF
BIST_SVF := build/handoff/izar_dem/izar_dem_bist.svf
.PHONY: bist-svf
bist-svf: $(BIST_SVF)

$(BIST_SVF): scripts/bist_svf.py rtl/top/tap.sv
	@python3 scripts/bist_svf.py --tap-rtl rtl/top/tap.sv --out $@

# Memory BIST started and read through the TAP by that sequence, on the top's final netlist with the
# lane's at every lane instance: sign-off's final layout once it has run, else the flow's routed netlist,
# else the placed one
final_netlist = $(if $(FINAL_ONLY),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(firstword $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.v build/$(1)/final.v) build/$(1)/placed.v))
BIST_NETLISTS = $(call final_netlist,izar_dem) $(call final_netlist,eq_lane)
BIST_BENCH := tb/tb_report_pkg.sv tb/bist_tap_tb.sv
bist_tap = python3 scripts/bist_tap.py --library $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
	--models $(SRAM_MODELS) --bench $(BIST_BENCH) --threads $(CHECK_THREADS)

# A part without faults passes by the SVF's own compare
check-bist-tap: $(BIST_SVF)
	@echo "== BIST through the TAP from $(BIST_SVF), no fault"
	@$(bist_tap) --netlist $(BIST_NETLISTS) --svf $(BIST_SVF) --expect pass --out $(CHECKS)/bist_tap/clean

# Planted faults must fail the SVF's compare with the documented status: one stuck bit in lane 2's
# metric-difference SRAM (macro 15, word 77), and faults in three macros, of which buffer 1 (macro 9,
# word 2) fails first. A missing netlist, a fault against a clean expectation, a top whose lane 2 has
# bits 1 and 0 of its failing address swapped (77 reads as 78), a wait cut short of the March test
# and one that reads the status past the run length must each fail the check, and for that reason alone.
BIST_BAD := $(CHECKS)/bist_tap_bad
bist_must_fail = if $(bist_tap) $(2) --out $(BIST_BAD)/$(1) > $(BIST_BAD)/$(1).log 2>&1; then \
		cat $(BIST_BAD)/$(1).log; echo "the check passed $(1)"; exit 1; fi; \
	cat $(BIST_BAD)/$(1).log; \
	grep '^bist_tap: problem: ' $(BIST_BAD)/$(1).log > $(BIST_BAD)/$(1).problems || true; \
	diff $(BIST_BAD)/$(1).wanted $(BIST_BAD)/$(1).problems || { echo "the check failed on $(1) for another reason"; exit 1; }

check-bist-tap-bad: $(BIST_SVF)
	@rm -rf $(BIST_BAD) && mkdir -p $(BIST_BAD)
	@echo "== BIST through the TAP from the SVF, a stuck bit in u_lane2 u_mdiff word 77"
	@$(bist_tap) --netlist $(BIST_NETLISTS) --svf $(BIST_SVF) --fault 'u_lane2*u_mdiff:77:40:1' --expect 15:77 \
		--out $(BIST_BAD)/lane
	@echo "== BIST through the TAP from the SVF, faults in u_buf1 word 2, u_lane1 u_surv and u_bank6"
	@$(bist_tap) --netlist $(BIST_NETLISTS) --svf $(BIST_SVF) \
		--fault 'u_buf1:2:5:1001,u_lane1*u_surv:255:9:1,u_bank6:1000:33:0' --expect 9:2 --out $(BIST_BAD)/three
	@echo "== BIST through the TAP without a top netlist, which must fail"
	@echo "bist_tap: problem: $(BIST_BAD)/none.v is missing" > $(BIST_BAD)/missing.wanted
	@$(call bist_must_fail,missing,--netlist $(BIST_BAD)/none.v $(call final_netlist,eq_lane) --svf $(BIST_SVF) --expect pass)
	@echo "== BIST through the TAP with a fault planted and none expected, which must fail"
	@{ echo "bist_tap: problem: SVF: status after the run read 026BF, expected 00001 under mask 1FFFF"; \
	   echo "bist_tap: problem: SVF: held status read 026BF, expected 00001 under mask 1FFFF"; \
	   for read in "status after the run" "held status"; do \
	     echo "bist_tap: problem: $$read: fail is 1, 0 expected"; \
	     echo "bist_tap: problem: $$read: macro is 15, 0 expected"; \
	     echo "bist_tap: problem: $$read: address is 77, 0 expected"; \
	   done; } > $(BIST_BAD)/unexpected.wanted
	@$(call bist_must_fail,unexpected,--netlist $(BIST_NETLISTS) --svf $(BIST_SVF) --fault 'u_lane2*u_mdiff:77:40:1' --expect pass)
	@echo "== BIST through the TAP on a top with a broken lane connection, which must fail"
	@python3 tests/checks/break_bist.py --lane u_lane2 $(call final_netlist,izar_dem) $(BIST_BAD)/broken.v
	@echo "bist_tap: problem: status after the run: address is 78, 77 expected" > $(BIST_BAD)/broken.wanted
	@echo "bist_tap: problem: held status: address is 78, 77 expected" >> $(BIST_BAD)/broken.wanted
	@$(call bist_must_fail,broken,--netlist $(BIST_BAD)/broken.v $(call final_netlist,eq_lane) --svf $(BIST_SVF) \
		--fault 'u_lane2*u_mdiff:77:40:1' --expect 15:77)
	@echo "== BIST through the TAP with the wait cut to 1,500 TCK (about 8,000 core cycles), which must fail"
	@sed -E 's/^RUNTEST IDLE [0-9]+ TCK [^ ]+ SEC ENDSTATE IDLE;$$/RUNTEST IDLE 1500 TCK ENDSTATE IDLE;/' $(BIST_SVF) > $(BIST_BAD)/short.svf
	@grep -qx 'RUNTEST IDLE 1500 TCK ENDSTATE IDLE;' $(BIST_BAD)/short.svf || { echo "the SVF has no wait to cut"; exit 1; }
	@if $(bist_tap) --netlist $(BIST_NETLISTS) --svf $(BIST_BAD)/short.svf --expect pass --out $(BIST_BAD)/short \
		> $(BIST_BAD)/short.log 2>&1; then cat $(BIST_BAD)/short.log; echo "the check passed short"; exit 1; fi
	@cat $(BIST_BAD)/short.log
	@grep -qx 'bist_tap: problem: SVF: status after the run read 00000, expected 00001 under mask 1FFFF' $(BIST_BAD)/short.log && \
		grep -qx 'bist_tap: problem: status after the run: done is 0, 1 expected' $(BIST_BAD)/short.log || \
		{ echo "the check did not fail short on done"; exit 1; }
	@if grep '^bist_tap: problem: ' $(BIST_BAD)/short.log | grep -vE '^bist_tap: problem: (SVF: )?(status after the run|held status)'; then \
		echo "the check failed on short for another reason"; exit 1; fi
	@echo "== BIST through the TAP with the wait stretched to 3,000 TCK, past the run length, which must fail"
	@sed -E 's/^RUNTEST IDLE [0-9]+ TCK [^ ]+ SEC ENDSTATE IDLE;$$/RUNTEST IDLE 3000 TCK ENDSTATE IDLE;/' $(BIST_SVF) > $(BIST_BAD)/long.svf
	@echo "bist_tap: problem: the SVF reads the status 15969 core cycles after bist_en rises, limit 15000" > $(BIST_BAD)/long.wanted
	@$(call bist_must_fail,long,--netlist $(BIST_NETLISTS) --svf $(BIST_BAD)/long.svf --expect pass)
	@echo "the planted faults read as documented, and the check failed on each bad input for its fault alone"

# Supply-grid current density of a level at 1.25 times the workload's power, from sign-off's currents
# and the final DEF of the same run, against the technology LEF's limits. The top also needs the
# lane's LEF.
DENSITY_LANE_LEVEL ?= eq_lane
DENSITY_LANE_DEF ?= $(SIGNOFF_OUT)/$(DENSITY_LANE_LEVEL)/layout/final.def
DENSITY_TOP_LEVEL ?= izar_dem
DENSITY_TOP_DEF ?= $(SIGNOFF_OUT)/$(DENSITY_TOP_LEVEL)/layout/final.def
DENSITY_BLOCK_LEF ?= $(LANE)/views/eq_lane.lef
DENSITY_LEVEL ?= $(DENSITY_LANE_LEVEL)
DENSITY_DEF ?= $(SIGNOFF_OUT)/$(DENSITY_LEVEL)/layout/final.def
DENSITY_TECHNOLOGY := $(PLATFORM)/lef/sg13g2_tech.lef
DENSITY_BAD := $(CHECKS)/current_density_bad
current_density = python3 scripts/current_density.py --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(LANE_MACROS) $(TOP_MACROS),$(call MACRO_LEF,$(macro)))

# $(call density,level,DEF,more LEFs)
density = echo "== supply current density of $(1)"; mkdir -p $(CHECKS)/current_density_$(1) && \
	{ $(current_density) $(3) --technology $(DENSITY_TECHNOLOGY) --ir $(SIGNOFF_OUT)/$(1)/ir \
		--report $(SIGNOFF_OUT)/$(1)/report.json --def $(2); echo $$? > $(CHECKS)/current_density_$(1)/status; } | \
		tee $(CHECKS)/current_density_$(1)/density.log; \
	exit $$(cat $(CHECKS)/current_density_$(1)/status)

.PHONY: check-current-density check-current-density-lane check-current-density-top check-current-density-bad

check-current-density:
	@$(call density,$(DENSITY_LEVEL),$(DENSITY_DEF),$(wildcard $(DENSITY_BLOCK_LEF)))

check-current-density-lane:
	@$(call density,$(DENSITY_LANE_LEVEL),$(DENSITY_LANE_DEF))

check-current-density-top:
	@$(call density,$(DENSITY_TOP_LEVEL),$(DENSITY_TOP_DEF),$(DENSITY_BLOCK_LEF))

# The lane's currents with one Metal5 segment at 10 mA must fail on that segment alone, and the
# technology LEF without Via4's limit must fail on Via4 alone, for both rails
density_bad = $(current_density) --ir $(1) --report $(SIGNOFF_OUT)/$(DENSITY_LANE_LEVEL)/report.json \
	--def $(DENSITY_LANE_DEF) --technology $(2) > $(DENSITY_BAD)/$(3).log 2>&1

check-current-density-bad:
	@rm -rf $(DENSITY_BAD) && mkdir -p $(DENSITY_BAD)
	@echo "== supply current density of $(DENSITY_LANE_LEVEL) with one Metal5 segment at 10 mA, which must fail"
	@python3 tests/checks/raise_current.py $(SIGNOFF_OUT)/$(DENSITY_LANE_LEVEL)/ir $(DENSITY_BAD)/raised --amperes 1.000e-02 | \
		tee $(DENSITY_BAD)/raise.log
	@place=$$(sed -n 's/^raise_current: VDD Metal5 \(.*\) from .*/\1/p' $(DENSITY_BAD)/raise.log); \
	if $(call density_bad,$(DENSITY_BAD)/raised,$(DENSITY_TECHNOLOGY),raised); then \
		cat $(DENSITY_BAD)/raised.log; echo "the check passed a segment over its limit"; exit 1; fi; \
	cat $(DENSITY_BAD)/raised.log; \
	grep '^density: problem: ' $(DENSITY_BAD)/raised.log > $(DENSITY_BAD)/raised.problems; \
	[ -n "$$place" ] && [ $$(wc -l < $(DENSITY_BAD)/raised.problems) -eq 1 ] && \
		grep -qF "density: problem: VDD Metal5 at $$place carries 12.5000 mA, " $(DENSITY_BAD)/raised.problems || \
		{ echo "the check did not fail on the raised segment alone"; exit 1; }
	@echo "== supply current density of $(DENSITY_LANE_LEVEL) with no limit for Via4, which must fail"
	@sed '/^LAYER Via4/,/^END Via4/{/DCCURRENTDENSITY/d;}' $(DENSITY_TECHNOLOGY) > $(DENSITY_BAD)/technology.lef
	@if $(call density_bad,$(SIGNOFF_OUT)/$(DENSITY_LANE_LEVEL)/ir,$(DENSITY_BAD)/technology.lef,unlimited); then \
		cat $(DENSITY_BAD)/unlimited.log; echo "the check passed a layer without a limit"; exit 1; fi; \
	cat $(DENSITY_BAD)/unlimited.log; \
	for net in VDD VSS; do \
		echo "density: problem: $(SIGNOFF_OUT)/$(DENSITY_LANE_LEVEL)/ir/$$net.current.csv: Via4 carries current, and the technology LEF gives it no limit"; \
	done > $(DENSITY_BAD)/unlimited.wanted; \
	grep '^density: problem: ' $(DENSITY_BAD)/unlimited.log | diff $(DENSITY_BAD)/unlimited.wanted - || \
		{ echo "the check did not fail on Via4 alone"; exit 1; }
	@echo "the check failed on the raised segment and on the layer without a limit, as it must"

# Reset crossings of the top's RTL: no register takes a value, through logic, from a register that a
# reset clears which does not clear it, unless the crossing is a synchronizer's first stage or is listed
# with its reason in constraints/izar_dem/reset_crossings.toml
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
RESET_CROSSING_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(sort $(LANE_MACROS) $(TOP_MACROS)),$(SRAM_LIB_DIR)/$(macro)_typ_1p20V_25C.lib)
reset_crossings = python3 scripts/reset_crossings.py --top izar_dem --inc $(1)/rtl/common --liberty $(RESET_CROSSING_LIBS) \
	--listed constraints/izar_dem/reset_crossings.toml --files $(addprefix $(1)/,$(CHECK_RTL)) --out $(2)

.PHONY: check-reset-crossings check-reset-crossings-bad check-reset-crossings-reads-bad
check-reset-crossings:
	@echo "== reset crossings, izar_dem RTL"
	@$(call reset_crossings,.,$(CHECKS)/reset_crossings)

# The RTL with the AXI slave cleared asynchronously by its reset and the front ends' slot and drop data
# cleared by theirs, as before release 1.4, must fail on the descriptor hand-off and the slot data
check-reset-crossings-bad:
	@echo "== reset crossings of RTL with the resets' assertions reaching the hand-off, which must fail"
	@rm -rf $(CHECKS)/reset_crossings_bad && mkdir -p $(CHECKS)/reset_crossings_bad/src
	@cp --parents $(CHECK_RTL) $(CHECKS)/reset_crossings_bad/src
	@patch -s -p1 -d $(CHECKS)/reset_crossings_bad/src < tests/checks/reset_crossings_bad.patch
	@if $(call reset_crossings,$(CHECKS)/reset_crossings_bad/src,$(CHECKS)/reset_crossings_bad/out) \
		> $(CHECKS)/reset_crossings_bad.log 2>&1; then \
		cat $(CHECKS)/reset_crossings_bad.log; echo "the check passed the asynchronous AXI slave"; exit 1; fi
	@grep -v "^unlisted" $(CHECKS)/reset_crossings_bad.log; grep -c "^unlisted" $(CHECKS)/reset_crossings_bad.log | sed 's/$$/ unlisted lines/'
	@grep -q "^unlisted reset crossing: desc_push_toggle .* rst_axi_n" $(CHECKS)/reset_crossings_bad.log \
		|| { echo "the check missed desc_push_toggle"; exit 1; }
	@grep -q "^unlisted reset crossing: desc_wdata .* rst_axi_n" $(CHECKS)/reset_crossings_bad.log \
		|| { echo "the check missed desc_wdata"; exit 1; }
	@grep -q "^unlisted reset crossing: u_sched.*taken_win .* rst_fe_n" $(CHECKS)/reset_crossings_bad.log \
		|| { echo "the check missed the core's slot window"; exit 1; }
	@echo "the check failed on the hand-off and the slot data, as it must"

# The RTL whose AXI slave answers a read straight from the core's registers and whose TAP captures the
# BIST failure fields straight from the core, as before release 1.5, must fail on both read answers
check-reset-crossings-reads-bad:
	@echo "== reset crossings of RTL with read answers that the core reset tears, which must fail"
	@rm -rf $(CHECKS)/read_answers_bad && mkdir -p $(CHECKS)/read_answers_bad/src
	@cp --parents $(CHECK_RTL) $(CHECKS)/read_answers_bad/src
	@patch -s -p1 -d $(CHECKS)/read_answers_bad/src < tests/checks/read_answers_bad.patch
	@if $(call reset_crossings,$(CHECKS)/read_answers_bad/src,$(CHECKS)/read_answers_bad/out) \
		> $(CHECKS)/read_answers_bad.log 2>&1; then \
		cat $(CHECKS)/read_answers_bad.log; echo "the check passed the torn read answers"; exit 1; fi
	@cat $(CHECKS)/read_answers_bad.log
	@for source in drop_count block_count lane_stat queue_level; do \
		grep -q "^unlisted reset crossing: s_axi_rdata .*$$source rst_core_n" $(CHECKS)/read_answers_bad.log \
			|| { echo "the check missed s_axi_rdata from $$source"; exit 1; }; done
	@for source in mbist_addr mbist_fail mbist_macro; do \
		grep -q "^unlisted reset crossing: u_tap.dr_shift .*$$source rst_core_n" $(CHECKS)/read_answers_bad.log \
			|| { echo "the check missed u_tap.dr_shift from $$source"; exit 1; }; done
	@echo "the check failed on the AXI read data and the TAP's data register, as it must"
