# Mirfak-MRX build

include tools/tools.mk

BUILD := build
THREADS ?= 8
ADDERS_PER_STAGE ?= 2
OPENROAD ?= openroad

# ASAP7 views at the slow corner, in three threshold voltages
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
LIB_FILES := $(foreach vt,LVT RVT SLVT,$(call slow_libs,$(vt)))

# Cells kept out
# Synthesis maps every register to a plain flop that has a scan twin, and leaves clock gates to the RTL.
# Fractional-drive cells stay out of both steps to ease pin access.
SMALL_CELLS := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(SMALL_CELLS) SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*
LAYOUT_DONT_USE := $(SMALL_CELLS) DFFHQ* DFFL* DFFASRHQN* DHL* DLL* ICG*

# Layers: the tile routes up to M6, and every third M6 track is the top's.
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6

# Placement
PLACE_DENSITY := 0.60

export PLATFORM_DIR TECH_LEF SC_LEFS LIB_FILES THREADS SYNTH_DONT_USE LAYOUT_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY
export SIGNOFF_SDC_DIR := /opt/signoff

# Lane tile
TILE := $(BUILD)/tile
TILE_RTL ?= rtl/mrx_clock_gate.v rtl/mrx_fp32_add.v rtl/mrx_reduce_stage.v rtl/mrx_mcast_stage.v \
            rtl/mrx_tile_config.v rtl/mrx_tile.v
TILE_SYNTH := $(TILE)/synth_adders$(ADDERS_PER_STAGE)
TILE_FLOW := flow/common/platform.tcl flow/common/timing.tcl flow/common/checks.tcl flow/tile/grid.tcl
TILE_FUNC_SDC := constraints/mrx_tile.func.sdc

tile_env = NETLIST=$(TILE_SYNTH)/mrx_tile.v SDC_FILE=$(TILE_FUNC_SDC) RESULTS=$(TILE) REPORTS=$(TILE)/reports

.PHONY: synth synth-counts floorplan pdn scan place picture

synth: $(TILE_SYNTH)/mrx_tile.v
floorplan: $(TILE)/2_floorplan.odb
pdn: $(TILE)/3_pdn.odb
scan: $(TILE)/4_scan.odb
place: $(TILE)/5_place.odb
picture: $(TILE)/reports/placed.png

$(TILE)/synth_adders%/mrx_tile.v: $(TILE_RTL) $(TILE_FUNC_SDC) $(TILE_SYNTH_SCRIPT)
	mkdir -p $(@D) $(TILE)/logs
	SYNTH_DIR=$(@D) ADDERS_PER_STAGE=$* SDC_FILE=$(TILE_FUNC_SDC) RTL_FILES="$(TILE_RTL)" \
	    $(call synthesize,$(TILE_SYNTH_SCRIPT),$(TILE)/logs/synth_adders$*.log)

# Cell counts at both adder counts of the size parameter
synth-counts: $(TILE)/synth_adders1/mrx_tile.v $(TILE)/synth_adders2/mrx_tile.v
	cat $(TILE)/synth_adders1/cell_count.txt $(TILE)/synth_adders2/cell_count.txt

$(TILE)/2_floorplan.odb: $(TILE_SYNTH)/mrx_tile.v $(TILE_FUNC_SDC) $(TILE_FLOW) flow/tile/floorplan.tcl flow/tile/pins.tcl
	mkdir -p $(TILE)/reports $(TILE)/logs
	$(tile_env) $(call lay_out,flow/tile/floorplan.tcl,$(TILE)/logs/floorplan.log)

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_FLOW)
	$(tile_env) $(call lay_out,flow/tile/pdn.tcl,$(TILE)/logs/pdn.log)

$(TILE)/4_scan.odb: $(TILE)/3_pdn.odb flow/tile/scan.tcl $(TILE_FLOW)
	mkdir -p $(TILE)/scan
	$(tile_env) $(call lay_out,flow/tile/scan.tcl,$(TILE)/logs/scan.log)

$(TILE)/5_place.odb: $(TILE)/4_scan.odb flow/tile/place.tcl $(TILE_FLOW)
	$(tile_env) $(call lay_out,flow/tile/place.tcl,$(TILE)/logs/place.log)

$(TILE)/reports/placed.png: $(TILE)/5_place.odb flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/5_place.def IMAGE=$@ \
	    $(OPENROAD) -no_splash -gui -exit flow/tile/picture.tcl > $(TILE)/logs/picture.log 2>&1

# Floorplan and scan checks
# Each check reads the placed DEF that its level's flow left, and builds nothing, so a missing input fails it.
.PHONY: check-floorplan-tile check-floorplan-top check-floorplan-bad

tile_check_env = DEF=$(TILE)/5_place.def NETLIST=$(TILE_SYNTH)/mrx_tile.v SCAN_DIR=$(TILE)/scan \
                 LIMITS=signoff/mrx_tile.limits.toml OPENROAD=$(OPENROAD)

check-floorplan-tile:
	$(tile_check_env) $(OPENROAD) -no_splash -exit checks/floorplan_tile.tcl

check-floorplan-top:
	$(if $(top_env),,$(error the top flow's settings (top_env) are not part of this Makefile))
	$(top_env) DEF=$(TOP)/5_place.def SCAN_DIR=$(TOP)/scan LIMITS=signoff/mrx_top.limits.toml \
	    $(OPENROAD) -no_splash -exit checks/floorplan_top.tcl

# The tile check must fail on damaged copies of the placed tile.
check-floorplan-bad:
	$(tile_check_env) WORK=$(BUILD)/checks $(OPENROAD) -no_splash -exit checks/damaged_tile.tcl
