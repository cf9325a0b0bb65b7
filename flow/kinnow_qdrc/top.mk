# Top level: synthesis, floorplan and placement
# Included by the Makefile, after tools/tools.mk, with BUILD, STAMP, OPENROAD and FORCE set.

TOP := kinnow_qdrc
TOP_PARTITION := qdrc_channel
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL := rtl/qdrc_pkg.sv $(filter-out rtl/qdrc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v

# The partition's abstract and its slow-corner timing view. By default they are
# written here from the partition's placed database; a later view of the
# partition can be named in their place.
TOP_PARTITION_DB ?= $(BUILD)/$(TOP_PARTITION)/7_place_detail.odb
TOP_PARTITION_SDC := constraints/$(TOP_PARTITION)_func.sdc
TOP_VIEWS := $(TOP_DIR)/partition
TOP_PLACED_LEF := $(TOP_VIEWS)/$(TOP_PARTITION).lef
TOP_PLACED_LIB := $(TOP_VIEWS)/$(TOP_PARTITION)_slow.lib
TOP_PARTITION_LEF ?= $(TOP_PLACED_LEF)
TOP_PARTITION_LIB ?= $(TOP_PLACED_LIB)

TOP_INPUTS := flow/kit.tcl flow/$(TOP)/settings.tcl $(TOP_SDC) /opt/signoff/sdc.tcl \
  $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)
TOP_ENV := FLOW_LEVEL=$(TOP) FLOW_BUILD=$(TOP_DIR) FLOW_NETLIST=$(TOP_NETLIST) \
  FLOW_PARTITION_LEF=$(TOP_PARTITION_LEF) FLOW_PARTITION_LIB=$(TOP_PARTITION_LIB)

.PHONY: views-top synth-top floorplan-top gpl-top place-top picture-top check-floorplan-top

views-top: $(TOP_PLACED_LEF) $(TOP_PLACED_LIB)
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

# A layout stage: $(call top_stage,STAGE,SCRIPT,INPUT)
define top_stage
$(TOP_DIR)/$(1).sha256: $(3) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS)" $(2) $$(TOP_INPUTS) $(3)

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
