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

# Crossbar top
include flow/top/top.mk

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

$(TILE)/5_place.odb: $(TILE)/4_scan.odb flow/tile/place.tcl flow/tile/spares.tcl flow/common/spares.tcl $(TILE_FLOW)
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

# The placement and final stages stop on a missing, resized or strayed spare, or a register far from every group.
# That report must fail on damaged copies of the placed tile.
.PHONY: check-spares-bad

check-spares-bad:
	mkdir -p $(BUILD)/checks
	$(tile_env) DATABASE=$(TILE)/5_place.odb WORK=$(BUILD)/checks/spares_bad \
	    $(call lay_out,checks/damaged_spares.tcl,$(BUILD)/checks/spares_bad.log)
	grep -E '^(ok|FAIL) |damaged copies' $(BUILD)/checks/spares_bad.log

include flow/tile/backend.mk

# CI checks of the placed tile
# tile-equiv proves the placed netlist equal to the RTL, and tile-early runs sign-off's early checks on the placed DEF.
# Each fails unless its tool passes; the early run must end in SIGNOFF PARTIAL with no failed item.
.PHONY: tile-equiv tile-early

CI_TILE := $(BUILD)/ci_tile

$(TILE)/5_place.v $(TILE)/5_place.def: $(TILE)/5_place.odb

tile-equiv: $(TILE)/5_place.v $(TILE_SYNTH)/mrx_tile.v tools/equiv_tile.tcl
	NETLIST=$(TILE)/5_place.v HINTS=$(TILE_SYNTH)/stages RTL_FILES="$(TILE_RTL)" \
	    ADDERS_PER_STAGE=$(ADDERS_PER_STAGE) WORK=$(TILE)/equiv tools/equiv_tile.tcl

tile-early: $(TILE)/5_place.def
	mkdir -p $(CI_TILE)
	signoff run signoff/mrx_tile.toml --early $(TILE)/5_place.def --out $(CI_TILE)/early -j $(THREADS) \
	    > $(CI_TILE)/early.log 2>&1 || (cat $(CI_TILE)/early.log; exit 1)
	cat $(CI_TILE)/early.log
	tail -1 $(CI_TILE)/early.log | grep -q '^SIGNOFF PARTIAL'
	! grep -Eq '^(FAIL|ERROR) |^ +fail ' $(CI_TILE)/early.log

# Scan shift and four-state simulations
# Each check writes its netlists from the databases that the flows left, and builds nothing of the flows, so a
# missing input fails it. The plain targets take the placed databases, and the -final ones each level's final
# database, so that the chains are also shifted as clock-tree synthesis, hold repair and the flows' ECO stages leave them.
# SIM_TILE_NETLIST or SIM_TOP_NETLIST set to a netlist file is taken as it is by the plain targets.
include tools/sim.mk

.PHONY: check-scan-tile check-scan-top check-four-state check-sim-bad
.PHONY: check-scan-tile-final check-scan-top-final check-four-state-final

SIM_WORK := $(BUILD)/simchecks
SIM_TOP := $(BUILD)/top
SIM_CELLS := $(SIM_WORK)/cells/cells.f
SIM_TILE_DATABASE ?= $(TILE)/5_place.odb
SIM_TOP_DATABASE ?= $(SIM_TOP)/5_place.odb
SIM_TILE_FINAL_DATABASE ?= $(TILE)/final.odb
SIM_TOP_FINAL_DATABASE ?= $(TOP)/final.odb
SIM_TOP_SYNTH_NETLIST ?= $(SIM_TOP)/synth/mrx_top.v
SIM_TILE_CHAINS ?= $(TILE)/scan
SIM_TOP_CHAINS ?= $(SIM_TOP)/scan

# Levels are TILE and TOP for the placed netlists, TILE_FINAL and TOP_FINAL for the final ones.
# $(call level_netlist,LEVEL,FOLDER): the netlist that a check of the level simulates
level_netlist = $(or $(SIM_$(1)_NETLIST),$(2)/$(if $(filter TILE%,$(1)),mrx_tile,mrx_top).v)

# $(call prepare_netlist,LEVEL,FOLDER,WORD): writes the level's netlist into the check's folder, unless one is given
prepare_netlist = $(if $(SIM_$(1)_NETLIST),test -f $(SIM_$(1)_NETLIST) || \
                      { echo "FAIL setup: could not run: $(SIM_$(1)_NETLIST) does not exist"; echo "$(3) FAIL"; exit 1; }, \
                      $(call write_netlist,$(SIM_$(1)_DATABASE),$(call level_netlist,$(1),$(2)),$(2)/netlist_$(1).log,$(3)))

$(SIM_CELLS): checks/scan_shift/cell_models.py
	python3 checks/scan_shift/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(@D)

# $(call scan_tile,LEVEL,FOLDER)
define scan_tile
$(call prepare_netlist,$(1),$(2),SCAN)
python3 checks/scan_shift/scan_bench.py --netlist $(call level_netlist,$(1),$(2)) \
    --module mrx_tile --chains $(SIM_TILE_CHAINS) --cells $(SIM_CELLS) --out $(2)
$(call simulate,$(2)/files.f,$(2)/run.log,SCAN)
endef

# The top's chains run through the tiles, which are simulated as the tile's own netlist.
# $(call scan_top,TILE_LEVEL,TOP_LEVEL,FOLDER)
define scan_top
$(call prepare_netlist,$(1),$(3),SCAN)
$(call prepare_netlist,$(2),$(3),SCAN)
python3 checks/scan_shift/scan_bench.py --netlist $(call level_netlist,$(2),$(3)) \
    --module mrx_top --chains $(SIM_TOP_CHAINS) --block-netlist $(call level_netlist,$(1),$(3)) \
    --block-module mrx_tile --block-chains $(SIM_TILE_CHAINS) --cells $(SIM_CELLS) --out $(3)
$(call simulate,$(3)/files.f,$(3)/run.log,SCAN)
endef

# The tile on its own, then the top with the tile's netlist in every lane. The plain target takes the synthesized
# top, the final one the top's final netlist.
# $(call four_state,TILE_LEVEL,FOLDER,TOP_NETLIST,TOP_LEVEL): TOP_LEVEL, if given, writes TOP_NETLIST first
define four_state
$(call prepare_netlist,$(1),$(2),FOURSTATE)
python3 checks/four_state/four_state_bench.py --netlist $(call level_netlist,$(1),$(2)) \
    --module mrx_tile --cells $(SIM_CELLS) --out $(2)/tile
