# Late change: link 1 on the north edge, as a timing ECO on the routed base cluster

ECO := $(BUILD)/l2c_cluster_eco
ECO_SETTINGS := eco/l2c_cluster_eco.settings.tcl
ECO_ENV = DESIGN=l2c_cluster OUT_DIR=$(ECO) SETTINGS=$(ECO_SETTINGS) TILE_VIEWS=$(TILE_VIEWS)

.PHONY: eco-final eco-views eco-trial check-flat-timing-eco check-floorplan-eco

# Apply the late change's budgets to a copy of the functional constraints
$(ECO)/l2c_cluster.func.sdc: constraints/l2c_cluster.func.sdc eco/l2c_cluster.func.sdc.patch
	@mkdir -p $(ECO)/logs
	patch -s -o - constraints/l2c_cluster.func.sdc eco/l2c_cluster.func.sdc.patch > $@

# Move the pins, take out the base's leg repeaters, repair, and route the layout again in two parts, as the base's
# routed ECO does: the first detailed route passes, written to 5_3_1_eco.odb, and the rest on that layout
$(ECO)/5_3_1_eco.odb: $(CLUSTER)/6_final.odb $(ECO)/l2c_cluster.func.sdc eco/link1_north.tcl $(ECO_SETTINGS) flow/eco_common.tcl
	$(ECO_ENV) CORNERS="SS FF" BASE_DIR=$(CLUSTER) ECO_FROM=6_final ECO_SDC=$(ECO)/l2c_cluster.func.sdc \
		ECO_TO=5_3_1_eco ECO_END_ITER=$(CLUSTER_ECO_END_ITER) \
		$(OPENROAD_RUN) -log $(ECO)/logs/5_3_1_eco.log eco/link1_north.tcl

$(ECO)/5_3_eco.odb: $(ECO)/5_3_1_eco.odb flow/route_detail.tcl flow/eco_common.tcl
	$(ECO_ENV) ROUTE_FROM=5_3_1_eco ROUTE_TO=5_3_eco $(OPENROAD_RUN) -log $(ECO)/logs/5_3_eco.log flow/route_detail.tcl

$(ECO)/6_final.odb: $(ECO)/5_3_eco.odb flow/final.tcl flow/scan_trace.tcl
	$(ECO_ENV) ROUTED=5_3_eco $(OPENROAD_RUN) -log $(ECO)/logs/6_final.log flow/final.tcl

$(ECO)/6_final.gds: $(ECO)/6_final.odb $(TILE)/6_final.gds
	$(call stream,$(ECO),l2c_cluster,$(abspath $(TILE)/l2c_tile.lef),$(abspath $(TILE)/6_final.gds))

eco-final: $(ECO)/6_final.gds

# The ECO's views for chip integration, with the late change's budgets
$(eval $(call cluster_view,$(ECO),slow,SS,$(ECO)/l2c_cluster.func.sdc))
$(eval $(call cluster_view,$(ECO),typical,TT,$(ECO)/l2c_cluster.func.sdc))
$(eval $(call cluster_view,$(ECO),fast,FF,$(ECO)/l2c_cluster.func.sdc))
$(ECO)/l2c_cluster.lef: $(ECO)/l2c_cluster_slow.lib

eco-views: $(ECO)/l2c_cluster.lef $(ECO)/l2c_cluster_slow.lib $(ECO)/l2c_cluster_typical.lib $(ECO)/l2c_cluster_fast.lib

# Trial of the ECO on the base's global routes, judged there without detailed routing
$(ECO)/trial/eco_grt.odb: $(CLUSTER)/5_1_grt.odb $(ECO)/l2c_cluster.func.sdc eco/link1_north.tcl $(ECO_SETTINGS) flow/eco_common.tcl
	@mkdir -p $(ECO)/trial
	DESIGN=l2c_cluster OUT_DIR=$(ECO)/trial SETTINGS=$(ECO_SETTINGS) TILE_VIEWS=$(TILE_VIEWS) CORNERS="SS FF" \
		BASE_DIR=$(CLUSTER) ECO_FROM=5_1_grt ECO_SDC=$(ECO)/l2c_cluster.func.sdc \
		$(OPENROAD_RUN) -log $(ECO)/trial/eco_grt.log eco/link1_north.tcl

eco-trial: $(ECO)/trial/eco_grt.odb

# Flat timing of both levels on the ECO's netlist and parasitics, at the late change's budgets
check-flat-timing-eco: | $(KIT_LIBS)
	tests/check_flat_timing.sh BUILD=$(BUILD) CLUSTER_NETLIST=$(ECO)/6_final.v CLUSTER_SPEF=$(ECO)/6_final.spef \
		SDC_FUNC=$(ECO)/l2c_cluster.func.sdc OUT=$(BUILD)/checks/flat_timing_eco

# Floorplan and scan check of the ECO's final layout, with link 1's pins on the north edge
check-floorplan-eco:
	DESIGN=l2c_cluster OUT_DIR=$(ECO) SETTINGS=$(ECO_SETTINGS) LAYOUT=$(ECO)/6_final.odb REVISION=eco TILE_VIEWS=$(TILE_VIEWS) \
		$(OPENROAD_RUN) flow/check_floorplan.tcl
