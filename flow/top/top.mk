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

$(TOP)/5_place.odb: $(TOP)/4_scan.odb $(TOP_FLOW) flow/common/checks.tcl flow/top/place.tcl flow/top/crossings.tcl \
                    flow/top/regions.tcl $(TOP_LAYOUT_HOOKS)
	$(top_env) $(call lay_out,flow/top/place.tcl,$(TOP)/logs/place.log)

$(TOP)/reports/placed.png: $(TOP)/5_place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/5_place.def IMAGE=$@ TILE_LEF=$(TILE_LEF) \
	    $(OPENROAD) -no_splash -gui -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1

$(TOP)/reports/tracks.txt: $(TOP)/5_place.odb flow/top/tracks.tcl
	$(top_env) $(call lay_out,flow/top/tracks.tcl,$(TOP)/logs/tracks.log)