$(call simulate,$(2)/tile/files.f,$(2)/tile/run.log,FOURSTATE)
$(if $(4),$(call prepare_netlist,$(4),$(2),FOURSTATE))
python3 checks/four_state/four_state_bench.py --netlist $(3) --module mrx_top \
    --block-netlist $(call level_netlist,$(1),$(2)) --cells $(SIM_CELLS) --out $(2)/top
$(call simulate,$(2)/top/files.f,$(2)/top/run.log,FOURSTATE)
endef

check-scan-tile: $(SIM_CELLS)
	$(call scan_tile,TILE,$(SIM_WORK)/scan_tile)

check-scan-tile-final: $(SIM_CELLS)
	$(call scan_tile,TILE_FINAL,$(SIM_WORK)/scan_tile_final)

check-scan-top: $(SIM_CELLS)
	$(call scan_top,TILE,TOP,$(SIM_WORK)/scan_top)

check-scan-top-final: $(SIM_CELLS)
	$(call scan_top,TILE_FINAL,TOP_FINAL,$(SIM_WORK)/scan_top_final)

check-four-state: $(SIM_CELLS)
	$(call four_state,TILE,$(SIM_WORK)/four_state,$(SIM_TOP_SYNTH_NETLIST))

check-four-state-final: $(SIM_CELLS)
	$(call four_state,TILE_FINAL,$(SIM_WORK)/four_state_final, \
	    $(call level_netlist,TOP_FINAL,$(SIM_WORK)/four_state_final),TOP_FINAL)

# Both checks must fail on damaged copies of the tile's netlist and chain files, on a missing netlist, and on a
# missing database.
SIM_BAD := $(SIM_WORK)/bad
bad_tile_netlist = $(call level_netlist,TILE,$(SIM_BAD))

# $(call expect_failure,COMMANDS,LOG,LINE): passes when the commands fail and print the line
expect_failure = if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "FAIL bad input: $(2) passed"; exit 1; fi; \
                 cat $(2); grep -qF '$(3)' $(2) || { echo "FAIL bad input: no '$(3)' in $(2)"; exit 1; }

check-sim-bad: $(SIM_CELLS)
	rm -rf $(SIM_BAD)
	$(call prepare_netlist,TILE,$(SIM_BAD),SCAN)
	@echo "Bad input 1: SI pins of the 100th flop of chain 2 and the 200th of chain 5 swapped"
	@$(call expect_failure, \
	    python3 checks/scan_shift/damage.py --chains $(SIM_TILE_CHAINS) --netlist $(bad_tile_netlist) \
	        --swap 2:100 5:200 --out $(SIM_BAD)/swapped/mrx_tile.v && \
	    python3 checks/scan_shift/scan_bench.py --netlist $(SIM_BAD)/swapped/mrx_tile.v --module mrx_tile \
	        --chains $(SIM_TILE_CHAINS) --cells $(SIM_CELLS) --out $(SIM_BAD)/swapped && \
	    $(call simulate,$(SIM_BAD)/swapped/files.f,$(SIM_BAD)/swapped/run.log,SCAN), \
	    $(SIM_BAD)/swapped.txt,FAIL chain 5: )
	@echo "Bad input 2: chain file 3 without its 50th flop"
	@$(call expect_failure, \
	    python3 checks/scan_shift/damage.py --chains $(SIM_TILE_CHAINS) --drop 3:50 --out $(SIM_BAD)/short/chains && \
	    python3 checks/scan_shift/scan_bench.py --netlist $(bad_tile_netlist) --module mrx_tile \
	        --chains $(SIM_BAD)/short/chains --cells $(SIM_CELLS) --out $(SIM_BAD)/short && \
	    $(call simulate,$(SIM_BAD)/short/files.f,$(SIM_BAD)/short/run.log,SCAN), \
	    $(SIM_BAD)/short.txt,FAIL chain 3: )
	@echo "Bad input 3: no netlist"
	@$(call expect_failure, \
	    python3 checks/scan_shift/scan_bench.py --netlist $(SIM_BAD)/missing/mrx_tile.v --module mrx_tile \
	        --chains $(SIM_TILE_CHAINS) --cells $(SIM_CELLS) --out $(SIM_BAD)/missing, \
	    $(SIM_BAD)/missing.txt,SCAN FAIL)
	@echo "Bad input 4: the register behind mcast_out_valid fed from its own output, without reset"
	@$(call expect_failure, \
	    python3 checks/four_state/damage.py --netlist $(bad_tile_netlist) --register 'u_mcast3.result_valid$$_DFF_P_' \
	        --out $(SIM_BAD)/unreset/mrx_tile.v && \
	    python3 checks/four_state/four_state_bench.py --netlist $(SIM_BAD)/unreset/mrx_tile.v --module mrx_tile \
	        --cells $(SIM_CELLS) --out $(SIM_BAD)/unreset && \
	    $(call simulate,$(SIM_BAD)/unreset/files.f,$(SIM_BAD)/unreset/run.log,FOURSTATE), \
	    $(SIM_BAD)/unreset.txt,FAIL mcast_out_valid: )
	@echo "Bad input 5: the final tile check without a final database"
	@$(call expect_failure, \
	    $(MAKE) --no-print-directory check-scan-tile-final SIM_WORK=$(SIM_BAD)/final SIM_CELLS=$(SIM_CELLS) \
	        SIM_TILE_FINAL_DATABASE=$(SIM_BAD)/final/missing.odb, \
	    $(SIM_BAD)/no_database.txt,no netlist from $(SIM_BAD)/final/missing.odb)
	@echo "All five bad inputs failed as they should."

# MODE reads with a differing data field
# check-mode-read runs tb/mrx_mode_read_tb.sv on the RTL in the simulator. check-mode-read-bad runs the same bench on
# a copy of the RTL whose partner-write decode in the tile configuration ignores write_request, and passes only when
# the bench fails there with its own verdict.
.PHONY: check-mode-read check-mode-read-bad

