# Top level: synthesis, floorplan and placement
# Included by the Makefile, after tools/tools.mk, with BUILD, STAMP, OPENROAD and FORCE set.

TOP := kinnow_qdrc
TOP_PARTITION := qdrc_channel
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL := rtl/qdrc_pkg.sv $(filter-out rtl/qdrc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v

# The partition's abstract and its timing views, from the routed partition.
# An early run can name in their place the abstract and slow-corner view that
# partition-views-top writes from the partition's placed database.
TOP_PARTITION_DB ?= $(BUILD)/$(TOP_PARTITION)/7_place_detail.odb
TOP_PARTITION_SDC := constraints/$(TOP_PARTITION)_func.sdc
TOP_VIEWS := $(TOP_DIR)/partition
TOP_PLACED_LEF := $(TOP_VIEWS)/$(TOP_PARTITION).lef
TOP_PLACED_LIB := $(TOP_VIEWS)/$(TOP_PARTITION)_slow.lib
TOP_PARTITION_VIEWS ?= $(BUILD)/$(TOP_PARTITION)/views
TOP_PARTITION_LEF ?= $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION).lef
TOP_PARTITION_LIB ?= $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_ss.lib
TOP_PARTITION_TYPICAL_LIB ?= $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_tt.lib
TOP_PARTITION_FAST_LIB ?= $(TOP_PARTITION_VIEWS)/$(TOP_PARTITION)_ff.lib
TOP_PARTITION_SKEW ?= $(BUILD)/$(TOP_PARTITION)/reports/skew_measured_final.rst

TOP_INPUTS := flow/kit.tcl flow/$(TOP)/settings.tcl $(TOP_SDC) /opt/signoff/sdc.tcl \
  $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)
TOP_ENV := FLOW_LEVEL=$(TOP) FLOW_BUILD=$(TOP_DIR) FLOW_NETLIST=$(TOP_NETLIST) \
  FLOW_PARTITION_LEF=$(TOP_PARTITION_LEF) FLOW_PARTITION_LIB=$(TOP_PARTITION_LIB) \
  FLOW_PARTITION_TYPICAL_LIB=$(TOP_PARTITION_TYPICAL_LIB) FLOW_PARTITION_FAST_LIB=$(TOP_PARTITION_FAST_LIB) \
  FLOW_PARTITION_SKEW=$(TOP_PARTITION_SKEW)

.PHONY: partition-views-top synth-top floorplan-top gpl-top place-top picture-top check-floorplan-top

partition-views-top: $(TOP_PLACED_LEF) $(TOP_PLACED_LIB)
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/4_grid.odb
gpl-top: $(TOP_DIR)/6_place_global.odb
place-top: $(TOP_DIR)/7_place_detail.odb
picture-top: $(TOP_DIR)/$(TOP).png

# Partition views
# Written in a session that reads the slow corner alone
$(TOP_VIEWS)/views.sha256: $(TOP_PARTITION_DB) FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" flow/$(TOP)/partition_views.tcl flow/kit.tcl \
	  $(TOP_PARTITION_SDC) $(TOP_PARTITION_DB)

$(TOP_PLACED_LEF) $(TOP_PLACED_LIB) &: $(TOP_VIEWS)/views.sha256
	FLOW_PARTITION_DB=$(TOP_PARTITION_DB) FLOW_PARTITION_SDC=$(TOP_PARTITION_SDC) \
	  FLOW_PARTITION_LEF=$(TOP_PLACED_LEF) FLOW_PARTITION_LIB=$(TOP_PLACED_LIB) \
	  $(call place_and_route,flow/$(TOP)/partition_views.tcl,$(TOP_VIEWS)/views.log)

# Synthesis
# The partition stays a black box, timed by its view.
$(TOP_DIR)/synth/inputs.sha256: $(TOP_PARTITION_LIB) FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" tools/synth_top.tcl $(TOP_SDC) /opt/signoff/sdc.tcl \
	  $(TOP_PARTITION_LIB) $(TOP_RTL)

$(TOP_NETLIST): $(TOP_DIR)/synth/inputs.sha256
	$(SYNTH) tools/synth_top.tcl -top $(TOP) -netlist $@ -stages $(@D)/stages -reports $(@D)/reports \
	  -sdc $(TOP_SDC) -partition $(TOP_PARTITION) -partition_lib $(TOP_PARTITION_LIB) \
	  -threads $(THREADS) $(TOP_RTL) 2>&1 | tee $(@D)/synth.log

