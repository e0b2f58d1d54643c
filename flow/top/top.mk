# Crossbar top: synthesis and layout through placement, with the lane tile as a hardened block

TOP := $(BUILD)/top
TOP_RTL := rtl/mrx_clock_gate.v rtl/mrx_sync.v rtl/mrx_reset_sync.v rtl/mrx_tile.v rtl/mrx_cluster_ports.v \
           rtl/mrx_bank_ports.v rtl/mrx_sequencer.v rtl/mrx_ring_node.v rtl/mrx_config_agent.v rtl/mrx_top.v
TOP_FUNC_SDC := constraints/mrx_top.func.sdc
TOP_FLOW := flow/common/platform.tcl flow/common/timing.tcl flow/top/tile_views.tcl

# The tile's abstract and slow timing view, as the tile flow writes them. The timing view is read where it exists.
TILE_LEF ?= $(TILE)/views/mrx_tile.lef
TILE_LIB ?= $(TILE)/views/mrx_tile_ss.lib

TOP_SYNTH_SCRIPT ?= tools/synth_top.tcl
TOP_LAYOUT_HOOKS ?= tools/layout_hooks_top.tcl

# The top routes up to M7; M8 and M9 carry its power grid. The regions are sparse, so cells may gather densely
# beside the pins they serve.
TOP_PLACE_DENSITY := 0.6
top_env = NETLIST=$(TOP)/synth/mrx_top.v SDC_FILE=$(TOP_FUNC_SDC) RESULTS=$(TOP) REPORTS=$(TOP)/reports \
          TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
          PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_LAYOUT_HOOKS=$(TOP_LAYOUT_HOOKS)

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-picture top-tracks

top-synth: $(TOP)/synth/mrx_top.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb
top-picture: $(TOP)/reports/placed.png
top-tracks: $(TOP)/reports/tracks.txt

$(TOP)/synth/mrx_top.v: $(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_SYNTH_SCRIPT)
	mkdir -p $(@D) $(TOP)/logs
	SYNTH_DIR=$(@D) SDC_FILE=$(TOP_FUNC_SDC) RTL_FILES="$(TOP_RTL)" \
	    $(call synthesize,$(TOP_SYNTH_SCRIPT),$(TOP)/logs/synth.log)

$(TOP)/2_floorplan.odb: $(TOP)/synth/mrx_top.v $(TOP_FUNC_SDC) $(TOP_FLOW) $(TILE_LEF) \
                        flow/top/floorplan.tcl flow/top/pins.tcl flow/top/regions.tcl
	mkdir -p $(TOP)/reports $(TOP)/logs
	$(top_env) $(call lay_out,flow/top/floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/top/pdn.tcl $(TOP_FLOW)
	$(top_env) $(call lay_out,flow/top/pdn.tcl,$(TOP)/logs/pdn.log)

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb flow/top/scan.tcl $(TOP_FLOW)
	mkdir -p $(TOP)/scan
	$(top_env) $(call lay_out,flow/top/scan.tcl,$(TOP)/logs/scan.log)

# Placement times the paths into and out of the tiles only where the tile's timing views exist. A build of every
# level sets TOP_PLACE_VIEWS to those views, so that the top is never placed before them; CI places the top without.
TOP_PLACE_VIEWS ?=

$(TOP)/5_place.odb: $(TOP)/4_scan.odb $(TOP_FLOW) flow/common/checks.tcl flow/top/place.tcl flow/top/crossings.tcl \
                    flow/top/scan_enable.tcl flow/top/regions.tcl flow/top/spares.tcl flow/common/spares.tcl \
                    $(TOP_LAYOUT_HOOKS) | $(TOP_PLACE_VIEWS)
	$(top_env) $(call lay_out,flow/top/place.tcl,$(TOP)/logs/place.log)

$(TOP)/reports/placed.png: $(TOP)/5_place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/5_place.def IMAGE=$@ TILE_LEF=$(TILE_LEF) \
	    $(OPENROAD) -no_splash -gui -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1

$(TOP)/reports/tracks.txt: $(TOP)/5_place.odb flow/top/tracks.tcl
	$(top_env) $(call lay_out,flow/top/tracks.tcl,$(TOP)/logs/tracks.log)

# Crossbar top from placement to GDS
# The tile's views are taken as they stand when a stage runs: its abstract and its slow and fast timing views, and
# its GDS for the merge.
TILE_FAST_LIB ?= $(TILE)/views/mrx_tile_ff.lib
TILE_GDS ?= $(TILE)/final.gds
TOP_HOLD_CELLS := HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
TOP_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
TOP_BACKEND_FLOW := $(TOP_FLOW) flow/common/checks.tcl flow/common/extraction.tcl flow/top/corners.tcl flow/top/reports.tcl \
                    flow/common/cells.tcl
# TOP_KEEP_ROUTE_FAULTS=1 carries a layout whose routes short or open on to its GDS and sign-off.
TOP_KEEP_ROUTE_FAULTS ?= 0
top_backend_env = $(top_env) TILE_FAST_LIB=$(TILE_FAST_LIB) HOLD_CELLS="$(TOP_HOLD_CELLS)" \
                  CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)" TOP_KEEP_ROUTE_FAULTS=$(TOP_KEEP_ROUTE_FAULTS) OPENROAD=$(OPENROAD)