MODE_READ := $(BUILD)/mode_read
MODE_READ_RTL := $(sort $(TILE_RTL) $(TOP_RTL))
MODE_READ_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODE_READ_BENCH := tb/mrx_tb_pkg.sv tb/mrx_mode_read_tb.sv
MODE_READ_ARGS := +seed=1 +period_ns=0.937
MODE_READ_MUTANT := $(MODE_READ)/mutant/rtl/mrx_tile_config.v

# $(call mode_read_files,FOLDER,RTL): the file list of one run
mode_read_files = mkdir -p $(1) && printf '%s\n' $(2) $(MODE_READ_CELLS) $(MODE_READ_BENCH) +incdir+tb > $(1)/files.f

check-mode-read:
	@$(call mode_read_files,$(MODE_READ)/design,$(MODE_READ_RTL))
	$(call simulate_bench,$(MODE_READ)/design/files.f,mrx_mode_read_tb,$(MODE_READ)/design/run.log,$(MODE_READ_ARGS))

check-mode-read-bad:
	rm -rf $(MODE_READ)/mutant
	mkdir -p $(MODE_READ)/mutant/rtl
	cp $(MODE_READ_RTL) $(MODE_READ)/mutant/rtl/
	sed -i "/assign partner_write\[s\] = write_request &/ s/write_request &/1'b1 \&/" $(MODE_READ_MUTANT)
	@grep -q "assign partner_write\[s\] = 1'b1 &" $(MODE_READ_MUTANT) || \
	    { echo "FAIL bad input: the partner-write line of $(MODE_READ_MUTANT) was not edited"; exit 1; }
	@$(call mode_read_files,$(MODE_READ)/mutant,$(addprefix $(MODE_READ)/mutant/,$(MODE_READ_RTL)))
	@echo "Bad input: write_request stuck at 1 in the partner-write decode"
	@$(call expect_failure, \
	    $(call simulate_bench,$(MODE_READ)/mutant/files.f,mrx_mode_read_tb,$(MODE_READ)/mutant/run.log,$(MODE_READ_ARGS)), \
	    $(MODE_READ)/mutant.txt,BENCH FAIL)
	@grep -q '^BENCH FAIL: [0-9]* failed checks' $(MODE_READ)/mutant/run.log || \
	    { echo "FAIL bad input: no verdict of the bench in $(MODE_READ)/mutant/run.log"; exit 1; }
	@echo "The bench failed on the mutant as it should."

# Ring node around resets
# check-ring-reset runs tb/mrx_ring_reset_tb.sv on the RTL in the simulator. check-ring-reset-bad runs it on two
# copies of the RTL, one with the ring node's old refusal order and one with the configuration agent's old re-arm,
# each on its own, and passes only when the bench fails on both with its own verdict.
.PHONY: check-ring-reset check-ring-reset-bad

RING_RESET := $(BUILD)/ring_reset
RING_RESET_RTL := $(sort $(TILE_RTL) $(TOP_RTL))
RING_RESET_BENCH := tb/mrx_tb_pkg.sv tb/mrx_ring_reset_tb.sv
RING_RESET_ARGS := +seed=1 +trials=300 +period_ns=0.937
RING_RESET_REFUSAL := $(RING_RESET)/refusal/rtl/mrx_ring_node.v
RING_RESET_REARM := $(RING_RESET)/rearm/rtl/mrx_config_agent.v

# $(call ring_reset_files,FOLDER,RTL): the file list of one run
ring_reset_files = mkdir -p $(1) && printf '%s\n' $(2) $(MODE_READ_CELLS) $(RING_RESET_BENCH) +incdir+tb > $(1)/files.f

# $(call ring_reset_mutant,NAME): runs the bench on the copy in RING_RESET/NAME and expects its failure verdict
define ring_reset_mutant
@$(call ring_reset_files,$(RING_RESET)/$(1),$(addprefix $(RING_RESET)/$(1)/,$(RING_RESET_RTL)))
@$(call expect_failure, \
    $(call simulate_bench,$(RING_RESET)/$(1)/files.f,mrx_ring_reset_tb,$(RING_RESET)/$(1)/run.log,$(RING_RESET_ARGS)), \
    $(RING_RESET)/$(1).txt,BENCH FAIL)
@grep -q '^BENCH FAIL: [0-9]* failed checks' $(RING_RESET)/$(1)/run.log || \
    { echo "FAIL bad input: no verdict of the bench in $(RING_RESET)/$(1)/run.log"; exit 1; }
endef

check-ring-reset:
	@$(call ring_reset_files,$(RING_RESET)/design,$(RING_RESET_RTL))
	$(call simulate_bench,$(RING_RESET)/design/files.f,mrx_ring_reset_tb,$(RING_RESET)/design/run.log,$(RING_RESET_ARGS))

check-ring-reset-bad:
	rm -rf $(RING_RESET)/refusal $(RING_RESET)/rearm
	mkdir -p $(RING_RESET)/refusal/rtl $(RING_RESET)/rearm/rtl
	cp $(RING_RESET_RTL) $(RING_RESET)/refusal/rtl/
	cp $(RING_RESET_RTL) $(RING_RESET)/rearm/rtl/
	sed -i "s/((state != IDLE) | (nclk_ready & mapped))/(outstanding | (nclk_ready \& mapped))/" $(RING_RESET_REFUSAL)
	@grep -qF "refusal_op = (outstanding | (nclk_ready & mapped))" $(RING_RESET_REFUSAL) || \
	    { echo "FAIL bad input: the refusal line of $(RING_RESET_REFUSAL) was not edited"; exit 1; }
	sed -i "s/(rearm_count == 4'd15) & !request_sync/!request_sync/" $(RING_RESET_REARM)
	@grep -A1 -F "else if (!request_sync)" $(RING_RESET_REARM) | grep -qF "armed <= 1'b1;" || \
	    { echo "FAIL bad input: the re-arm line of $(RING_RESET_REARM) was not edited"; exit 1; }
	@echo "Bad input 1: busy for any outstanding transfer ahead of the nclk reset and the address"
	$(call ring_reset_mutant,refusal)
	@echo "Bad input 2: the agent re-armed as soon as it sees the request low after its reset"
	$(call ring_reset_mutant,rearm)
	@echo "The bench failed on both mutants as it should."

