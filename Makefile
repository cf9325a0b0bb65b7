# Kinnow-QDRC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

.DEFAULT_GOAL := all

BUILD := build
STAMP := python3 flow/stamp.py
OPENROAD := openroad

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Channel partition: synthesis and placement
# ---------------------------------------------------------------------------

CHANNEL := qdrc_channel
CHANNEL_DIR := $(BUILD)/$(CHANNEL)
# The partition's own sources, in the order its design file lists them
CHANNEL_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(CHANNEL).json'))['files']))")
CHANNEL_SDC := constraints/$(CHANNEL)_func.sdc
CHANNEL_NETLIST := $(CHANNEL_DIR)/synth/$(CHANNEL).v
CHANNEL_EARLY_DEF := $(CHANNEL_DIR)/6_place_global.def
CHANNEL_INPUTS := flow/kit.tcl flow/scan_trace.tcl flow/$(CHANNEL)/settings.tcl $(CHANNEL_SDC) /opt/signoff/sdc.tcl
CHANNEL_ENV := FLOW_LEVEL=$(CHANNEL) FLOW_BUILD=$(CHANNEL_DIR) FLOW_NETLIST=$(CHANNEL_NETLIST)

.PHONY: synth-channel floorplan-channel gpl-channel place-channel early-channel picture-channel
.PHONY: check-floorplan-channel lec-channel

synth-channel: $(CHANNEL_NETLIST)
floorplan-channel: $(CHANNEL_DIR)/1_floorplan.odb
gpl-channel: $(CHANNEL_DIR)/6_place_global.odb
place-channel: $(CHANNEL_DIR)/7_place_detail.odb
early-channel: $(CHANNEL_DIR)/6_place_global.odb
picture-channel: $(CHANNEL_DIR)/$(CHANNEL).png

$(CHANNEL_DIR)/synth/inputs.sha256: FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" tools/synth.tcl $(CHANNEL_SDC) /opt/signoff/sdc.tcl $(CHANNEL_RTL)

$(CHANNEL_NETLIST): $(CHANNEL_DIR)/synth/inputs.sha256
	$(call synthesize,$(CHANNEL),$(CHANNEL_SDC),$(@D),$(CHANNEL_RTL))

# A layout stage: $(call channel_stage,STAGE,SCRIPT,INPUT[,MORE_INPUTS])
define channel_stage
$(CHANNEL_DIR)/$(1).sha256: $(3) FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS)" $(2) $$(CHANNEL_INPUTS) $(3) $(4)

$(CHANNEL_DIR)/$(1).odb: $(CHANNEL_DIR)/$(1).sha256
	$$(CHANNEL_ENV) $$(call place_and_route,$(2),$(CHANNEL_DIR)/$(1).log)
endef

$(eval $(call channel_stage,1_floorplan,flow/$(CHANNEL)/floorplan.tcl,$(CHANNEL_NETLIST)))
$(eval $(call channel_stage,2_scan_swap,flow/scan_swap.tcl,$(CHANNEL_DIR)/1_floorplan.odb))
$(eval $(call channel_stage,3_pins,flow/$(CHANNEL)/pins.tcl,$(CHANNEL_DIR)/2_scan_swap.odb))
$(eval $(call channel_stage,4_grid,flow/$(CHANNEL)/grid.tcl,$(CHANNEL_DIR)/3_pins.odb))
$(eval $(call channel_stage,5_scan_stitch,flow/scan_stitch.tcl,$(CHANNEL_DIR)/4_grid.odb))
$(eval $(call channel_stage,6_place_global,flow/place_global.tcl,$(CHANNEL_DIR)/5_scan_stitch.odb))
$(eval $(call channel_stage,7_place_detail,flow/place_detail.tcl,$(CHANNEL_DIR)/6_place_global.odb))

$(CHANNEL_DIR)/picture.sha256: $(CHANNEL_DIR)/7_place_detail.odb FORCE
	@$(STAMP) $@ flow/picture.tcl $(CHANNEL_DIR)/7_place_detail.def

$(CHANNEL_DIR)/$(CHANNEL).png: $(CHANNEL_DIR)/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANNEL_DIR)/7_place_detail.def PICTURE_FILE=$@ \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl

check-floorplan-channel: $(CHANNEL_DIR)/6_place_global.odb
	CHECK_LEVEL=$(CHANNEL) CHECK_DEF=$(CHANNEL_EARLY_DEF) $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

lec-channel: $(CHANNEL_DIR)/6_place_global.odb
	$(call prove_equivalent,$(CHANNEL),$(CHANNEL_DIR)/6_place_global.v,$(CHANNEL_DIR)/synth/stages,$(CHANNEL_DIR)/lec,ck_core phy_a_rclk phy_b_rclk,$(CHANNEL_RTL))

# ---------------------------------------------------------------------------
# Channel partition: clock tree, routing and views
# ---------------------------------------------------------------------------

CHANNEL_SHIFT_SDC := constraints/$(CHANNEL)_shift.sdc
CHANNEL_TIMING := flow/clocks.tcl flow/report.tcl $(CHANNEL_SHIFT_SDC)