# A layout stage: $(call top_stage,STAGE,SCRIPT,INPUT[,MORE_INPUTS])
define top_stage
$(TOP_DIR)/$(1).sha256: $(3) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(4) FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS)" $(2) $$(TOP_INPUTS) $(3) $(4)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sha256
	$$(TOP_ENV) $$(call place_and_route,$(2),$(TOP_DIR)/$(1).log)
endef

$(eval $(call top_stage,1_floorplan,flow/$(TOP)/floorplan.tcl,$(TOP_NETLIST)))
$(eval $(call top_stage,2_scan_swap,flow/scan_swap.tcl,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_pins,flow/$(TOP)/pins.tcl,$(TOP_DIR)/2_scan_swap.odb))
$(eval $(call top_stage,4_grid,flow/$(TOP)/grid.tcl,$(TOP_DIR)/3_pins.odb))
$(eval $(call top_stage,5_scan_stitch,flow/$(TOP)/scan_stitch.tcl,$(TOP_DIR)/4_grid.odb))
$(eval $(call top_stage,6_place_global,flow/place_global.tcl,$(TOP_DIR)/5_scan_stitch.odb))
$(eval $(call top_stage,7_place_detail,flow/place_detail.tcl,$(TOP_DIR)/6_place_global.odb))

# Picture
$(TOP_DIR)/picture.sha256: $(TOP_DIR)/7_place_detail.odb FORCE
	@$(STAMP) $@ flow/$(TOP)/picture.tcl $(TOP_DIR)/7_place_detail.def $(TOP_PARTITION_LEF)

$(TOP_DIR)/$(TOP).png: $(TOP_DIR)/picture.sha256
	QT_QPA_PLATFORM=offscreen FLOW_PARTITION_LEF=$(TOP_PARTITION_LEF) \
	  PICTURE_DEF=$(TOP_DIR)/7_place_detail.def PICTURE_FILE=$@ \
	  $(OPENROAD) -exit -no_splash flow/$(TOP)/picture.tcl

# Floorplan and scan targets, on the first placement
check-floorplan-top: $(TOP_DIR)/6_place_global.odb
	$(TOP_ENV) CHECK_DEF=$(TOP_DIR)/6_place_global.def $(OPENROAD) -exit -no_splash flow/$(TOP)/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Top level: clock tree, routing and views
# ---------------------------------------------------------------------------

TOP_SHIFT_SDC := constraints/$(TOP)_shift.sdc
TOP_TIMING := flow/clocks.tcl flow/report.tcl $(TOP_SHIFT_SDC) $(TOP_PARTITION_TYPICAL_LIB) $(TOP_PARTITION_FAST_LIB)

.PHONY: cts-top skew-top repair-top groute-top route-top eco-top final-top

cts-top: $(TOP_DIR)/8_cts.odb
skew-top: $(TOP_DIR)/9_skew.odb
repair-top: $(TOP_DIR)/10_repair.odb
groute-top: $(TOP_DIR)/11_route_global.odb
route-top: $(TOP_DIR)/12_route_detail.odb
eco-top: $(TOP_DIR)/13_eco.odb
final-top: $(TOP_DIR)/final.odb

$(eval $(call top_stage,8_cts,flow/$(TOP)/cts.tcl,$(TOP_DIR)/7_place_detail.odb,$(TOP_TIMING) flow/$(TOP)/clocks.tcl))
$(eval $(call top_stage,9_skew,flow/$(TOP)/skew.tcl,$(TOP_DIR)/8_cts.odb,$(TOP_TIMING) flow/$(TOP)/clocks.tcl $(TOP_PARTITION_SKEW)))
$(eval $(call top_stage,10_repair,flow/repair.tcl,$(TOP_DIR)/9_skew.odb,$(TOP_TIMING)))
$(eval $(call top_stage,11_route_global,flow/route_global.tcl,$(TOP_DIR)/10_repair.odb,$(TOP_TIMING)))
$(eval $(call top_stage,12_route_detail,flow/route_detail.tcl,$(TOP_DIR)/11_route_global.odb,$(TOP_TIMING)))
$(eval $(call top_stage,13_eco,flow/eco.tcl,$(TOP_DIR)/12_route_detail.odb,$(TOP_TIMING)))
$(eval $(call top_stage,final,flow/finish.tcl,$(TOP_DIR)/13_eco.odb,$(TOP_TIMING)))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.sdc $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;