# Function checks of sign-off, and the top's early run
# Both levels run the same bench (the tile where it stands in the top); each must end with no failed item.
.PHONY: ci-top-function ci-tile-function top-early

CI_OUT := $(BUILD)/ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-top-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/mrx_top.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/top_function -j $(THREADS) \
	    > $(CI_OUT)/top_function.log 2>&1; status=$$?; cat $(CI_OUT)/top_function.log; exit $$status

ci-tile-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/mrx_tile.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/tile_function -j $(THREADS) \
	    > $(CI_OUT)/tile_function.log 2>&1; status=$$?; cat $(CI_OUT)/tile_function.log; exit $$status

top-early: $(TOP)/synth/mrx_top.v
	mkdir -p $(CI_OUT)
	signoff run signoff/mrx_top.toml --early $(TOP)/synth/mrx_top.v --out $(CI_OUT)/top_early -j $(THREADS) \
	    > $(CI_OUT)/top_early.log 2>&1; status=$$?; cat $(CI_OUT)/top_early.log; \
	    test $$status -eq 0 && tail -1 $(CI_OUT)/top_early.log | grep -q '^SIGNOFF PARTIAL'

# Checks across the hierarchy
# Flat timing of the array, the tile's timing views against it, the tile-to-tile nets and the other targets that
# sign-off does not measure. Each check reads what the flows and sign-off left and builds none of it, so a missing
# input fails it. Figures go to build/checks/NAME.txt.
.PHONY: check-flat check-liberty check-partner-pins check-relays check-relays-bad check-targets check-hier-bad

HIER := $(BUILD)/checks/hier
HIER_THREADS := 4
HIER_TIME_LIMIT := 3600
STA ?= sta

# Tile: sign-off's own netlist and extraction where sign-off has run since the tile's final layout was written,
# else the flow's.
TILE_SIGNOFF := $(BUILD)/signoff/mrx_tile
HIER_TILE_SOURCE := $(if $(shell test $(TILE_SIGNOFF)/layout/final.def -nt $(TILE)/final.def && echo yes),sign-off,flow)
ifeq ($(HIER_TILE_SOURCE),sign-off)
HIER_TILE_NETLIST := $(TILE_SIGNOFF)/layout/final.v
hier_tile_spef = $(TILE_SIGNOFF)/parasitics/$(1).spef
else
HIER_TILE_NETLIST := $(TILE)/final.v
hier_tile_spef = $(TILE)/final.spef
endif
hier_tile_lib = $(TILE_VIEWS)/mrx_tile_$(if $(filter SS,$(1)),ss,ff).lib

# Top: the released top's final netlist and parasitics once it is routed. Until then its netlist and parasitics come
# from the top's placement, and the timing checks fail on that.
HIER_PLACED_TOP := $(HIER)/placed_top
ifneq ($(wildcard $(TOP)/final.def),)
HIER_TOP_STAGE := routed
HIER_TOP_DEF := $(TOP)/final.def
HIER_TOP_NETLIST := $(TOP)/final.v
HIER_TOP_SPEF := $(TOP)/final.spef
else
HIER_TOP_STAGE := placed
HIER_TOP_DEF := $(TOP)/5_place.def
HIER_TOP_NETLIST := $(HIER_PLACED_TOP)/mrx_top.v
HIER_TOP_SPEF := $(HIER_PLACED_TOP)/estimated.spef
endif

# Inputs
# No rule here has a file of the flows or of sign-off as a prerequisite, since make would then run a flow stage to
# bring it up to date. Instead this list holds the name, time and size of every such file that the checks read, and
# is written afresh only when one of them changes, which then runs the sessions again.
HIER_INPUT_FILES = $(TILE)/final.def $(HIER_TILE_NETLIST) $(call hier_tile_spef,SS) $(call hier_tile_spef,FF) \
    $(TILE_LEF) $(call hier_tile_lib,SS) $(call hier_tile_lib,FF) $(HIER_TOP_DEF) \
    $(if $(filter routed,$(HIER_TOP_STAGE)),$(HIER_TOP_NETLIST) $(HIER_TOP_SPEF))

.PHONY: hier-inputs
$(HIER)/inputs.txt: hier-inputs
	@mkdir -p $(@D)
	@for file in $(HIER_INPUT_FILES); do stat -c '%n %Y %s' $$file 2>/dev/null || echo "$$file missing"; done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HIER_PLACED_TOP)/mrx_top.v $(HIER_PLACED_TOP)/estimated.spef &: $(HIER)/inputs.txt checks/hier/top_parasitics.tcl
	mkdir -p $(@D)
	DEF=$(TOP)/5_place.def TILE_LEF=$(TILE_LEF) TILE_LIB=$(call hier_tile_lib,SS) NETLIST=$(@D)/mrx_top.v \
	    SPEF=$(@D)/estimated.spef $(OPENROAD) -no_splash -exit checks/hier/top_parasitics.tcl > $(@D)/run.log 2>&1 || \
	    { tail -3 $(@D)/run.log; rm -f $(@D)/mrx_top.v $(@D)/estimated.spef; exit 1; }

# Libraries of a corner. The scan flops' library is read from a copy without the clock gate's conditions on its
# clock arc: with them the timer passes no edge through a gate whose enable is held at 1, as in shift, and leaves
# the registers behind it untimed. Sign-off times them likewise.
hier_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(HIER)/liberty/$(notdir $(lib)),$(lib)))
HIER_SS_LIBS = $(call hier_libs,$(LIB_FILES))
HIER_FF_LIBS = $(call hier_libs,$(FAST_LIB_FILES))

$(HIER)/liberty/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	grep -v 'when : "(ENA) + (!ENA \* SE)";' $< > $@

# $(call hier_session,VIEW,MODE,CORNER,FOLDER,SETTINGS): one timing session of the whole array, with the tiles as
# netlists (flat) or as their timing views (model); its log lies beside its folder.
hier_session = rm -rf $(4) && mkdir -p $(4) && \
    VIEW=$(1) MODE=$(2) CORNER=$(3) OUT=$(4) LIB_FILES="$(HIER_$(3)_LIBS)" SDC=constraints/mrx_top.$(2).sdc \
    TOP_NETLIST=$(HIER_TOP_NETLIST) TOP_SPEF=$(HIER_TOP_SPEF) TILE_NETLIST=$(HIER_TILE_NETLIST) \
    TILE_SPEF=$(call hier_tile_spef,$(3)) TILE_LIB=$(call hier_tile_lib,$(3)) $(5) \
    timeout $(HIER_TIME_LIMIT) $(STA) -no_splash -threads $(HIER_THREADS) -exit checks/hier/timing.tcl \
    > $(4).log 2>&1 || { rm -f $(4)/summary.txt; tail -3 $(4).log; false; }

