# Lane tile from placement to GDS, and its views

# ASAP7 cell timing at the fast and typical corners, in the three threshold voltages of the slow set
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
FAST_LIB_FILES := $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),FF))
TYPICAL_LIB_FILES := $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),TT))
SC_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Clock tree cells, and the delay cells that hold repair alone may use
# The tree is SLVT: about 100 ps of insertion at SS against 160 in RVT. Every port path pays the derates on the
# tile's own tree twice, late at launch and early at capture, so a short tree leaves the boundary paths more room.
CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
HOLD_CELLS := HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# Filler cells in every threshold voltage, since a gap takes the implant of the cells beside it
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

export FAST_LIB_FILES CLOCK_BUFFERS HOLD_CELLS

TILE_VIEWS := $(TILE)/views
TILE_BACKEND_FLOW := $(TILE_FLOW) flow/tile/corners.tcl flow/tile/reports.tcl flow/common/cells.tcl flow/tile/repair.tcl

.PHONY: cts global-route route eco fill final gds views routed-picture

cts: $(TILE)/6_cts.odb
global-route: $(TILE)/7_global_route.odb
route: $(TILE)/8_route.odb
eco: $(TILE)/9_eco.odb
fill: $(TILE)/10_fill.odb
final: $(TILE)/final.odb
gds: $(TILE)/final.gds
views: $(TILE_VIEWS)/mrx_tile.lef $(TILE_VIEWS)/mrx_tile_ss.lib $(TILE_VIEWS)/mrx_tile_tt.lib \
       $(TILE_VIEWS)/mrx_tile_ff.lib
routed-picture: runs/tile_routed.png

$(TILE)/6_cts.odb: $(TILE)/5_place.odb flow/tile/cts.tcl $(TILE_BACKEND_FLOW)
	$(tile_env) $(call lay_out,flow/tile/cts.tcl,$(TILE)/logs/cts.log)

$(TILE)/7_global_route.odb: $(TILE)/6_cts.odb flow/tile/global_route.tcl $(TILE_BACKEND_FLOW)
	$(tile_env) $(call lay_out,flow/tile/global_route.tcl,$(TILE)/logs/global_route.log)

$(TILE)/8_route.odb $(TILE)/8_route.spef &: $(TILE)/7_global_route.odb flow/tile/route.tcl $(TILE_BACKEND_FLOW)
	$(tile_env) $(call lay_out,flow/tile/route.tcl,$(TILE)/logs/route.log)

$(TILE)/9_eco.odb: $(TILE)/8_route.odb $(TILE)/8_route.spef flow/tile/eco.tcl $(TILE_BACKEND_FLOW)
	$(tile_env) $(call lay_out,flow/tile/eco.tcl,$(TILE)/logs/eco.log)

$(TILE)/10_fill.odb: $(TILE)/9_eco.odb flow/tile/fill.tcl $(TILE_BACKEND_FLOW)
	$(tile_env) FILL_CELLS="$(FILL_CELLS)" $(call lay_out,flow/tile/fill.tcl,$(TILE)/logs/fill.log)

# The final stage writes the hand-off netlist, DEF and parasitics beside its database. OpenROAD extracts the
# parasitics, as sign-off does.
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/10_fill.odb flow/tile/final.tcl \
        flow/common/spares.tcl $(TILE_BACKEND_FLOW)
	$(tile_env) OPENROAD=$(OPENROAD) $(call lay_out,flow/tile/final.tcl,$(TILE)/logs/final.log)

$(TILE)/final.gds: $(TILE)/final.def flow/tile/stream.py
	DEF=$(TILE)/final.def GDS=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" SC_GDS="$(SC_GDS)" \
	    LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    klayout -zz -r flow/tile/stream.py > $(TILE)/logs/gds.log 2>&1 || (tail -20 $(TILE)/logs/gds.log; exit 1)

# Views: the abstract, then the timing model of each corner in a session of its own
$(TILE_VIEWS)/mrx_tile.lef: $(TILE)/final.odb flow/tile/abstract.tcl flow/tile/grid.tcl
	mkdir -p $(@D)
	$(tile_env) VIEW=$@ $(call lay_out,flow/tile/abstract.tcl,$(TILE)/logs/abstract.log)

$(TILE_VIEWS)/mrx_tile_ss.lib: $(TILE)/final.odb $(TILE)/final.spef flow/tile/timing_model.tcl $(TILE_FUNC_SDC)
	mkdir -p $(@D)
	$(tile_env) VIEW=$@ VIEW_LIB_FILES="$(LIB_FILES)" \
	    $(call lay_out,flow/tile/timing_model.tcl,$(TILE)/logs/timing_model_ss.log)

$(TILE_VIEWS)/mrx_tile_tt.lib: $(TILE)/final.odb $(TILE)/final.spef flow/tile/timing_model.tcl $(TILE_FUNC_SDC)
	mkdir -p $(@D)
	$(tile_env) VIEW=$@ VIEW_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	    $(call lay_out,flow/tile/timing_model.tcl,$(TILE)/logs/timing_model_tt.log)

$(TILE_VIEWS)/mrx_tile_ff.lib: $(TILE)/final.odb $(TILE)/final.spef flow/tile/timing_model.tcl $(TILE_FUNC_SDC)
	mkdir -p $(@D)
	$(tile_env) VIEW=$@ VIEW_LIB_FILES="$(FAST_LIB_FILES)" \
	    $(call lay_out,flow/tile/timing_model.tcl,$(TILE)/logs/timing_model_ff.log)

# Picture of the routed tile for the run records
# The picture names its run, so RUN must be given (make routed-picture RUN=R12).
runs/tile_routed.png: $(TILE)/final.def flow/tile/routed_picture.tcl flow/common/routed_picture.py
	@test -n "$(RUN)" || { echo "RUN must name the run that the picture is drawn from"; exit 1; }
	DEF=$(TILE)/final.def MARKS=$(TILE)/reports/routed_picture.txt RUN=$(RUN) \
	    $(OPENROAD) -no_splash -exit flow/tile/routed_picture.tcl > $(TILE)/logs/routed_picture.log 2>&1 \
	    || (tail -20 $(TILE)/logs/routed_picture.log; exit 1)
	DEF=$(TILE)/final.def MARKS=$(TILE)/reports/routed_picture.txt IMAGE=$@ WIDTH=1000 \
	    klayout -zz -r flow/common/routed_picture.py > $(TILE)/logs/routed_picture_draw.log 2>&1 \
	    || (tail -20 $(TILE)/logs/routed_picture_draw.log; exit 1)
