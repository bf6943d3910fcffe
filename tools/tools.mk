# Tool commands of the flow

# Versions, part of every stage's key
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
STREAM_VERSION := $(shell klayout -v 2>/dev/null)

# Kit views: cells from the platform, as sign-off reads them, and macros from the SRAM library first
# (the platform's 256x64 and 1024x64 Liberty copies carry a read-data load limit in the wrong unit)
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB = $(PLATFORM)/lib/sg13g2_stdcell_$(1).lib
MACRO_LIB = $(firstword $(wildcard $(SRAM_VIEWS)/lib/$(1)_$(subst m40C,m55C,$(2)).lib $(PLATFORM)/lib/$(1)_$(subst m40C,m55C,$(2)).lib))
MACRO_LEF = $(firstword $(wildcard $(SRAM_VIEWS)/lef/$(1).lef $(PLATFORM)/lef/$(1).lef))
MACRO_GDS = $(firstword $(wildcard $(SRAM_VIEWS)/gds/$(1).gds $(PLATFORM)/gds/$(1).gds))
KIT_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef

# Run a command into a log; print the flow's own lines, or the log's end on failure
logged = ( $(1) ) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }; \
	grep -hE '^(floorplan|pins|pdn|scan|stitch|timing|saved|views|check|drop_ports|synthesis|clock|area|route|eco|gds):' $(2) || true

# Synthesis: $(call synthesize,top,sdc,folder,sources,macros,blackboxes,block libraries,block LEFs)
synthesize = $(call logged,THREADS=$(THREADS) \
	SYNTH_LIBS="$(call CELL_LIB,slow_1p08V_125C) $(foreach m,$(5),$(call MACRO_LIB,$(m),slow_1p08V_125C)) $(7)" \
	SYNTH_LEFS="$(KIT_LEFS) $(foreach m,$(5),$(call MACRO_LEF,$(m))) $(8)" \
	SYNTH_BLACKBOXES="$(6)" SYNTH_FILES="$(4)" \
	gatesyn tools/synth.tcl $(1) $(2) $(3),$(3)/synthesis.log)

# Layout stage: $(call layout,level,script,log,corner). A constraint that matches nothing is only a
# warning of the timer (a name "not found"), so the stage fails on it here.
layout = $(call logged,LEVEL=$(1) THREADS=$(THREADS) CORNER=$(or $(4),slow_1p08V_125C) laypnr -exit $(2),$(3)); \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(3); then echo "constraints that match nothing, see $(3)"; exit 1; fi

# Layout stream in KLayout: the routed DEF with the kit's cell layouts and the macros' own.
# $(call stream,top,def,macros,gds)
stream = $(call logged,klayout -b -r flow/gds.py -rd top=$(1) -rd routed=$(2) \
	-rd "lefs=$(KIT_LEFS) $(foreach m,$(3),$(call MACRO_LEF,$(m)))" \
	-rd "libraries=$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(3),$(call MACRO_GDS,$(m)))" \
	-rd layer_map=$(PLATFORM)/sg13g2.map -rd output=$(4),$(basename $(4)).stream.log)

# Picture of a DEF in OpenROAD's viewer, without a display: $(call picture,script,def,png,log)
picture = $(call logged,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_PNG=$(3) openroad -threads 1 -no_splash -exit $(1),$(4))

# Equivalence of a placed netlist with the RTL, scan held off and scan outputs taken away.
# The checker refuses symbolic links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below. Registers are paired one to one and an x of the reference
# must hold for either value (golden_x free): the lane's one x finding, a default arm of the
# outstanding-request counter, is masked, and the strict job proves in under a minute. Only exit
# 0 passes.
# $(call equivalence,top,folder,sources,netlist,stages,macros,clocks,more constants)
equivalence = rm -rf $(2) && mkdir -p $(2)/in && cd $(realpath $(dir $(2)))/$(notdir $(2)) && \
	$(call logged,gatesyn ref --top $(1) --lib $(call CELL_LIB,slow_1p08V_125C) \
		$(foreach m,$(6),--lib $(call MACRO_LIB,$(m),slow_1p08V_125C)) \
		--remove-port scan_out --findings in/ref.findings -o in/ref.v $(addprefix $(CURDIR)/,$(3)),reference.log) && \
	python3 $(CURDIR)/tools/drop_ports.py --tie-scan-data $(CURDIR)/$(4) in/net.v scan_out && \
	cp -r $(CURDIR)/$(5) in/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call CELL_LIB,slow_1p08V_125C)$(foreach m,$(6),$(comma) $(call MACRO_LIB,$(m),slow_1p08V_125C))]"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(7)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0$(if $(8),$(comma) $(8))}"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; } > job.yaml && grep -h "^golden_x" job.yaml && \
	echo "eqcheck: proving $(4) against the RTL" && \
	eqcheck --config job.yaml > check.log 2>&1; status=$$?; \
	grep -h "Verdict" check.log; echo "equivalence exit $$status"; exit $$status
comma := ,

# Four-state simulation of the project's own checks
FOUR_STATE_SIM := poppy sim

# Layout stream of a level with hardened blocks: as stream, with the blocks' LEFs and their own
# streams added. $(call stream_blocks,top,def,macros,gds,block lefs,block streams)
stream_blocks = $(call logged,klayout -b -r flow/gds.py -rd top=$(1) -rd routed=$(2) \
	-rd "lefs=$(KIT_LEFS) $(foreach m,$(3),$(call MACRO_LEF,$(m))) $(5)" \
	-rd "libraries=$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(3),$(call MACRO_GDS,$(m))) $(6)" \
	-rd layer_map=$(PLATFORM)/sg13g2.map -rd output=$(4),$(basename $(4)).stream.log)