hier_mode = $(word 1,$(subst _, ,$(1)))
hier_corner = $(word 2,$(subst _, ,$(1)))
HIER_SESSION_INPUTS = $(HIER)/inputs.txt checks/hier/timing.tcl constraints/mrx_top.func.sdc \
    constraints/mrx_top.shift.sdc constraints/mrx_top.func.sdc constraints/mrx_top.shift.sdc $(HIER_SS_LIBS) $(HIER_FF_LIBS) \
    $(if $(filter placed,$(HIER_TOP_STAGE)),$(HIER_TOP_NETLIST) $(HIER_TOP_SPEF))

$(HIER)/flat_%/summary.txt: $(HIER_SESSION_INPUTS)
	$(call hier_session,flat,$(call hier_mode,$*),$(call hier_corner,$*),$(@D))

$(HIER)/model_%/summary.txt: $(HIER_SESSION_INPUTS)
	$(call hier_session,model,$(call hier_mode,$*),$(call hier_corner,$*),$(@D))

# $(call run_check,COMMAND,LOG,NAME): a check and its output. Without its verdict line, after a crash or a
# time-out, it fails.
run_check = timeout $(HIER_TIME_LIMIT) env $(1) > $(2) 2>&1; status=$$?; cat $(2); \
    if ! tail -1 $(2) | grep -Eqx '$(3) (PASS|FAIL)'; then \
        echo "FAIL setup: could not run: exit status $$status without a verdict"; echo "$(3) FAIL"; exit 1; fi; \
    test $$status -eq 0 && tail -1 $(2) | grep -qx '$(3) PASS'

hier_judge = RUNS=$(HIER) TOP_STAGE=$(HIER_TOP_STAGE) TILE_SOURCE=$(HIER_TILE_SOURCE) TILE_DEF=$(TILE)/final.def

# The sessions run two at a time. One that fails leaves no summary, and the check then fails on it.
HIER_FLAT := $(foreach mode,func shift,$(foreach corner,SS FF,$(HIER)/flat_$(mode)_$(corner)/summary.txt))
HIER_MODEL := $(HIER)/model_func_SS/summary.txt $(HIER)/model_func_FF/summary.txt

check-flat:
	-$(MAKE) --no-print-directory -j2 $(HIER_FLAT)
	@$(call run_check,$(hier_judge) REPORT=$(BUILD)/checks/flat.txt tclsh checks/hier/flat.tcl,$(HIER)/flat.log,FLAT)

check-liberty:
	-$(MAKE) --no-print-directory -j2 $(filter %func_SS/summary.txt %func_FF/summary.txt,$(HIER_FLAT)) $(HIER_MODEL)
	@$(call run_check,$(hier_judge) REPORT=$(BUILD)/checks/liberty.txt tclsh checks/hier/liberty.tcl, \
	    $(HIER)/liberty.log,LIBERTY)

check-partner-pins:
	@mkdir -p $(HIER)
	@$(call run_check,DEF=$(HIER_TOP_DEF) TILE_LEF=$(TILE_LEF) REPORT=$(BUILD)/checks/partner_pins.txt \
	    $(OPENROAD) -no_splash -exit checks/hier/partner_pins.tcl,$(HIER)/partner_pins.log,PARTNER-PINS)

# Relayed pieces: the nets on the tiles' relay pins, with their routed length and layers
check-relays:
	@mkdir -p $(HIER)
	@$(call run_check,DEF=$(HIER_TOP_DEF) TILE_LEF=$(TILE_LEF) REPORT=$(BUILD)/checks/relays.txt \
	    $(OPENROAD) -no_splash -exit checks/hier/relays.tcl,$(HIER)/relays.log,RELAYS)

# The relay check must fail on two damaged copies of the top's layout: lane 0's relay_out[0] given the load of
# relay_out[1] as a second load, and a buffer in the channel east of lane 0 between relay_out[0] and its load.
RELAYS_BAD := $(HIER)/bad_relays

check-relays-bad:
	rm -rf $(RELAYS_BAD) && mkdir -p $(RELAYS_BAD)
	python3 checks/hier/damage.py second-load --def $(HIER_TOP_DEF) --lane 0 --bit 0 --out $(RELAYS_BAD)/second_load.def
	python3 checks/hier/damage.py relay-buffer --def $(HIER_TOP_DEF) --lef $(TILE_LEF) --lane 0 --bit 0 \
	    --out $(RELAYS_BAD)/buffered.def
	@echo "Bad input 1: lane 0's relay_out[0] with a second load"
	@$(call expect_failure,DEF=$(RELAYS_BAD)/second_load.def TILE_LEF=$(TILE_LEF) \
	    REPORT=$(RELAYS_BAD)/second_load.txt $(OPENROAD) -no_splash -exit checks/hier/relays.tcl, \
	    $(RELAYS_BAD)/second_load.log,FAIL loads: lanes[0].u_tile/relay_out[0] is on)
	@echo "Bad input 2: a buffer in a channel on lane 0's relay_out[0]"
	@$(call expect_failure,DEF=$(RELAYS_BAD)/buffered.def TILE_LEF=$(TILE_LEF) REPORT=$(RELAYS_BAD)/buffered.txt \
	    $(OPENROAD) -no_splash -exit checks/hier/relays.tcl,$(RELAYS_BAD)/buffered.log,sits inside the array)
	@echo "Both bad inputs failed as they should."

# Cells and routing layers of each level's layout
$(HIER)/level_tile.txt: $(HIER)/inputs.txt checks/hier/level.tcl flow/common/cells.tcl
	LEVEL=tile DEF=$(TILE)/final.def OUT=$@ $(OPENROAD) -no_splash -exit checks/hier/level.tcl \
	    > $(HIER)/level_tile.log 2>&1 || { rm -f $@; tail -3 $(HIER)/level_tile.log; exit 1; }