.PHONY: cts-channel skew-channel repair-channel groute-channel route-channel eco-channel final-channel

cts-channel: $(CHANNEL_DIR)/8_cts.odb
skew-channel: $(CHANNEL_DIR)/9_skew.odb
repair-channel: $(CHANNEL_DIR)/10_repair.odb
groute-channel: $(CHANNEL_DIR)/11_route_global.odb
route-channel: $(CHANNEL_DIR)/12_route_detail.odb
eco-channel: $(CHANNEL_DIR)/13_eco.odb
final-channel: $(CHANNEL_DIR)/final.odb

$(eval $(call channel_stage,8_cts,flow/cts.tcl,$(CHANNEL_DIR)/7_place_detail.odb,$(CHANNEL_TIMING)))
$(eval $(call channel_stage,9_skew,flow/skew.tcl,$(CHANNEL_DIR)/8_cts.odb,$(CHANNEL_TIMING)))
$(eval $(call channel_stage,10_repair,flow/repair.tcl,$(CHANNEL_DIR)/9_skew.odb,$(CHANNEL_TIMING)))
$(eval $(call channel_stage,11_route_global,flow/route_global.tcl,$(CHANNEL_DIR)/10_repair.odb,$(CHANNEL_TIMING)))
$(eval $(call channel_stage,12_route_detail,flow/route_detail.tcl,$(CHANNEL_DIR)/11_route_global.odb,$(CHANNEL_TIMING)))
$(eval $(call channel_stage,13_eco,flow/eco.tcl,$(CHANNEL_DIR)/12_route_detail.odb,$(CHANNEL_TIMING)))
$(eval $(call channel_stage,final,flow/finish.tcl,$(CHANNEL_DIR)/13_eco.odb,$(CHANNEL_TIMING)))

# The final stage writes its DEF, netlist, constraints and parasitics beside the database.
$(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/final.v $(CHANNEL_DIR)/final.sdc $(CHANNEL_DIR)/final.spef: $(CHANNEL_DIR)/final.odb ;

# GDS
# The cells' layouts replace their abstracts, with the platform's layer map.
KLAYOUT := klayout
KIT := $(FLOW_HOME)/platforms/asap7
CHANNEL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHANNEL_CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: gds-channel views-channel skew-report-channel routed-picture-channel channel

gds-channel: $(CHANNEL_DIR)/final.gds

$(CHANNEL_DIR)/gds.sha256: $(CHANNEL_DIR)/final.def FORCE
	@$(STAMP) $@ flow/gds.py $(CHANNEL_DIR)/final.def $(KIT)/KLayout/asap7.lyt $(CHANNEL_LEFS) $(CHANNEL_CELL_GDS)

$(CHANNEL_DIR)/final.gds: $(CHANNEL_DIR)/gds.sha256
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(CHANNEL_DIR)/final.def -rd gds=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(CHANNEL_LEFS)" -rd cell_gds="$(CHANNEL_CELL_GDS)" -rd allow_empty="fake*" \
	  -rd pin_layers="M4 M5 M6" 2>&1 | tee $(CHANNEL_DIR)/gds.log

# Views
# Each timing model is written in a session that reads its corner alone.
CHANNEL_VIEWS := $(CHANNEL_DIR)/views
CHANNEL_VIEW_FILES := $(CHANNEL_VIEWS)/$(CHANNEL).lef $(foreach corner,ss tt ff,$(CHANNEL_VIEWS)/$(CHANNEL)_$(corner).lib) \
  $(CHANNEL_VIEWS)/$(CHANNEL).v $(CHANNEL_VIEWS)/$(CHANNEL).spef $(CHANNEL_VIEWS)/$(CHANNEL).sdc

views-channel: $(CHANNEL_VIEW_FILES)

$(CHANNEL_VIEWS)/views.sha256: $(CHANNEL_DIR)/final.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" flow/views.tcl $(CHANNEL_INPUTS) $(CHANNEL_DIR)/final.odb $(CHANNEL_DIR)/final.spef

$(CHANNEL_VIEWS)/$(CHANNEL).lef: $(CHANNEL_VIEWS)/views.sha256
	FLOW_VIEW=lef $(CHANNEL_ENV) $(call place_and_route,flow/views.tcl,$(CHANNEL_VIEWS)/lef.log)

$(CHANNEL_VIEWS)/$(CHANNEL)_%.lib: $(CHANNEL_VIEWS)/views.sha256
	FLOW_VIEW=$* $(CHANNEL_ENV) $(call place_and_route,flow/views.tcl,$(CHANNEL_VIEWS)/$*.log)

$(CHANNEL_VIEWS)/$(CHANNEL).%: $(CHANNEL_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

# Skew schedule measurement
skew-report-channel: $(CHANNEL_DIR)/reports/skew_measured_final.rst

$(CHANNEL_DIR)/reports/skew.sha256: $(CHANNEL_DIR)/final.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" flow/report_skew.tcl flow/clocks.tcl $(CHANNEL_INPUTS) \
	  $(CHANNEL_DIR)/final.odb $(CHANNEL_DIR)/final.spef

$(CHANNEL_DIR)/reports/skew_measured_final.rst: $(CHANNEL_DIR)/reports/skew.sha256
	REPORT_STAGE=final $(CHANNEL_ENV) $(call place_and_route,flow/report_skew.tcl,$(CHANNEL_DIR)/report_skew.log)

# Routed picture
routed-picture-channel: $(CHANNEL_DIR)/$(CHANNEL)_routed.png

$(CHANNEL_DIR)/routed_picture.sha256: $(CHANNEL_DIR)/final.odb FORCE
	@$(STAMP) $@ flow/picture.tcl $(CHANNEL_DIR)/final.def

$(CHANNEL_DIR)/$(CHANNEL)_routed.png: $(CHANNEL_DIR)/routed_picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANNEL_DIR)/final.def PICTURE_FILE=$@ \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl

channel: views-channel gds-channel skew-report-channel routed-picture-channel

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

include flow/kinnow_qdrc/top.mk

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

# Both levels' GDS, abstract, timing views, routed netlist and parasitics go
# into one folder with their constraints by mode, written from the routed
# netlists. The views are then checked against the netlists and against flat
# timing at SS, TT and FF in both modes, and a manifest names the commit and every file's digest. The target
# rebuilds only what these files need, and reads the layouts without writing
# into them.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SOURCES := $(foreach level,$(CHANNEL) $(TOP),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.v \
  $(BUILD)/$(level)/final.spef $(BUILD)/$(level)/views/$(level).lef \
  $(foreach corner,ss tt ff,$(BUILD)/$(level)/views/$(level)_$(corner).lib))