.PHONY: top-cts top-global-route top-route top-eco top-fill top-final top-gds top-routed-picture

top-cts: $(TOP)/6_cts.odb
top-global-route: $(TOP)/7_global_route.odb
top-route: $(TOP)/8_route.odb
top-eco: $(TOP)/9_eco.odb
top-fill: $(TOP)/10_fill.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-routed-picture: doc/images/top_routed.png

$(TOP)/6_cts.odb: $(TOP)/5_place.odb flow/top/cts.tcl flow/top/clock_tree.tcl flow/top/clock_balance.tcl \
                  $(TOP_BACKEND_FLOW) $(TOP_LAYOUT_HOOKS)
	$(top_backend_env) $(call lay_out,flow/top/cts.tcl,$(TOP)/logs/cts.log)

$(TOP)/7_global_route.odb: $(TOP)/6_cts.odb flow/top/global_route.tcl flow/top/channel_cuts.tcl $(TOP_BACKEND_FLOW)
	$(top_backend_env) $(call lay_out,flow/top/global_route.tcl,$(TOP)/logs/global_route.log)

$(TOP)/8_route.odb $(TOP)/8_route.spef &: $(TOP)/7_global_route.odb flow/top/route.tcl $(TOP_BACKEND_FLOW)
	$(top_backend_env) $(call lay_out,flow/top/route.tcl,$(TOP)/logs/route.log)

$(TOP)/9_eco.odb: $(TOP)/8_route.odb $(TOP)/8_route.spef flow/top/eco.tcl $(TOP_BACKEND_FLOW)
	$(top_backend_env) $(call lay_out,flow/top/eco.tcl,$(TOP)/logs/eco.log)

$(TOP)/10_fill.odb: $(TOP)/9_eco.odb flow/top/fill.tcl
	$(top_backend_env) FILL_CELLS="$(FILL_CELLS)" $(call lay_out,flow/top/fill.tcl,$(TOP)/logs/fill.log)

# The final stage writes the hand-off netlist, DEF and parasitics beside its database.
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/10_fill.odb flow/top/final.tcl \
        flow/common/spares.tcl $(TOP_BACKEND_FLOW)
	$(top_backend_env) $(call lay_out,flow/top/final.tcl,$(TOP)/logs/final.log)

$(TOP)/final.gds: $(TOP)/final.def $(TILE_GDS) $(TILE_LEF) flow/top/stream.py
	DEF=$(TOP)/final.def GDS=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" SC_GDS="$(SC_GDS)" TILE_LEF=$(TILE_LEF) \
	    TILE_GDS=$(TILE_GDS) LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    klayout -zz -r flow/top/stream.py > $(TOP)/logs/gds.log 2>&1 || (tail -20 $(TOP)/logs/gds.log; exit 1)

# Tile-to-tile nets of the final top that leave their track, and what lies on the track where they leave it
.PHONY: top-partner-jogs
top-partner-jogs: $(TOP)/reports/partner_jogs.txt
$(TOP)/reports/partner_jogs.txt: $(TOP)/final.odb flow/top/partner_jogs.tcl
	DB=$(TOP)/final.odb OUT=$@ $(call lay_out,flow/top/partner_jogs.tcl,$(TOP)/logs/partner_jogs.log)

# Picture of the routed top for the README
# The picture names its run, so RUN must be given (make top-routed-picture RUN=R12).
doc/images/top_routed.png: $(TOP)/final.def $(TILE_LEF) flow/top/routed_picture.tcl flow/common/routed_picture.py
	@test -n "$(RUN)" || { echo "RUN must name the run that the picture is drawn from"; exit 1; }
	DEF=$(TOP)/final.def TILE_LEF=$(TILE_LEF) MARKS=$(TOP)/reports/routed_picture.txt RUN=$(RUN) \
	    $(OPENROAD) -no_splash -exit flow/top/routed_picture.tcl > $(TOP)/logs/routed_picture.log 2>&1 \
	    || (tail -20 $(TOP)/logs/routed_picture.log; exit 1)
	DEF=$(TOP)/final.def BLOCK_LEFS=$(TILE_LEF) MARKS=$(TOP)/reports/routed_picture.txt IMAGE=$@ WIDTH=1100 \
	    klayout -zz -r flow/common/routed_picture.py > $(TOP)/logs/routed_picture_draw.log 2>&1 \
	    || (tail -20 $(TOP)/logs/routed_picture_draw.log; exit 1)