$(HIER)/level_top.txt: $(HIER)/inputs.txt checks/hier/level.tcl flow/common/cells.tcl
	LEVEL=top DEF=$(HIER_TOP_DEF) TILE_LEF=$(TILE_LEF) OUT=$@ $(OPENROAD) -no_splash -exit checks/hier/level.tcl \
	    > $(HIER)/level_top.log 2>&1 || { rm -f $@; tail -3 $(HIER)/level_top.log; exit 1; }

hier_targets = $(hier_judge) TILE_LEVEL=$(HIER)/level_tile.txt TOP_LEVEL=$(HIER)/level_top.txt \
    TILE_LIMITS=signoff/mrx_tile.limits.toml TOP_LIMITS=signoff/mrx_top.limits.toml \
    FLOORPLAN_TILE_LOG=$(HIER)/floorplan_tile.log FLOORPLAN_TOP_LOG=$(HIER)/floorplan_top.log

check-targets:
	-$(MAKE) --no-print-directory -j2 $(filter %func_SS/summary.txt %func_FF/summary.txt,$(HIER_FLAT)) \
	    $(HIER)/level_tile.txt $(HIER)/level_top.txt
	-$(MAKE) --no-print-directory check-floorplan-tile > $(HIER)/floorplan_tile.log 2>&1
	-$(MAKE) --no-print-directory check-floorplan-top > $(HIER)/floorplan_top.log 2>&1
	@$(call run_check,$(hier_targets) REPORT=$(BUILD)/checks/targets.txt tclsh checks/hier/targets.tcl, \
	    $(HIER)/targets.log,TARGETS)

# Each check must fail on a damaged input: a tile netlist with nets that its parasitics lack (flat timing at func
# and SS), one net of the tile's parasitics three times as heavy (at func and SS, against the undamaged flat timing in
# place of the views, so that no other difference hides it), a top layout with lane 5 moved by two M4 tracks, a
# copy of the tile's limits whose top layer is M5, and a copy of the top's cell figures whose hold buffers reach
# exactly 8% of its cell area, the first share that the target refuses.
HIER_BAD := $(HIER)/bad

check-hier-bad:
	rm -rf $(HIER_BAD) && mkdir -p $(HIER_BAD)
	python3 checks/hier/damage.py extra-load --netlist $(HIER_TILE_NETLIST) --out $(HIER_BAD)/mrx_tile.v
	python3 checks/hier/damage.py scale-net --spef $(call hier_tile_spef,SS) --netlist $(HIER_TILE_NETLIST) \
	    --factor 3 --out $(HIER_BAD)/mrx_tile_SS.spef
	python3 checks/hier/damage.py move-tile --def $(HIER_TOP_DEF) --lane 5 --dy 96 --out $(HIER_BAD)/moved.def
	sed 's/^top_layer = "M6"/top_layer = "M5"/' signoff/mrx_tile.limits.toml > $(HIER_BAD)/mrx_tile.limits.toml
	grep -q '^top_layer = "M5"' $(HIER_BAD)/mrx_tile.limits.toml
	-$(MAKE) --no-print-directory -j2 $(HIER)/flat_func_SS/summary.txt $(HIER)/level_tile.txt $(HIER)/level_top.txt
	awk '$$1 == "cell_area_um2" { area = $$2 } \
	     $$1 == "hold_area_um2" { hold = area * 8; $$2 = sprintf("%.2f", (int(hold) + (hold > int(hold))) / 100) } \
	     { print }' $(HIER)/level_top.txt > $(HIER_BAD)/level_top.txt
	grep -q '^hold_area_um2 [1-9]' $(HIER_BAD)/level_top.txt
	-$(call hier_session,flat,func,SS,$(HIER_BAD)/unannotated/flat_func_SS,TILE_NETLIST=$(HIER_BAD)/mrx_tile.v) & \
	    $(call hier_session,flat,func,SS,$(HIER_BAD)/heavy/flat_func_SS,TILE_SPEF=$(HIER_BAD)/mrx_tile_SS.spef); \
	    wait
	cp -r $(HIER)/flat_func_SS $(HIER_BAD)/heavy/reference_func_SS
	@echo "Bad input 1: a tile netlist with two buffers that its parasitics lack"
	@$(call expect_failure,$(hier_judge) RUNS=$(HIER_BAD)/unannotated SESSIONS=flat_func_SS \
	    REPORT=$(HIER_BAD)/flat.txt tclsh checks/hier/flat.tcl,$(HIER_BAD)/flat.log,nets without parasitics and)
	@echo "Bad input 2: one feedthrough net of the tile's parasitics three times as heavy, against undamaged flat timing"
	@$(call expect_failure,$(hier_judge) RUNS=$(HIER_BAD)/heavy CORNERS=SS VIEWS=reference \
	    REPORT=$(HIER_BAD)/liberty.txt tclsh checks/hier/liberty.tcl,$(HIER_BAD)/liberty.log,ps apart)
	@echo "Bad input 3: lane 5 moved north by two M4 tracks"
	@$(call expect_failure,DEF=$(HIER_BAD)/moved.def TILE_LEF=$(TILE_LEF) REPORT=$(HIER_BAD)/partner_pins.txt \
	    $(OPENROAD) -no_splash -exit checks/hier/partner_pins.tcl,$(HIER_BAD)/partner_pins.log,more than one M4 track)
	@echo "Bad input 4: the tile's limits with M5 as its top layer"
	@$(call expect_failure,$(hier_targets) TILE_LIMITS=$(HIER_BAD)/mrx_tile.limits.toml \
	    REPORT=$(HIER_BAD)/targets.txt tclsh checks/hier/targets.tcl,$(HIER_BAD)/targets.log,signal wires on M6)
	@echo "Bad input 5: the top's hold buffers at 8% of its cell area"
	@$(call expect_failure,$(hier_targets) TOP_LEVEL=$(HIER_BAD)/level_top.txt \
	    REPORT=$(HIER_BAD)/targets_hold.txt tclsh checks/hier/targets.tcl,$(HIER_BAD)/targets_hold.log,not under 8%)
	@echo "All five bad inputs failed as they should."