# GDS
# The partition's own GDS replaces its abstract. The SRAMs have no layout.
TOP_PARTITION_GDS := $(BUILD)/$(TOP_PARTITION)/final.gds
TOP_LEFS := $(CHANNEL_LEFS) $(KIT)/lef/fakeregfile_64x64.lef $(TOP_PARTITION_LEF)
TOP_CELL_GDS := $(CHANNEL_CELL_GDS) $(TOP_PARTITION_GDS)

.PHONY: gds-top views-top routed-picture-top flat-timing top

gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/gds.sha256: $(TOP_DIR)/final.def $(TOP_PARTITION_GDS) FORCE
	@$(STAMP) $@ flow/gds.py $(TOP_DIR)/final.def $(KIT)/KLayout/asap7.lyt $(TOP_LEFS) $(TOP_CELL_GDS)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sha256
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(TOP_DIR)/final.def -rd gds=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" -rd allow_empty="fake*" \
	  -rd pin_layers="M4 M5 M7" 2>&1 | tee $(TOP_DIR)/gds.log

# Views
# Each timing model is written in a session that reads its corner alone.
TOP_HANDOFF := $(TOP_DIR)/views
TOP_VIEW_FILES := $(TOP_HANDOFF)/$(TOP).lef $(foreach corner,ss tt ff,$(TOP_HANDOFF)/$(TOP)_$(corner).lib) \
  $(TOP_HANDOFF)/$(TOP).v $(TOP_HANDOFF)/$(TOP).spef $(TOP_HANDOFF)/$(TOP).sdc

views-top: $(TOP_VIEW_FILES)

$(TOP_HANDOFF)/views.sha256: $(TOP_DIR)/final.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" flow/views.tcl $(TOP_INPUTS) $(TOP_TIMING) $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef

$(TOP_HANDOFF)/$(TOP).lef: $(TOP_HANDOFF)/views.sha256
	FLOW_VIEW=lef $(TOP_ENV) $(call place_and_route,flow/views.tcl,$(TOP_HANDOFF)/lef.log)

$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_HANDOFF)/views.sha256
	FLOW_VIEW=$* $(TOP_ENV) $(call place_and_route,flow/views.tcl,$(TOP_HANDOFF)/$*.log)

$(TOP_HANDOFF)/$(TOP).%: $(TOP_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

# Routed picture
routed-picture-top: $(TOP_DIR)/$(TOP)_routed.png

$(TOP_DIR)/$(TOP)_routed.png: $(TOP_DIR)/final.def flow/$(TOP)/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PARTITION_LEF=$(TOP_PARTITION_LEF) \
	  PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_FILE=$@ \
	  $(OPENROAD) -exit -no_splash flow/$(TOP)/picture.tcl

# Flat timing across both levels
# Each level's final netlist and parasitics, the partition's once for each copy.
flat-timing: flow/flat_timing.tcl $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(BUILD)/$(TOP_PARTITION)/final.v $(BUILD)/$(TOP_PARTITION)/final.spef
	FLAT_TOP_NETLIST=$(TOP_DIR)/final.v FLAT_TOP_SPEF=$(TOP_DIR)/final.spef \
	  FLAT_PARTITION_NETLIST=$(BUILD)/$(TOP_PARTITION)/final.v FLAT_PARTITION_SPEF=$(BUILD)/$(TOP_PARTITION)/final.spef \
	  FLAT_REPORTS=$(TOP_DIR)/flat $(call place_and_route,flow/flat_timing.tcl,$(TOP_DIR)/flat_timing.log)

top: views-top gds-top routed-picture-top flat-timing

# Hold cells by the ends that they pad
.PHONY: hold-census-top
hold-census-top: $(TOP_DIR)/reports/hold_census.txt

$(TOP_DIR)/reports/hold_census.txt: $(TOP_DIR)/final.odb flow/$(TOP)/hold_census.tcl
	CENSUS_REPORT=$@ $(TOP_ENV) $(call place_and_route,flow/$(TOP)/hold_census.tcl,$(TOP_DIR)/hold_census.log)
