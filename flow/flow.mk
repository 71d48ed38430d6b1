# Physical flow rules

KIT ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 8
BANKS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= $(PYTHON_EXE)

TILE := $(BUILD)/l2c_tile
CLUSTER := $(BUILD)/l2c_cluster
KIT_LIB := $(BUILD)/kit/lib

TILE_SETTINGS ?= flow/l2c_tile.settings.tcl
CLUSTER_SETTINGS ?= flow/l2c_cluster.settings.tcl

TILE_RTL ?= rtl/common/l2c_pkg.sv $(filter-out rtl/common/l2c_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/tile/*.sv)
CLUSTER_RTL ?= $(TILE_RTL) $(wildcard rtl/spine/*.sv) rtl/l2c_cluster.sv

export KIT KIT_LIB THREADS

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: kit-libs tile-synth tile-floorplan tile-place tile-views \
	cluster-synth cluster-floorplan cluster-place cluster-views check-floorplan check-floorplan-bad \
	check-floorplan-bad-cluster check-place-bad

# Unpack the kit's Liberty for yosys and abc
KIT_CORNERS := SS TT FF
KIT_GZ := $(foreach corner,$(KIT_CORNERS),$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_$(corner)_nldm_2[0-9]*.lib.gz))
KIT_PLAIN := $(foreach corner,$(KIT_CORNERS),$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_*VT_$(corner)_nldm_220123.lib))
KIT_LIBS := $(patsubst %.lib.gz,$(KIT_LIB)/%.lib,$(notdir $(filter-out %_250407.lib.gz,$(KIT_GZ)))) \
	$(addprefix $(KIT_LIB)/,$(notdir $(KIT_PLAIN)))

kit-libs: $(KIT_LIBS)

$(KIT_LIB)/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(KIT_LIB)/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis
tile-synth: $(TILE)/1_synth.v

$(TILE)/1_synth.v: $(TILE_RTL) flow/synth.tcl | $(KIT_LIBS)
	@mkdir -p $(TILE)/logs
	DESIGN=l2c_tile OUT_DIR=$(TILE) RTL="$(TILE_RTL)" \
		$(YOSYS) -q -l $(TILE)/logs/1_synth.log -c flow/synth.tcl

cluster-synth: $(CLUSTER)/1_synth.v

$(CLUSTER)/1_synth.v: $(CLUSTER_RTL) flow/synth.tcl | $(KIT_LIBS) $(TILE)/l2c_tile_slow.lib
	@mkdir -p $(CLUSTER)/logs
	DESIGN=l2c_cluster OUT_DIR=$(CLUSTER) RTL="$(CLUSTER_RTL)" BLOCK_LIBS=$(TILE)/l2c_tile_slow.lib BLACKBOXES=l2c_tile PARAMS="BANKS=$(BANKS)" \
		$(YOSYS) -q -l $(CLUSTER)/logs/1_synth.log -c flow/synth.tcl

# Scan flops
$(TILE)/2_1_scan.odb: $(TILE)/1_synth.v flow/scan.tcl flow/platform.tcl | $(KIT_LIBS)
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/2_1_scan.log flow/scan.tcl

# Tile floorplan
TILE_FLOORPLAN_DEPS := flow/platform.tcl $(TILE_SETTINGS)
TILE_ENV = DESIGN=l2c_tile OUT_DIR=$(TILE) SETTINGS=$(TILE_SETTINGS)

$(TILE)/2_2_outline.odb: $(TILE)/2_1_scan.odb flow/tile_outline.tcl $(TILE_FLOORPLAN_DEPS)
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/2_2_outline.log flow/tile_outline.tcl

$(TILE)/2_3_macros.odb: $(TILE)/2_2_outline.odb flow/tile_macros.tcl $(TILE_FLOORPLAN_DEPS)
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/2_3_macros.log flow/tile_macros.tcl

$(TILE)/2_4_pins.odb: $(TILE)/2_3_macros.odb flow/tile_pins.tcl $(TILE_FLOORPLAN_DEPS)
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/2_4_pins.log flow/tile_pins.tcl

$(TILE)/2_floorplan.odb: $(TILE)/2_4_pins.odb flow/tile_pdn.tcl $(TILE_FLOORPLAN_DEPS)
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/2_5_pdn.log flow/tile_pdn.tcl

tile-floorplan: $(TILE)/2_floorplan.odb

# Tile placement
$(TILE)/3_1_global.odb: $(TILE)/2_floorplan.odb flow/place_global.tcl constraints/l2c_tile.func.sdc constraints/l2c_tile.common.sdc $(TILE_FLOORPLAN_DEPS)
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/3_1_global.log flow/place_global.tcl

$(TILE)/3_2_stitch.odb: $(TILE)/3_1_global.odb flow/scan_stitch.tcl flow/scan_clock.tcl $(TILE_FLOORPLAN_DEPS)
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/3_2_stitch.log flow/scan_stitch.tcl

$(TILE)/3_place.odb: $(TILE)/3_2_stitch.odb flow/place_repair.tcl
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/3_2_repair.log flow/place_repair.tcl

# Stream a level's DEF to GDS with the kit's cells, reading LEFs from a run-time copy of the kit's layer file
KIT_LEFS = $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef \
	$(KIT)/lef/fakeram7_64x256.lef
KIT_GDS = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# The kit has no GDS for the SRAM models, so their cells stay empty in the stream.
define stream
	cp $(KIT)/lef/asap7_tech_1x_201209.lef $(1)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
		--lef-files $(1)/klayout_tech.lef $(KIT_LEFS) $(3) --reference-dir $(1)
	cd $(1) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=6_final.def \
		-rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 || (tail -20 logs/6_gds.log; false)
	@grep -E "ERROR|Error" $(1)/logs/6_gds.log && exit 1 || true
endef

# The routed stage that the final layout is made from, with or without the timing ECO
# The cluster's ECO repairs setup on link 1's output leg and hold on the core ports, on the extracted routed layout.
TILE_ROUTED ?= 5_3_eco
CLUSTER_ROUTED ?= 5_3_eco

# Tile clock tree, routing and layout, repaired at both corners
TILE_LATE_ENV = $(TILE_ENV) CORNERS="SS FF"

$(TILE)/4_1_tree.odb: $(TILE)/3_place.odb flow/cts.tcl flow/scan_order.tcl $(TILE_SETTINGS)
	$(TILE_LATE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/4_1_tree.log flow/cts.tcl

$(TILE)/4_cts.odb: $(TILE)/4_1_tree.odb flow/cts_repair.tcl
	$(TILE_LATE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/4_2_repair.log flow/cts_repair.tcl

$(TILE)/5_1_grt.odb: $(TILE)/4_cts.odb flow/route_global.tcl flow/eco_common.tcl
	$(TILE_LATE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/5_1_grt.log flow/route_global.tcl

$(TILE)/5_2_route.odb: $(TILE)/5_1_grt.odb flow/route_detail.tcl flow/eco_common.tcl
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/5_2_route.log flow/route_detail.tcl

# Bring the clock leaves back to their sinks and extract, then repair timing on the extracted layout,
# each as an ECO that routes only the touched nets
$(TILE)/5_2_leaf.odb $(TILE)/5_2_leaf.spef &: $(TILE)/5_2_route.odb flow/eco_clock.tcl flow/eco_common.tcl
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/5_2_leaf.log flow/eco_clock.tcl

$(TILE)/5_3_eco.odb: $(TILE)/5_2_leaf.spef flow/eco_hold.tcl flow/eco_common.tcl
	$(TILE_LATE_ENV) ECO_FROM=5_2_leaf $(OPENROAD_RUN) -log $(TILE)/logs/5_3_eco.log flow/eco_hold.tcl

$(TILE)/6_final.odb: $(TILE)/$(TILE_ROUTED).odb flow/final.tcl flow/scan_trace.tcl
	$(TILE_ENV) ROUTED=$(TILE_ROUTED) $(OPENROAD_RUN) -log $(TILE)/logs/6_final.log flow/final.tcl

$(TILE)/6_final.gds: $(TILE)/6_final.odb
	$(call stream,$(TILE),l2c_tile,)

tile-route: $(TILE)/5_2_route.odb
tile-final: $(TILE)/6_final.gds

# Check the placed tile's constraints, macros and supplies on every run
tile-place: $(TILE)/3_place.odb
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/3_3_check.log flow/check_place.tcl

# Tile views, one corner a session
# CI writes them from the placed tile (VIEW_STAGE=3_place) to synthesize and judge the cluster early.
VIEW_STAGE ?= 6_final
TILE_VIEWS := $(TILE)

$(TILE)/l2c_tile.lef $(TILE)/l2c_tile_slow.lib &: $(TILE)/$(VIEW_STAGE).odb flow/tile_views.tcl constraints/l2c_tile.func.sdc
	$(TILE_ENV) VIEW_STAGE=$(VIEW_STAGE) CORNER=SS L2C_TIMING_VIEW=1 $(OPENROAD_RUN) -log $(TILE)/logs/4_views_slow.log flow/tile_views.tcl

$(TILE)/l2c_tile_typical.lib: $(TILE)/$(VIEW_STAGE).odb flow/tile_views.tcl constraints/l2c_tile.func.sdc
	$(TILE_ENV) VIEW_STAGE=$(VIEW_STAGE) CORNER=TT L2C_TIMING_VIEW=1 $(OPENROAD_RUN) -log $(TILE)/logs/4_views_typical.log flow/tile_views.tcl

$(TILE)/l2c_tile_fast.lib: $(TILE)/$(VIEW_STAGE).odb flow/tile_views.tcl constraints/l2c_tile.func.sdc
	$(TILE_ENV) VIEW_STAGE=$(VIEW_STAGE) CORNER=FF L2C_TIMING_VIEW=1 $(OPENROAD_RUN) -log $(TILE)/logs/4_views_fast.log flow/tile_views.tcl

tile-views: $(TILE)/l2c_tile.lef $(TILE)/l2c_tile_slow.lib $(TILE)/l2c_tile_typical.lib $(TILE)/l2c_tile_fast.lib

# Cluster floorplan, on the tile's views
CLUSTER_ENV = DESIGN=l2c_cluster OUT_DIR=$(CLUSTER) SETTINGS=$(CLUSTER_SETTINGS) TILE_VIEWS=$(TILE_VIEWS)
CLUSTER_DEPS := flow/platform.tcl $(CLUSTER_SETTINGS) $(TILE)/l2c_tile.lef $(TILE)/l2c_tile_slow.lib

$(CLUSTER)/2_1_scan.odb: $(CLUSTER)/1_synth.v flow/scan.tcl $(CLUSTER_DEPS)
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/2_1_scan.log flow/scan.tcl

$(CLUSTER)/2_2_outline.odb: $(CLUSTER)/2_1_scan.odb flow/cluster_outline.tcl $(CLUSTER_DEPS)
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/2_2_outline.log flow/cluster_outline.tcl

$(CLUSTER)/2_3_macros.odb: $(CLUSTER)/2_2_outline.odb flow/cluster_macros.tcl $(CLUSTER_DEPS)
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/2_3_macros.log flow/cluster_macros.tcl

$(CLUSTER)/2_4_pins.odb: $(CLUSTER)/2_3_macros.odb flow/cluster_pins.tcl $(CLUSTER_DEPS)
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/2_4_pins.log flow/cluster_pins.tcl

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/2_4_pins.odb flow/cluster_pdn.tcl $(CLUSTER_DEPS)
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/2_5_pdn.log flow/cluster_pdn.tcl

cluster-floorplan: $(CLUSTER)/2_floorplan.odb

# Supply sources at the bumps, which signoff/l2c_cluster.power.toml must equal
$(CLUSTER)/power.toml: $(CLUSTER)/2_floorplan.odb flow/bumps.tcl $(CLUSTER_SETTINGS)
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/2_6_bumps.log flow/bumps.tcl

# Cluster placement
$(CLUSTER)/3_1_global.odb: $(CLUSTER)/2_floorplan.odb flow/place_global.tcl constraints/l2c_cluster.func.sdc constraints/l2c_cluster.common.sdc $(CLUSTER_DEPS)
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/3_1_global.log flow/place_global.tcl

$(CLUSTER)/3_2_stitch.odb: $(CLUSTER)/3_1_global.odb flow/scan_stitch.tcl flow/scan_clock.tcl $(CLUSTER_DEPS)
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/3_2_stitch.log flow/scan_stitch.tcl

$(CLUSTER)/3_place.odb: $(CLUSTER)/3_2_stitch.odb flow/place_repair.tcl
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/3_2_repair.log flow/place_repair.tcl

# Cluster clock trees, routing and layout, on the tile's routed views at both corners
CLUSTER_LATE_ENV = $(CLUSTER_ENV) CORNERS="SS FF"
CLUSTER_LATE_DEPS := $(CLUSTER_SETTINGS) $(TILE)/l2c_tile.lef $(TILE)/l2c_tile_slow.lib $(TILE)/l2c_tile_fast.lib \
	constraints/l2c_cluster.func.sdc constraints/l2c_cluster.common.sdc constraints/l2c_cluster.repair.sdc

$(CLUSTER)/4_1_tree.odb: $(CLUSTER)/3_place.odb flow/cts.tcl flow/cts_balance.tcl flow/cts_pad.tcl flow/scan_order.tcl $(CLUSTER_LATE_DEPS)
	$(CLUSTER_LATE_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/4_1_tree.log flow/cts.tcl

$(CLUSTER)/4_cts.odb: $(CLUSTER)/4_1_tree.odb flow/cts_repair.tcl $(CLUSTER_LATE_DEPS)
	$(CLUSTER_LATE_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/4_2_repair.log flow/cts_repair.tcl

$(CLUSTER)/5_1_grt.odb: $(CLUSTER)/4_cts.odb flow/route_global.tcl flow/eco_common.tcl $(CLUSTER_LATE_DEPS)
	$(CLUSTER_LATE_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/5_1_grt.log flow/route_global.tcl

# The cluster's detailed route runs in two parts, each of which fits a working day: its first passes, written to
# 5_2_1_drt.odb, and the rest on that layout. The first part took 3 h 45 min on 14 threads and left 265 violations
# (run 026); on the mended RTL at a placement density of 0.30 it took 2 h 57 min and left none (run 030), and the
# second part then only copies the layout (flow/route_detail.tcl).
CLUSTER_ROUTE_END_ITER ?= 11

$(CLUSTER)/5_2_1_drt.odb: $(CLUSTER)/5_1_grt.odb flow/route_detail.tcl flow/eco_common.tcl
	$(CLUSTER_ENV) ROUTE_TO=5_2_1_drt ROUTE_END_ITER=$(CLUSTER_ROUTE_END_ITER) $(OPENROAD_RUN) \
		-log $(CLUSTER)/logs/5_2_1_drt.log flow/route_detail.tcl

$(CLUSTER)/5_2_route.odb: $(CLUSTER)/5_2_1_drt.odb flow/route_detail.tcl flow/eco_common.tcl
	$(CLUSTER_ENV) ROUTE_FROM=5_2_1_drt $(OPENROAD_RUN) -log $(CLUSTER)/logs/5_2_route.log flow/route_detail.tcl

# Extract the routed layout, then hang far clock sinks on a nearer leaf and repair timing on it, as one ECO
$(CLUSTER)/5_2_route.spef: $(CLUSTER)/5_2_route.odb flow/extract.tcl
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/5_3_extract.log flow/extract.tcl

# The ECO routes the whole layout again, in two parts as the route stage does: its first passes, written to
# 5_3_1_eco.odb, and the rest on that layout
CLUSTER_ECO_END_ITER ?= 4

$(CLUSTER)/5_3_1_eco.odb: $(CLUSTER)/5_2_route.spef flow/eco_hold.tcl flow/eco_sinks.tcl flow/eco_common.tcl \
		$(CLUSTER_LATE_DEPS)
	$(CLUSTER_LATE_ENV) ECO_FROM=5_2_route ECO_SINKS=1 ECO_TO=5_3_1_eco ECO_END_ITER=$(CLUSTER_ECO_END_ITER) \
		$(OPENROAD_RUN) -log $(CLUSTER)/logs/5_3_1_eco.log flow/eco_hold.tcl

$(CLUSTER)/5_3_eco.odb: $(CLUSTER)/5_3_1_eco.odb flow/route_detail.tcl flow/eco_common.tcl
	$(CLUSTER_ENV) ROUTE_FROM=5_3_1_eco ROUTE_TO=5_3_eco $(OPENROAD_RUN) -log $(CLUSTER)/logs/5_3_eco.log \
		flow/route_detail.tcl

$(CLUSTER)/6_final.odb: $(CLUSTER)/$(CLUSTER_ROUTED).odb flow/final.tcl flow/scan_trace.tcl
	$(CLUSTER_ENV) ROUTED=$(CLUSTER_ROUTED) $(OPENROAD_RUN) -log $(CLUSTER)/logs/6_final.log flow/final.tcl

$(CLUSTER)/6_final.gds: $(CLUSTER)/6_final.odb $(TILE)/6_final.gds
	$(call stream,$(CLUSTER),l2c_cluster,$(abspath $(TILE)/l2c_tile.lef),$(abspath $(TILE)/6_final.gds))

cluster-route: $(CLUSTER)/5_2_route.odb
cluster-final: $(CLUSTER)/6_final.gds

# Cluster views for chip integration, one corner a session: $(1) build folder, $(2) view, $(3) corner, $(4) SDC
define cluster_view
$(1)/l2c_cluster_$(2).lib: $(1)/6_final.odb flow/cluster_views.tcl $(4)
	DESIGN=l2c_cluster OUT_DIR=$(1) SETTINGS=$(CLUSTER_SETTINGS) TILE_VIEWS=$(TILE_VIEWS) CORNER=$(3) L2C_TIMING_VIEW=1 \
		VIEW_SDC=$(4) $(OPENROAD_RUN) -log $(1)/logs/6_views_$(2).log flow/cluster_views.tcl
endef
$(eval $(call cluster_view,$(CLUSTER),slow,SS,constraints/l2c_cluster.func.sdc))
$(eval $(call cluster_view,$(CLUSTER),typical,TT,constraints/l2c_cluster.func.sdc))
$(eval $(call cluster_view,$(CLUSTER),fast,FF,constraints/l2c_cluster.func.sdc))
$(CLUSTER)/l2c_cluster.lef: $(CLUSTER)/l2c_cluster_slow.lib

cluster-views: $(CLUSTER)/l2c_cluster.lef $(CLUSTER)/l2c_cluster_slow.lib $(CLUSTER)/l2c_cluster_typical.lib $(CLUSTER)/l2c_cluster_fast.lib

cluster-place: $(CLUSTER)/3_place.odb
	$(CLUSTER_ENV) $(OPENROAD_RUN) -log $(CLUSTER)/logs/3_3_check.log flow/check_place.tcl

# Floorplan and scan check of a level's layout at a stage, placed unless named, reading the tile's views only at the
# cluster
LEVEL ?= l2c_tile
CHECK_SETTINGS ?= flow/$(LEVEL).settings.tcl
CHECK_STAGE ?= 3_place

check-floorplan:
	DESIGN=$(LEVEL) OUT_DIR=$(BUILD)/$(LEVEL) SETTINGS=$(CHECK_SETTINGS) LAYOUT=$(BUILD)/$(LEVEL)/$(CHECK_STAGE).odb REVISION=base \
		$(if $(filter l2c_cluster,$(LEVEL)),TILE_VIEWS=$(TILE_VIEWS)) $(OPENROAD_RUN) flow/check_floorplan.tcl

# The check must fail on a settings file that states the tile's pins on the south edge
check-floorplan-bad:
	@echo "check-floorplan-bad: running the check on tests/cases/l2c_tile.wrong_side.settings.tcl, which must fail"
	@if $(MAKE) -f flow/flow.mk --no-print-directory check-floorplan LEVEL=l2c_tile \
		CHECK_SETTINGS=tests/cases/l2c_tile.wrong_side.settings.tcl > $(TILE)/logs/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: FAIL: the check passed a wrong pin side"; exit 1; \
	elif grep -q "check: FAIL: flow setting pin_sides: .* stated off their target edge" $(TILE)/logs/check_floorplan_bad.log; then \
		grep "check: FAIL" $(TILE)/logs/check_floorplan_bad.log | cut -c1-160; \
		echo "check-floorplan-bad: pass: the check failed on the wrong pin side"; \
	else \
		tail -5 $(TILE)/logs/check_floorplan_bad.log; \
		echo "check-floorplan-bad: FAIL: the check stopped for another reason"; exit 1; \
	fi

# The check must fail at the cluster on settings that put link 0 on the west edge or turn the north tiles to R0,
# each taken through the cluster's outline, tile and pin placement
check-floorplan-bad-cluster: $(CLUSTER)/2_4_pins.odb
	BUILD=$(BUILD) OPENROAD=$(OPENROAD) TILE_VIEWS=$(TILE_VIEWS) tests/cases/run_check_floorplan_bad.sh

# The placement check must reject each faulty input in tests/cases
check-place-bad: $(TILE)/3_place.odb
	BUILD=$(BUILD) OPENROAD=$(OPENROAD) tests/cases/run_check_place_bad.sh

# Layout pictures of the placed levels
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN)

$(TILE)/3_place.png: $(TILE)/3_place.odb flow/save_image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.15 $(IMAGE_RUN) flow/save_image.tcl

$(CLUSTER)/3_place.png: $(CLUSTER)/3_place.odb flow/save_image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.15 TILE_VIEWS=$(TILE_VIEWS) $(IMAGE_RUN) flow/save_image.tcl

$(TILE)/6_final.png: $(TILE)/6_final.odb flow/save_image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.15 $(IMAGE_RUN) flow/save_image.tcl

$(CLUSTER)/6_final.png: $(CLUSTER)/6_final.odb flow/save_image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 TILE_VIEWS=$(TILE_VIEWS) $(IMAGE_RUN) flow/save_image.tcl

# Project checks of both levels
# Each takes its files from $(BUILD), the final databases, netlists and parasitics by default. Name others on the
# command line, for example TILE_NETLIST, CLUSTER_NETLIST, TILE_SPEF_SLOW, TILE_SPEF_FAST, CLUSTER_SPEF_SLOW,
# CLUSTER_SPEF_FAST, TILE_DB and CLUSTER_DB. TILE_SPEF and CLUSTER_SPEF name one file for both corners.

.PHONY: check-flat-timing check-flat-timing-bad check-skew check-skew-bad \
	check-utilization check-utilization-bad check-slvt check-slvt-bad

# Flat timing at SS and FF in func and shift, one sta session each
check-flat-timing: | $(KIT_LIBS)
	tests/check_flat_timing.sh BUILD=$(BUILD)

check-flat-timing-bad: | $(KIT_LIBS)
	BUILD=$(BUILD) tests/cases/check_flat_timing_bad.sh BUILD=$(BUILD)

# clk_l2 skew over every register of both levels, at SS and FF
check-skew: | $(KIT_LIBS)
	tests/check_skew.sh BUILD=$(BUILD)

check-skew-bad: | $(KIT_LIBS)
	BUILD=$(BUILD) tests/cases/check_skew_bad.sh BUILD=$(BUILD)

# Tile starting utilization from its floorplan, and the channels between tiles
check-utilization:
	tests/check_utilization.sh BUILD=$(BUILD)

check-utilization-bad:
	BUILD=$(BUILD) tests/cases/check_utilization_bad.sh BUILD=$(BUILD)

# SLVT share at each level
check-slvt:
	tests/check_slvt.sh BUILD=$(BUILD)

check-slvt-bad:
	BUILD=$(BUILD) tests/cases/check_slvt_bad.sh BUILD=$(BUILD)