# Mutants that no test can catch
# Each proof copies the sources of the smallest unit that hides its mutant, makes the edit in the copy and proves the
# mutated unit equal to the design at every port. The units with registers take their reset from a request that
# holds it low for one more edge, because the reset pipeline lets no reset of a single edge through.
.PHONY: prove-survivors prove-survivors-bad prove-result-valid

SURVIVORS := $(BUILD)/survivors
ADDER_RTL := rtl/mrx_fp32_add.v
STAGE_RTL := rtl/mrx_fp32_add.v rtl/mrx_reduce_stage.v checks/survivors/proof_reduce_stage.v
BANK_RTL := rtl/mrx_clock_gate.v rtl/mrx_fp32_add.v rtl/mrx_reduce_stage.v rtl/mrx_bank_ports.v \
            checks/survivors/proof_stage_bank.v

# $(call prove_survivor,NAME,MUTANT,SOURCES,TOP,CLOCK,RESET,RESET_EDGES,BUDGET,OPTIONS)
prove_survivor = python3 checks/survivors/mutate.py --out $(SURVIVORS)/$(1)/design $(9) $(3) && \
                 python3 checks/survivors/mutate.py --out $(SURVIVORS)/$(1)/mutant --mutant $(2) $(9) $(3) && \
                 $(call prove_mutant,$(1),$(SURVIVORS)/$(1),$(4),$(5),$(6),$(7),$(8))

# Top mutant 101, on the last stage of lane 9 with the bank ports. The stage sits two reset registers behind the
# request, so the first reset lasts four edges.
prove-result-valid:
	$(call prove_survivor,result_valid,result_valid,$(BANK_RTL),proof_stage_bank,nclk,reset_request_n,4,600)

prove-survivors:
	failed=""; \
	for proof in prove-result-valid; do \
	    $(MAKE) --no-print-directory $$proof || failed="$$failed $$proof"; \
	done; \
	test -z "$$failed" || { echo "proofs failed:$$failed"; exit 1; }

# The proofs must fail on mutants that do reach a port: the same adder bit inverted in the shifted operand, and
# exchange_valid without reset, whose input comes from the pins. They must also fail on summed_valid without reset in
# a stage whose reset comes straight from a pin, where a reset of one edge lets it through.
prove-survivors-bad:
	mkdir -p $(SURVIVORS)
	@echo "Bad input 1: small_wide[26] inverted in the shifted operand of the adder"
	@$(call expect_failure,$(call prove_survivor,shifted_bit,adder_shift,$(ADDER_RTL),mrx_fp32_add,clk,,,300, \
	    --combinational),$(SURVIVORS)/shifted_bit.log,the designs differ at a port)
	@echo "Bad input 2: exchange_valid of a stage without reset"
	@$(call expect_failure,$(call prove_survivor,exchange_valid,exchange_valid,$(STAGE_RTL),proof_reduce_stage,clk, \
	    reset_request_n,2,300),$(SURVIVORS)/exchange_valid.log,the designs differ at a port)
	@echo "Bad input 3: summed_valid without reset, in a stage whose reset may last one edge"
	@$(call expect_failure,$(call prove_survivor,short_reset,summed_valid,$(ADDER_RTL) rtl/mrx_reduce_stage.v, \
	    mrx_reduce_stage,clk,reset_n,2,300),$(SURVIVORS)/short_reset.log,the designs differ at a port)
	@echo "All three bad inputs failed as they should."

# Sign-off of every level and the hand-off views
# make signoff rebuilds both levels to GDS, runs the sign-off command on the tile and on the top, and then every check
# of the project's own. It goes on past a failed step, so that one run shows every miss, and fails at the end if any
# step failed. The tile's sign-off runs beside the top's flow, and the top's sign-off beside the own checks, once the
# tile's sign-off has written the netlist and parasitics that the checks across the hierarchy read. Each sign-off run
# takes SIGNOFF_THREADS threads.
.PHONY: signoff signoff-tile signoff-top own-checks handoff release-layouts

OWN_CHECKS := check-floorplan-tile check-floorplan-top check-scan-tile-final check-scan-top-final \
              check-four-state-final check-flat check-liberty check-partner-pins check-relays check-targets

# SIGNOFF_ARGS= leaves a run out of runs/signoff.csv.
SIGNOFF_ARGS ?= --record
SIGNOFF_THREADS ?= $(THREADS)

signoff-tile: gds views
	signoff run signoff/mrx_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-top: top-gds
	signoff run signoff/mrx_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

release-layouts: top-gds

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

signoff:
	failed=""; \
	$(MAKE) --no-print-directory -k -j2 signoff-tile release-layouts \
	    TOP_PLACE_VIEWS="$(TILE_VIEWS)/mrx_tile_ss.lib $(TILE_VIEWS)/mrx_tile_ff.lib" || failed="$$failed tile-or-layouts"; \
	$(MAKE) --no-print-directory -k -j2 signoff-top own-checks || failed="$$failed tops-and-own-checks"; \
	test -z "$$failed" || { echo "sign-off steps failed:$$failed"; exit 1; }

# Power by unit and kind
# make power-breakdown sums each level's sign-off power table (build/signoff/NAME/power) by unit and kind, with the
# tiles at the tile's own sign-off figure, into build/signoff/power_breakdown_LEVEL.txt.
.PHONY: power-breakdown

POWER_OUT := $(BUILD)/signoff

power-breakdown:
	python3 flow/common/power_breakdown.py --level tile --power $(POWER_OUT)/mrx_tile/power/instances.tsv \
	    --netlist $(POWER_OUT)/mrx_tile/layout/final.v > $(POWER_OUT)/power_breakdown_tile.txt
	python3 flow/common/power_breakdown.py --level top --power $(POWER_OUT)/mrx_top/power/instances.tsv \
	    --netlist $(POWER_OUT)/mrx_top/layout/final.v \
	    --tile-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	        $(POWER_OUT)/mrx_tile/report.json) > $(POWER_OUT)/power_breakdown_top.txt
	cat $(POWER_OUT)/power_breakdown_tile.txt $(POWER_OUT)/power_breakdown_top.txt

