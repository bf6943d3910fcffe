# Top level stages, included by the Makefile

TOP := build/izar_dem
TOP_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LANE_VIEW = $(TOP)/lane/eq_lane_$(1).lib
LANE_FILES := $(LANE)/views/eq_lane.lef $(foreach corner,$(CORNERS),$(LANE)/views/eq_lane_$(corner).lib) $(LANE)/scan_chains.txt

# RTL without the lane, which the top takes as a hardened block; packages first
TOP_RTL := $(sort $(wildcard rtl/common/*_pkg.sv rtl/top/*_pkg.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/top/*.sv)))

.PHONY: top-synth top-place top-check top-early top-route top-gds

# The lane's abstract, timing views and chains, copied together so that a lane run in progress
# can't change them between two top stages
$(TOP)/lane.key: FORCE
	$(call stage_key,$(LANE_FILES),izar_dem,Design,)

$(TOP)/lane/eq_lane.lef: $(TOP)/lane.key
	@echo "== izar_dem lane views"
	@mkdir -p $(TOP)/lane
	@cp $(LANE_FILES) $(TOP)/lane/

# Top synthesis, the lanes black boxes timed by their slow view
$(TOP)/synth.key: $(TOP)/lane.key FORCE
	$(call stage_key,$(TOP_RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/izar_dem/*.sdc) /opt/signoff/sdc.tcl $(TOP)/lane.key,izar_dem,Design,$(SYNTHESIS_VERSION))

$(TOP)/synth.v: $(TOP)/synth.key | $(TOP)/lane/eq_lane.lef
	@echo "== izar_dem synthesis"
	@rm -rf $(TOP)/stages
	@$(call synthesize,izar_dem,constraints/izar_dem/flow.sdc,$(TOP),$(TOP_RTL),$(TOP_MACROS),eq_lane,$(call LANE_VIEW,slow_1p08V_125C))

top-synth: $(TOP)/synth.v

# Top floorplan: outline and macro plan from the synthesized area and the lane's abstract
$(TOP)/floorplan.key: $(TOP)/synth.key FORCE
	$(call stage_key,$(TOP)/synth.key flow/common.tcl flow/tracks.tcl flow/kit.py flow/floorplan.py flow/izar_dem/floorplan.py flow/izar_dem/floorplan.tcl,izar_dem,Design Floorplan Lanes SRAMs,$(LAYOUT_VERSION))

$(TOP)/floorplan.odb: $(TOP)/floorplan.key | $(TOP)/synth.v
	@echo "== izar_dem floorplan"
	@python3 flow/izar_dem/floorplan.py --settings flow/izar_dem/settings.tcl --netlist $(TOP)/synth.v \
		--tcl $(TOP)/outline.tcl --macros $(TOP)/macros.tcl --report $(TOP)/outline.rpt
	@$(call layout,izar_dem,flow/izar_dem/floorplan.tcl,$(TOP)/floorplan.log)

# Top pins, by interface on their edges
$(TOP)/pins.key: $(TOP)/floorplan.key FORCE
	$(call stage_key,$(TOP)/floorplan.key flow/common.tcl flow/izar_dem/pins.py flow/izar_dem/pins.tcl,izar_dem,Design Pins,$(LAYOUT_VERSION))

$(TOP)/pins.odb: $(TOP)/pins.key | $(TOP)/floorplan.odb
	@echo "== izar_dem pins"
	@python3 flow/izar_dem/pins.py --settings flow/izar_dem/settings.tcl --netlist $(TOP)/synth.v \
		--outline $(TOP)/outline.tcl --tcl $(TOP)/pins.tcl
	@$(call layout,izar_dem,flow/izar_dem/pins.tcl,$(TOP)/pins.log)

# Later top stages, each from the database of the one before
# $(call top_stage,stage,previous,script,settings sections,other inputs)
define top_stage
$(TOP)/$(1).key: $(TOP)/$(2).key FORCE
	$$(call stage_key,$(TOP)/$(2).key flow/common.tcl $(3) $(5),izar_dem,$(4),$$(LAYOUT_VERSION))

$(TOP)/$(1).odb: $(TOP)/$(1).key | $(TOP)/$(2).odb
	@echo "== izar_dem $(1)"
	@$$(call layout,izar_dem,$(3),$(TOP)/$(1).log)
endef
$(eval $(call top_stage,macros,pins,flow/izar_dem/macros.tcl,Design Lanes SRAMs))
$(eval $(call top_stage,pdn,macros,flow/izar_dem/pdn.tcl,Design SRAMs Power,flow/izar_dem/pdn_joins.tcl))
$(eval $(call top_stage,scan_swap,pdn,flow/scan_swap.tcl,Design Placement Scan))
$(eval $(call top_stage,global_place,scan_swap,flow/izar_dem/global_place.tcl,Design Routing Placement))
$(eval $(call top_stage,stitch,global_place,flow/izar_dem/stitch.tcl,Design Scan,flow/izar_dem/scan_order.py flow/scan_order_lane.py))
$(eval $(call top_stage,detail_place,stitch,flow/detail_place.tcl,Design Routing))

# Top back end, timed in every mode at the slow and fast corners with the lanes by their views
TOP_BACKEND := flow/backend.tcl flow/izar_dem/backend.tcl $(wildcard constraints/izar_dem/*.sdc) /opt/signoff/sdc.tcl
$(eval $(call top_stage,cts,detail_place,flow/izar_dem/cts.tcl,Design Routing Timing Clock,$(TOP_BACKEND)))
$(eval $(call top_stage,repair,cts,flow/izar_dem/repair.tcl,Design Routing Timing,$(TOP_BACKEND)))
$(eval $(call top_stage,global_route,repair,flow/izar_dem/global_route.tcl,Design Routing Timing Route Lanes,$(TOP_BACKEND)))
$(eval $(call top_stage,route,global_route,flow/izar_dem/route.tcl,Design Routing Timing Route,$(TOP_BACKEND)))
$(eval $(call top_stage,eco,route,flow/izar_dem/eco.tcl,Design Routing Timing Route ECO,$(TOP_BACKEND) flow/izar_dem/eco_limits.tcl))
$(eval $(call top_stage,final,eco,flow/izar_dem/finish.tcl,Design Routing Timing Route Finish,$(TOP_BACKEND)))

# Routed top: layout stream with the cells', SRAMs' and lanes' layouts, its picture and the scan check
$(TOP)/gds.key: $(TOP)/final.key FORCE
	$(call stage_key,$(TOP)/final.key flow/gds.py $(LANE)/final.gds,izar_dem,Design,$(STREAM_VERSION))

$(TOP)/final.gds: $(TOP)/gds.key | $(TOP)/final.odb
	@echo "== izar_dem stream"
	@$(call stream_blocks,izar_dem,$(TOP)/final.def,$(TOP_MACROS),$@,$(TOP)/lane/eq_lane.lef,$(LANE)/final.gds)

$(TOP)/routed.png: $(TOP)/final.key flow/izar_dem/picture.tcl | $(TOP)/final.odb
	@echo "== izar_dem picture"
	@export PICTURE_RESOLUTION=6.0; $(call picture,flow/izar_dem/picture.tcl,$(TOP)/final.def,$@,$(TOP)/routed_picture.log)
	@echo "saved $@"

top-route: $(TOP)/final.odb
	@echo "== izar_dem scan check of the routed top"
	@python3 scripts/check_floorplan.py --level izar_dem --def $(TOP)/final.def --settings flow/izar_dem/settings.tcl \
		--outline $(TOP)/outline.tcl --chains $(TOP)/scan_chains.txt --lef $(TOP)/lane/eq_lane.lef

top-gds: $(TOP)/final.gds $(TOP)/routed.png

# Placed top and its picture
top-place: $(TOP)/detail_place.odb $(TOP)/placed.png

$(TOP)/placed.png: $(TOP)/detail_place.odb flow/izar_dem/picture.tcl
	@echo "== izar_dem picture"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$@ \
		openroad -threads 1 -exit flow/izar_dem/picture.tcl > $(TOP)/picture.log 2>&1 || { tail -n 20 $(TOP)/picture.log; exit 1; }
	@echo "saved $@"

# Floorplan and scan check of the placed top
top-check: $(TOP)/detail_place.odb
	@echo "== izar_dem floorplan check"
	@python3 scripts/check_floorplan.py --level izar_dem --def $(TOP)/placed.def --settings flow/izar_dem/settings.tcl \
		--outline $(TOP)/outline.tcl --chains $(TOP)/scan_chains.txt --lef $(TOP)/lane/eq_lane.lef

# Sign-off's early checks on the placed top
top-early: $(TOP)/detail_place.odb
	signoff run signoff/izar_dem.toml --early $(TOP)/placed.def