.PHONY: handoff

handoff: $(HANDOFF_SOURCES)
	$(CHECK_ENV) python3 flow/handoff.py --reader tools/pnr_check.sh --build $(BUILD) --folder $(HANDOFF_DIR)

# ---------------------------------------------------------------------------
# Models, landing checks and sign-off
# ---------------------------------------------------------------------------

include model/model.mk
include signoff/checks/checks.mk

# Sign-off
# Each level is built to GDS and views, then judged by the sign-off command, and
# the project's own checks follow. The top is laid out while the partition's
# run goes on, since it reads only the partition's views and GDS, and its own
# run starts once the partition's has reported. Every step runs, and the target
# fails at the end if any of them failed.
SIGNOFF_CORES := 8
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-channel signoff-top signoff-channel-run signoff-top-run

signoff-channel: channel
	$(MAKE) --no-print-directory signoff-channel-run

signoff-top: top
	$(MAKE) --no-print-directory signoff-top-run

signoff-channel-run:
	signoff run signoff/$(CHANNEL).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-run:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff:
	@failed=(); \
	if $(MAKE) --no-print-directory channel; then \
	  $(MAKE) --no-print-directory signoff-channel-run > $(BUILD)/signoff-channel.log 2>&1 & channel_run=$$!; \
	  $(MAKE) --no-print-directory top || failed+=(top); \
	  wait $$channel_run || failed+=(signoff-channel); \
	  cat $(BUILD)/signoff-channel.log; \
	else \
	  failed+=(channel); \
	fi; \
	if [ $${#failed[@]} -eq 0 ]; then \
	  $(MAKE) --no-print-directory signoff-top-run || failed+=(signoff-top); \
	fi; \
	$(MAKE) --no-print-directory own-checks || failed+=(own-checks); \
	if [ $${#failed[@]} -gt 0 ]; then echo "sign-off steps failed: $${failed[*]}"; exit 1; fi; \
	echo "sign-off steps: all passed"

# Release
# The release run is the whole sign-off with the release bars at both levels,
# then the hand-off views from the databases that it judged. Both steps run,
# and the target fails at the end if either failed. A release run compares its
# figures with runs/signoff.csv and cannot write it, so a run with --record
# (make signoff) at the same design, its record committed, comes first.
.PHONY: release

release:
	@failed=(); \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release" || failed+=(signoff); \
	$(MAKE) --no-print-directory handoff || failed+=(handoff); \
	if [ $${#failed[@]} -gt 0 ]; then echo "release steps failed: $${failed[*]}"; exit 1; fi; \
	echo "release steps: all passed"

.PHONY: all test ci

all: channel top

test:
	python3 -m pytest -q tests

ci:
	bash tests/ci.sh

# Cells by unit after synthesis and by kind after routing
.PHONY: size-census
size-census: $(CHANNEL_DIR)/reports/size_census.txt $(TOP_DIR)/reports/size_census.txt

define size_census
$(BUILD)/$(1)/reports/size_census.txt: $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/final.def flow/size_census.py
	python3 flow/size_census.py --level $(1) --netlist $(BUILD)/$(1)/synth/$(1).v --def $(BUILD)/$(1)/final.def --out $$@
endef
$(eval $(call size_census,$(CHANNEL)))
$(eval $(call size_census,$(TOP)))