# Hand-off views
# make handoff RUN=NAME LAYOUT_COMMIT=COMMIT gathers the views of both levels into build/handoff, with a manifest of
# their sources and checksums, the run, the commit that the layout was built from, and every file that differs from
# that commit in the checkout (such as the run's record). Every input must exist before anything is copied, and the
# folder is replaced whole, so a failed gathering leaves the last complete hand-off in place.
.PHONY: top-views handoff-constraints

HANDOFF := $(BUILD)/handoff
RUN ?= unnamed
# The commit that the layout was built from, when the hand-off is gathered later on a checkout with the run's record
LAYOUT_COMMIT ?= HEAD

top-views: $(TOP)/views/mrx_top.lef

$(TOP)/views/mrx_top.lef: $(TOP)/final.odb flow/top/abstract.tcl
	mkdir -p $(@D) $(TOP)/logs
	$(top_env) RESULTS=$(TOP) VIEW=$@ $(call lay_out,flow/top/abstract.tcl,$(TOP)/logs/abstract.log)

# Constraints
# Each level's SDC of each mode, with the reference pins of its routed layout in place of sign-off's SDC
# procedures.
# Both corners are timed as in the checks across the hierarchy, so that the registers behind clock gates count.
TILE_HANDOFF_SDC := $(TILE_VIEWS)/mrx_tile.func.sdc $(TILE_VIEWS)/mrx_tile.shift.sdc
TOP_HANDOFF_SDC := $(TOP)/views/mrx_top.func.sdc $(TOP)/views/mrx_top.shift.sdc

# $(call handoff_sdc,DESIGN,NETLIST,SPEF,SS_LIBS,FF_LIBS,LOG): the hand-off copy of the one SDC among the prerequisites
handoff_sdc = SDC=$(firstword $(filter %.sdc,$^)) DESIGN=$(1) NETLIST=$(2) SPEF=$(3) SS_LIB_FILES="$(4)" FF_LIB_FILES="$(5)" OUT=$@ \
    $(STA) -no_splash -threads $(THREADS) -exit flow/common/handoff_sdc.tcl > $(6) 2>&1 || { tail -5 $(6); exit 1; }

handoff-constraints: $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)

$(TILE_VIEWS)/mrx_tile.%.sdc: constraints/mrx_tile.%.sdc $(TILE)/final.odb flow/common/handoff_sdc.tcl \
        $(HIER_SS_LIBS) $(HIER_FF_LIBS)
	mkdir -p $(@D)
	$(call handoff_sdc,mrx_tile,$(TILE)/final.v,$(TILE)/final.spef,$(HIER_SS_LIBS),$(HIER_FF_LIBS), \
	    $(TILE)/logs/handoff_$*_sdc.log)

$(TOP)/views/mrx_top.%.sdc: constraints/mrx_top.%.sdc $(TOP)/final.odb flow/common/handoff_sdc.tcl \
        $(HIER_SS_LIBS) $(HIER_FF_LIBS) $(TILE_VIEWS)/mrx_tile_ss.lib $(TILE_VIEWS)/mrx_tile_ff.lib
	mkdir -p $(@D)
	$(call handoff_sdc,mrx_top,$(TOP)/final.v,$(TOP)/final.spef,$(HIER_SS_LIBS) $(TILE_VIEWS)/mrx_tile_ss.lib, \
	    $(HIER_FF_LIBS) $(TILE_VIEWS)/mrx_tile_ff.lib,$(TOP)/logs/handoff_$*_sdc.log)

# Contents, each as its place in the hand-off and its source
HANDOFF_FILES := \
    mrx_tile/mrx_tile.gds:$(TILE)/final.gds \
    mrx_tile/mrx_tile.lef:$(TILE_VIEWS)/mrx_tile.lef \
    mrx_tile/mrx_tile.v:$(TILE)/final.v \
    mrx_tile/mrx_tile.spef:$(TILE)/final.spef \
    $(foreach corner,ss tt ff,mrx_tile/mrx_tile_$(corner).lib:$(TILE_VIEWS)/mrx_tile_$(corner).lib) \
    $(foreach sdc,$(TILE_HANDOFF_SDC),mrx_tile/$(notdir $(sdc)):$(sdc)) \
    mrx_top/mrx_top.gds:$(TOP)/final.gds \
    mrx_top/mrx_top.lef:$(TOP)/views/mrx_top.lef \
    mrx_top/mrx_top.v:$(TOP)/final.v \
    mrx_top/mrx_top.spef:$(TOP)/final.spef \
    $(foreach sdc,$(TOP_HANDOFF_SDC),mrx_top/$(notdir $(sdc)):$(sdc))

handoff: gds views $(TOP)/final.gds top-views handoff-constraints
	@missing=""; \
	for pair in $(HANDOFF_FILES); do test -s $${pair#*:} || missing="$$missing $${pair#*:}"; done; \
	test -z "$$missing" || { echo "hand-off inputs missing or empty:$$missing"; exit 1; }
	rm -rf $(HANDOFF).partial
	mkdir -p $(HANDOFF).partial/mrx_tile $(HANDOFF).partial/mrx_top
	commit=$$(git rev-parse --verify '$(LAYOUT_COMMIT)^{commit}') && \
	changed=$$({ git diff --name-only $$commit; git ls-files --others --exclude-standard; } | sort -u) && \
	{ echo "# Hand-off views of mrx_top and mrx_tile, written by make handoff at $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	  echo "# layout built from commit $$commit"; \
	  if test -z "$$changed"; then echo "# files changed since that commit: none"; \
	  else for file in $$changed; do echo "# changed since that commit: $$file"; done; fi; \
	  printf 'file\tbytes\tsha256\tsource\trun\tcommit\n'; \
	  for pair in $(HANDOFF_FILES); do \
	      file=$(HANDOFF).partial/$${pair%%:*}; \
	      cp $${pair#*:} $$file && size=$$(stat -c %s $$file) && sum=$$(sha256sum $$file | cut -d' ' -f1) || exit 1; \
	      printf '%s\t%s\t%s\t%s\t%s\t%s\n' $${pair%%:*} $$size $$sum $${pair#*:} '$(RUN)' $$commit; \
	  done; } > $(HANDOFF).partial/MANIFEST.txt
	rm -rf $(HANDOFF)
	mv $(HANDOFF).partial $(HANDOFF)
	@cat $(HANDOFF)/MANIFEST.txt
