# Meiningen-TXHM implementation flow

SHELL := /bin/bash
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
THREADS ?= 8
export TMPDIR ?= /tmp

# Correlator lags per cycle, empty for the committed package
LAGS ?=

# Sources and constraints
CHAN_RTL ?= $(sort $(wildcard rtl/chan/*.sv))
CHAN_SDC ?= constraints/txhm_chan_func.sdc
CHAN_SHIFT_SDC ?= constraints/txhm_chan_shift.sdc
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/txhm_top_func.sdc
TOP_SHIFT_SDC ?= constraints/txhm_top_shift.sdc
COMMON_RTL := rtl/common/txhm_icg.sv rtl/common/txhm_clk_mux.sv \
              rtl/common/txhm_sync.sv rtl/common/txhm_rst_sync.sv

ifeq ($(LAGS),)
CHAN_DIR ?= build/txhm_chan
CHAN_PKG := rtl/common/txhm_pkg.sv
else
CHAN_DIR ?= build/txhm_chan/lags$(LAGS)
CHAN_PKG := $(CHAN_DIR)/src/txhm_pkg.sv
endif
TOP_DIR ?= build/txhm_top

# DFFHQx4 has no scan twin, and the platform overwrites this list from its own config.
# SLVT buffers are barred to hold the SLVT share under 28% of cells.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* BUFx*_ASAP7_75t_SL
SYNTH_ARGS ?= -noabc
ADDER_MAP ?=

RUN_STAGE := $(PYTHON) flow/run_stage.py
# Synthesis calls the platform flow's make by plain name, so that 'make -n'
# prints the stage instead of running it with a stale result
ORFS_MAKE := env -u MAKEFLAGS -u MAKELEVEL make
ORFS_VARS := FLOW_HOME=$(FLOW_HOME) TXHM_ROOT=$(CURDIR) NUM_CORES=$(THREADS) \
             DONT_USE_CELLS="$(DONT_USE)" TXHM_SYNTH_ARGS="$(SYNTH_ARGS)" \
             TXHM_ADDER_MAP="$(ADDER_MAP)"

.PHONY: help
help:
	@echo "Partition: chan-synth chan-floorplan chan-pdn chan-scan chan-global chan-place chan-cts chan-groute chan-route chan-eco chan-final chan-gds chan-views-start chan-views-final chan"
	@echo "Top:       top-synth top-floorplan top-pdn top-scan top-global top-place top-cts top-groute top-route top-eco top-final top-gds top"
	@echo "Checks:    ci-flow ci-top-flow check-flow check-floorplan check-cells (LEVEL=chan|top, CHECK_STAGE=5_1_global|5_2_place)"
	@echo "           check-flow-bad check-floorplan-bad check-cells-bad show that each check fails on a bad case"
	@echo "Scan:      scan-sim scan-sim-bad (LEVEL=chan|top NETLIST=... CHAN_NETLIST=...)"
	@echo "Variables: LAGS=2|4|8 synthesizes the partition with a build-time package copy"

# ---------------------------------------------------------------- partition

CHAN_ORFS := $(abspath $(CHAN_DIR))/orfs
CHAN_ORFS_RESULTS := $(CHAN_ORFS)/results/asap7/txhm_chan/base

$(CHAN_DIR)/src/txhm_pkg.sv: rtl/common/txhm_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/(parameter int LAGS_PER_CYCLE = )[0-9]+/\1$(LAGS)/' $< > $@
	grep -q "LAGS_PER_CYCLE = $(LAGS);" $@

.PHONY: chan-synth
chan-synth: $(CHAN_PKG)
	@mkdir -p $(CHAN_DIR)
	@$(RUN_STAGE) --name chan-synth --stamp $(CHAN_DIR)/1_synth.stamp \
	  --log $(CHAN_DIR)/logs/1_synth.log --output $(CHAN_DIR)/1_synth.v \
	  --input flow/txhm_chan/config.mk --input flow/txhm_chan/canonicalize.tcl --input flow/txhm_chan/fa_map.v \
	  --input $(CHAN_PKG) --input $(CHAN_SDC) \
	  $(foreach file,rtl/common/txhm_icg.sv $(CHAN_RTL),--input $(file)) \
	  --value="$(DONT_USE)" --value="$(SYNTH_ARGS)" --value="$(ADDER_MAP)" -- \
	  bash -c 'set -e; \
	    $(ORFS_MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/txhm_chan/config.mk) \
	      WORK_HOME=$(CHAN_ORFS) $(ORFS_VARS) TXHM_PKG=$(abspath $(CHAN_PKG)) \
	      TXHM_CHAN_RTL="$(abspath $(CHAN_RTL))" TXHM_CHAN_SDC=$(abspath $(CHAN_SDC)) clean_synth synth; \
	    cp $(CHAN_ORFS_RESULTS)/1_2_yosys.v $(CHAN_DIR)/1_synth.v; \
	    cp $(CHAN_ORFS_RESULTS)/1_synth.sdc $(CHAN_DIR)/1_synth.sdc'
	@$(PYTHON) scripts/cell_report.py $(CHAN_DIR)/1_synth.v --top txhm_chan \
	  | tee $(CHAN_DIR)/1_synth_cells.rpt

# OpenROAD stages: level prefix, stage database, script, inputs
CHAN_ENV := TXHM_BUILD=$(CHAN_DIR) TXHM_SETTINGS=flow/txhm_chan/settings.tcl TXHM_SDC=$(CHAN_SDC)
TOP_ENV = TXHM_BUILD=$(TOP_DIR) TXHM_SETTINGS=flow/txhm_top/settings.tcl TXHM_SDC=$(TOP_SDC) \
          TXHM_CHAN_VIEWS=$(CHAN_START_VIEWS)
STAGE_ENV := FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) TXHM_DONT_USE="$(DONT_USE)"

define openroad_stage
@$(RUN_STAGE) --name $(1)-$(2) --stamp $($(1)_DIR)/$(2).stamp --log $($(1)_DIR)/logs/$(2).log \
  --output $($(1)_DIR)/$(2).odb --input flow/common.tcl --input flow/txhm_$(1)/settings.tcl \
  --input $($(1)_SDC_FILE) --input flow/$(3) $(foreach file,$(4),--input $(file)) --value="$(5)" -- \
  env $(STAGE_ENV) $($(1)_STAGE_ENV) $(5) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/$(3)
endef
chan_DIR = $(CHAN_DIR)
chan_SDC_FILE = $(CHAN_SDC)
chan_STAGE_ENV = $(CHAN_ENV)
top_DIR = $(TOP_DIR)
top_SDC_FILE = $(TOP_SDC)
top_STAGE_ENV = $(TOP_ENV)

.PHONY: chan-floorplan chan-pdn chan-scan chan-global chan-place
chan-floorplan: chan-synth
	$(call openroad_stage,chan,2_floorplan,floorplan_chan.tcl,$(CHAN_DIR)/1_synth.v)

chan-pdn: chan-floorplan
	$(call openroad_stage,chan,3_pdn,pdn_chan.tcl,$(CHAN_DIR)/2_floorplan.odb)

chan-scan: chan-pdn
	$(call openroad_stage,chan,4_scan,scan_swap.tcl,$(CHAN_DIR)/3_pdn.odb)

chan-global: chan-scan
	$(call openroad_stage,chan,5_1_global,global_place.tcl,$(CHAN_DIR)/4_scan.odb flow/scan_stitch.tcl)

chan-place: chan-global
	$(call openroad_stage,chan,5_2_place,place.tcl,$(CHAN_DIR)/5_1_global.odb)
	@set -o pipefail; $(PYTHON) scripts/cell_report.py $(CHAN_DIR)/5_2_place.v --top txhm_chan \
	  | tee $(CHAN_DIR)/reports/5_2_place_cells.rpt

# Tree and setup repair at SS, then hold in sessions of one corner and mode: func
# at FF, shift at FF and SS, and func at SS, which also recovers setup
chan-cts: chan-place
	$(call openroad_stage,chan,6_1_cts,cts.tcl,$(CHAN_DIR)/5_2_place.odb flow/closure_common.tcl flow/txhm_chan/closure.tcl)
	$(call openroad_stage,chan,6_2_hold_ff,hold.tcl,$(CHAN_DIR)/6_1_cts.odb flow/closure_common.tcl flow/txhm_chan/closure.tcl,TXHM_MODE=func TXHM_CORNER=ff TXHM_STAGE_IN=6_1_cts TXHM_STAGE_OUT=6_2_hold_ff)
	$(call openroad_stage,chan,6_3_shift_ff,hold.tcl,$(CHAN_DIR)/6_2_hold_ff.odb $(CHAN_SHIFT_SDC) flow/closure_common.tcl flow/txhm_chan/closure.tcl,TXHM_SDC=$(CHAN_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ff TXHM_STAGE_IN=6_2_hold_ff TXHM_STAGE_OUT=6_3_shift_ff)
	$(call openroad_stage,chan,6_4_shift_ss,hold.tcl,$(CHAN_DIR)/6_3_shift_ff.odb $(CHAN_SHIFT_SDC) flow/closure_common.tcl flow/txhm_chan/closure.tcl,TXHM_SDC=$(CHAN_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ss TXHM_STAGE_IN=6_3_shift_ff TXHM_STAGE_OUT=6_4_shift_ss)
	$(call openroad_stage,chan,6_cts,hold.tcl,$(CHAN_DIR)/6_4_shift_ss.odb flow/closure_common.tcl flow/txhm_chan/closure.tcl,TXHM_MODE=func TXHM_CORNER=ss TXHM_STAGE_IN=6_4_shift_ss TXHM_STAGE_OUT=6_cts)

chan-groute: chan-cts
	$(call openroad_stage,chan,7_groute,groute.tcl,$(CHAN_DIR)/6_cts.odb flow/closure_common.tcl flow/txhm_chan/closure.tcl)

chan-route: chan-groute
	$(call openroad_stage,chan,8_route,route.tcl,$(CHAN_DIR)/7_groute.odb flow/closure_common.tcl flow/txhm_chan/closure.tcl)

# Hold at FF, shift-mode hold at FF and SS, then setup and hold at SS, on
# extracted parasitics; a session with nothing to repair copies its database.
# The sessions leave the nets they change unrouted, and the last one routes
# the block once if any was changed.
chan-eco: chan-route
	$(call openroad_stage,chan,9_1_eco_ff,eco.tcl,$(CHAN_DIR)/8_route.odb flow/closure_common.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/txhm_chan/closure.tcl,TXHM_MODE=func TXHM_CORNER=ff TXHM_STAGE_IN=8_route TXHM_STAGE_OUT=9_1_eco_ff)
	$(call openroad_stage,chan,9_2_eco_shift_ff,eco.tcl,$(CHAN_DIR)/9_1_eco_ff.odb $(CHAN_SHIFT_SDC) flow/closure_common.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/txhm_chan/closure.tcl,TXHM_SDC=$(CHAN_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ff TXHM_STAGE_IN=9_1_eco_ff TXHM_STAGE_OUT=9_2_eco_shift_ff)
	$(call openroad_stage,chan,9_3_eco_shift_ss,eco.tcl,$(CHAN_DIR)/9_2_eco_shift_ff.odb $(CHAN_SHIFT_SDC) flow/closure_common.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/txhm_chan/closure.tcl,TXHM_SDC=$(CHAN_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ss TXHM_STAGE_IN=9_2_eco_shift_ff TXHM_STAGE_OUT=9_3_eco_shift_ss)
	$(call openroad_stage,chan,9_eco,eco.tcl,$(CHAN_DIR)/9_3_eco_shift_ss.odb flow/closure_common.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/txhm_chan/closure.tcl,TXHM_MODE=func TXHM_CORNER=ss TXHM_STAGE_IN=9_3_eco_shift_ss TXHM_STAGE_OUT=9_eco TXHM_ECO_ROUTE=1)

.PHONY: chan-cts chan-groute chan-route chan-eco

chan-final: chan-eco
	$(call openroad_stage,chan,10_final,final.tcl,$(CHAN_DIR)/9_eco.odb flow/closure_common.tcl flow/txhm_chan/closure.tcl)

chan-gds: chan-final
	@$(RUN_STAGE) --name chan-gds --stamp $(CHAN_DIR)/11_gds.stamp --log $(CHAN_DIR)/logs/11_gds.log \
	  --output $(CHAN_DIR)/final/txhm_chan.gds --input flow/gds.sh --input $(CHAN_DIR)/final/txhm_chan.def -- \
	  env FLOW_HOME=$(FLOW_HOME) bash flow/gds.sh txhm_chan $(CHAN_DIR)/final

# Partition views, one corner a session so that no corner's delays leak into
# another. The top is built on the routed partition's views (final), so that its
# database holds the LEF it is signed off with and its tree is balanced to the
# views' clock insertion. CI places the top on views of the globally placed
# partition (5_1_global).
CHAN_START_SOURCE ?= final
CHAN_START_VIEWS = $(CHAN_DIR)/views_$(CHAN_START_SOURCE)
CHAN_FINAL_VIEWS = $(CHAN_DIR)/views_final
chan_view_stage_final = chan-final
chan_view_stage_6_cts = chan-cts
chan_view_stage_5_2_place = chan-place
chan_view_stage_5_1_global = chan-global
chan_view_inputs_final = $(CHAN_DIR)/final/txhm_chan.odb $(CHAN_DIR)/final/txhm_chan.spef
chan_view_inputs_6_cts = $(CHAN_DIR)/6_cts.odb
chan_view_inputs_5_2_place = $(CHAN_DIR)/5_2_place.odb
chan_view_inputs_5_1_global = $(CHAN_DIR)/5_1_global.odb

define chan_views
@for corner in ss tt ff; do \
  $(RUN_STAGE) --name chan-views-$(1)-$$corner --stamp $(CHAN_DIR)/views_$(1)/abstract_$$corner.stamp \
    --log $(CHAN_DIR)/logs/12_views_$(1)_$$corner.log --output $(CHAN_DIR)/views_$(1)/txhm_chan_$$corner.lib \
    --output $(CHAN_DIR)/views_$(1)/txhm_chan.lef \
    --input flow/common.tcl --input flow/txhm_chan/settings.tcl --input $(CHAN_SDC) \
    $(foreach file,flow/abstract.tcl flow/closure_common.tcl flow/txhm_chan/closure.tcl $(chan_view_inputs_$(1)),--input $(file)) -- \
    env $(STAGE_ENV) $(CHAN_ENV) TXHM_CORNER=$$corner TXHM_VIEW_SOURCE=$(1) \
    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/abstract.tcl || exit 1; \
done
endef

.PHONY: chan-final chan-gds chan-views-start chan-views-final
chan-views-start: $(chan_view_stage_$(CHAN_START_SOURCE))
	$(call chan_views,$(CHAN_START_SOURCE))

chan-views-final: chan-final
	$(call chan_views,final)

.PHONY: chan
chan: chan-gds chan-views-final

# ---------------------------------------------------------------- top

TOP_ORFS := $(abspath $(TOP_DIR))/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/txhm_top/base
chan_view_files = $(1)/txhm_chan.lef $(1)/txhm_chan_ss.lib $(1)/txhm_chan_tt.lib $(1)/txhm_chan_ff.lib
CHAN_VIEWS = $(call chan_view_files,$(CHAN_START_VIEWS))
CHAN_SIGNOFF_VIEWS = $(call chan_view_files,$(CHAN_FINAL_VIEWS))

.PHONY: top-synth
top-synth: chan-views-start
	@mkdir -p $(TOP_DIR)
	@$(RUN_STAGE) --name top-synth --stamp $(TOP_DIR)/1_synth.stamp \
	  --log $(TOP_DIR)/logs/1_synth.log --output $(TOP_DIR)/1_synth.v \
	  --input flow/txhm_top/config.mk --input rtl/common/txhm_pkg.sv --input $(TOP_SDC) \
	  $(foreach file,$(COMMON_RTL) $(TOP_RTL) $(CHAN_VIEWS),--input $(file)) \
	  --value="$(DONT_USE)" --value="$(SYNTH_ARGS)" --value="$(ADDER_MAP)" -- \
	  bash -c 'set -e; \
	    $(ORFS_MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/txhm_top/config.mk) \
	      WORK_HOME=$(TOP_ORFS) $(ORFS_VARS) TXHM_PKG=$(abspath rtl/common/txhm_pkg.sv) \
	      TXHM_CHAN_VIEWS=$(abspath $(CHAN_START_VIEWS)) TXHM_TOP_RTL="$(abspath $(TOP_RTL))" \
	      TXHM_TOP_SDC=$(abspath $(TOP_SDC)) clean_synth synth; \
	    cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_DIR)/1_synth.v; \
	    cp $(TOP_ORFS_RESULTS)/1_synth.sdc $(TOP_DIR)/1_synth.sdc'
	@$(PYTHON) scripts/cell_report.py $(TOP_DIR)/1_synth.v --top txhm_top --lef $(CHAN_START_VIEWS)/txhm_chan.lef \
	  | tee $(TOP_DIR)/1_synth_cells.rpt

.PHONY: top-floorplan top-pdn top-scan top-global top-place
top-floorplan: top-synth
	$(call openroad_stage,top,2_floorplan,floorplan_top.tcl,$(TOP_DIR)/1_synth.v $(CHAN_VIEWS))

top-pdn: top-floorplan
	$(call openroad_stage,top,3_pdn,pdn_top.tcl,$(TOP_DIR)/2_floorplan.odb $(CHAN_VIEWS))

top-scan: top-pdn
	$(call openroad_stage,top,4_scan,scan_swap.tcl,$(TOP_DIR)/3_pdn.odb $(CHAN_VIEWS))

top-global: top-scan
	$(call openroad_stage,top,5_1_global,global_place.tcl,$(TOP_DIR)/4_scan.odb flow/scan_stitch.tcl $(CHAN_VIEWS))

top-place: top-global
	$(call openroad_stage,top,5_2_place,place.tcl,$(TOP_DIR)/5_1_global.odb $(CHAN_VIEWS))
	@set -o pipefail; $(PYTHON) scripts/cell_report.py $(TOP_DIR)/5_2_place.v --top txhm_top --lef $(CHAN_START_VIEWS)/txhm_chan.lef \
	  | tee $(TOP_DIR)/reports/5_2_place_cells.rpt

# Tree and setup repair at SS, then hold in sessions of one corner and mode: func
# at FF, shift at FF and SS, and func at SS, which also recovers setup
top-cts: top-place chan-views-final
	$(call openroad_stage,top,6_1_cts,cts.tcl,$(TOP_DIR)/5_2_place.odb flow/closure_common.tcl flow/txhm_top/closure.tcl flow/txhm_top/cts_balance.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,6_2_hold_ff,hold.tcl,$(TOP_DIR)/6_1_cts.odb flow/closure_common.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_MODE=func TXHM_CORNER=ff TXHM_STAGE_IN=6_1_cts TXHM_STAGE_OUT=6_2_hold_ff TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,6_3_shift_ff,hold.tcl,$(TOP_DIR)/6_2_hold_ff.odb $(TOP_SHIFT_SDC) flow/closure_common.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_SDC=$(TOP_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ff TXHM_STAGE_IN=6_2_hold_ff TXHM_STAGE_OUT=6_3_shift_ff TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,6_4_shift_ss,hold.tcl,$(TOP_DIR)/6_3_shift_ff.odb $(TOP_SHIFT_SDC) flow/closure_common.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_SDC=$(TOP_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ss TXHM_STAGE_IN=6_3_shift_ff TXHM_STAGE_OUT=6_4_shift_ss TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,6_cts,hold.tcl,$(TOP_DIR)/6_4_shift_ss.odb flow/closure_common.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_MODE=func TXHM_CORNER=ss TXHM_STAGE_IN=6_4_shift_ss TXHM_STAGE_OUT=6_cts TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))

top-groute: top-cts
	$(call openroad_stage,top,7_groute,groute.tcl,$(TOP_DIR)/6_cts.odb flow/closure_common.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))

top-route: top-groute
	$(call openroad_stage,top,8_route,route.tcl,$(TOP_DIR)/7_groute.odb flow/closure_common.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))

# Hold at FF, shift-mode hold at FF and SS, then setup and hold at SS, on
# extracted parasitics; a session with nothing to repair copies its database.
# The sessions leave the nets they change unrouted, and the last one, which
# also mends slow clock pins and repairs shift hold to wider margins, routes
# the block once. A last session speeds the clock muxes' test-input chains,
# then slows data paths by threshold swaps, while shift hold at FF still
# fails on the routed parasitics, and the very last speeds paths under 10 ps
# of setup at SS by threshold swaps.
top-eco: top-route
	$(call openroad_stage,top,9_1_eco_ff,eco.tcl,$(TOP_DIR)/8_route.odb flow/closure_common.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_MODE=func TXHM_CORNER=ff TXHM_STAGE_IN=8_route TXHM_STAGE_OUT=9_1_eco_ff TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,9_2_eco_shift_ff,eco.tcl,$(TOP_DIR)/9_1_eco_ff.odb $(TOP_SHIFT_SDC) flow/closure_common.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_SDC=$(TOP_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ff TXHM_STAGE_IN=9_1_eco_ff TXHM_STAGE_OUT=9_2_eco_shift_ff TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,9_3_eco_shift_ss,eco.tcl,$(TOP_DIR)/9_2_eco_shift_ff.odb $(TOP_SHIFT_SDC) flow/closure_common.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_SDC=$(TOP_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ss TXHM_STAGE_IN=9_2_eco_shift_ff TXHM_STAGE_OUT=9_3_eco_shift_ss TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,9_eco,eco.tcl,$(TOP_DIR)/9_3_eco_shift_ss.odb flow/closure_common.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_MODE=func TXHM_CORNER=ss TXHM_STAGE_IN=9_3_eco_shift_ss TXHM_STAGE_OUT=9_eco TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,9_5_eco_final,txhm_top/eco_final.tcl,$(TOP_DIR)/9_eco.odb $(TOP_SHIFT_SDC) flow/closure_common.tcl flow/eco_route.tcl flow/txhm_top/closure.tcl flow/txhm_top/eco_clock_reach.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_SDC=$(TOP_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ff TXHM_STAGE_IN=9_eco TXHM_STAGE_OUT=9_5_eco_final TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,9_6_eco_chain,txhm_top/eco_chain_vt.tcl,$(TOP_DIR)/9_5_eco_final.odb $(TOP_SHIFT_SDC) flow/closure_common.tcl flow/eco_hold.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_SDC=$(TOP_SHIFT_SDC) TXHM_MODE=shift TXHM_CORNER=ff TXHM_STAGE_IN=9_5_eco_final TXHM_STAGE_OUT=9_6_eco_chain TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))
	$(call openroad_stage,top,9_7_eco_setup,txhm_top/eco_setup_vt.tcl,$(TOP_DIR)/9_6_eco_chain.odb flow/closure_common.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_MODE=func TXHM_CORNER=ss TXHM_STAGE_IN=9_6_eco_chain TXHM_STAGE_OUT=9_7_eco_setup TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))

top-final: top-eco
	$(call openroad_stage,top,10_final,final.tcl,$(TOP_DIR)/9_7_eco_setup.odb flow/closure_common.tcl flow/txhm_top/closure.tcl $(CHAN_SIGNOFF_VIEWS),TXHM_STAGE_IN=9_7_eco_setup TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS))

# The SRAM views have no layout, so their cells stay empty in the GDS
SRAM_LEFS := $(foreach sram,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
top-gds: top-final chan-gds
	@$(RUN_STAGE) --name top-gds --stamp $(TOP_DIR)/11_gds.stamp --log $(TOP_DIR)/logs/11_gds.log \
	  --output $(TOP_DIR)/final/txhm_top.gds --input flow/gds.sh --input $(TOP_DIR)/final/txhm_top.def \
	  --input $(CHAN_DIR)/final/txhm_chan.gds --input $(CHAN_FINAL_VIEWS)/txhm_chan.lef -- \
	  env FLOW_HOME=$(FLOW_HOME) GDS_ALLOW_EMPTY='fakeram.*' bash flow/gds.sh txhm_top $(TOP_DIR)/final \
	    $(CHAN_FINAL_VIEWS)/txhm_chan.lef $(SRAM_LEFS) $(CHAN_DIR)/final/txhm_chan.gds

.PHONY: top-cts top-groute top-route top-eco top-final top-gds top
top: top-gds

# ---------------------------------------------------------------- hand-off and sign-off

# Top views from the routed top, one corner a session like the partition's
TOP_FINAL_VIEWS = $(TOP_DIR)/views_final
.PHONY: top-views
top-views: top-gds
	@for corner in ss tt ff; do \
	  $(RUN_STAGE) --name top-views-final-$$corner --stamp $(TOP_FINAL_VIEWS)/abstract_$$corner.stamp \
	    --log $(TOP_DIR)/logs/12_views_final_$$corner.log --output $(TOP_FINAL_VIEWS)/txhm_top_$$corner.lib \
	    --output $(TOP_FINAL_VIEWS)/txhm_top.lef \
	    --input flow/common.tcl --input flow/txhm_top/settings.tcl --input $(TOP_SDC) \
	    $(foreach file,flow/abstract.tcl flow/closure_common.tcl flow/txhm_top/closure.tcl \
	      $(TOP_DIR)/final/txhm_top.odb $(TOP_DIR)/final/txhm_top.spef $(CHAN_SIGNOFF_VIEWS),--input $(file)) -- \
	    env $(STAGE_ENV) $(TOP_ENV) TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS) TXHM_CORNER=$$corner TXHM_VIEW_SOURCE=final \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/abstract.tcl || exit 1; \
	done

# Hand-off views of both levels. The partition's LEF and Liberty are the ones
# that the top was built and signed off with.
HANDOFF_DIR ?= build/handoff
.PHONY: handoff
handoff: chan top top-views
	@rm -rf $(HANDOFF_DIR)
	@for level in chan top; do \
	  design=txhm_$$level; dir=build/$$design; out=$(HANDOFF_DIR)/$$design; \
	  mkdir -p $$out || exit 1; \
	  for file in $$dir/final/$$design.gds $$dir/final/$$design.v $$dir/final/$${design}_pg.v \
	      $$dir/final/$$design.spef $$dir/final/$$design.def $$dir/views_final/$$design.lef \
	      $$dir/views_final/$${design}_ss.lib $$dir/views_final/$${design}_tt.lib $$dir/views_final/$${design}_ff.lib \
	      constraints/$${design}_func.sdc constraints/$${design}_shift.sdc; do \
	    cp $$file $$out/ || exit 1; \
	  done; \
	done
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: wrote $(HANDOFF_DIR)" && cat $(HANDOFF_DIR)/SHA256SUMS

# ---------------------------------------------------------------- checks

LEVEL ?= chan
CHECK_STAGE ?= 5_2_place
check_env = $(STAGE_ENV) $($(LEVEL)_STAGE_ENV) TXHM_CHECK_DB=$($(LEVEL)_DIR)/$(CHECK_STAGE).odb

.PHONY: check-floorplan check-floorplan-bad check-cells ci-flow
check-floorplan:
	env $(check_env) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-cells:
	$(PYTHON) scripts/cell_report.py $($(LEVEL)_DIR)/$(CHECK_STAGE).v --top txhm_$(LEVEL)

# The check must fail on the deliberately bad case, with each fault named
floorplan_faults_chan := "write-back: 1 of" "top routing layer" "scan:"
floorplan_faults_top := "macro pins off their tracks"
floorplan_bad_log = $($(LEVEL)_DIR)/logs/check_floorplan_bad.log
check-floorplan-bad:
	@env $(check_env) TXHM_CHECK_FAULT=tests/cases/floorplan_bad_$(LEVEL).tcl \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(floorplan_bad_log) 2>&1; status=$$?; \
	grep "check_floorplan: FAIL" $(floorplan_bad_log); \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi; \
	for fault in $(floorplan_faults_$(LEVEL)); do \
	  grep -q "FAIL.*$$fault" $(floorplan_bad_log) || \
	    { echo "check-floorplan-bad: fault '$$fault' not detected"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: every planted fault detected"

# The cell report must fail on a netlist with half of its cells in SLVT
.PHONY: check-cells-bad
check-cells-bad:
	@if $(PYTHON) scripts/cell_report.py tests/cases/slvt_heavy.v --top slvt_heavy; then \
	  echo "check-cells-bad: the SLVT limit passed a bad netlist"; exit 1; fi
	@echo "check-cells-bad: SLVT excess detected"

.PHONY: check-flow check-flow-bad
check-flow:
	env $(check_env) $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_flow.tcl

check-flow-bad:
	@env $(check_env) TXHM_CHECK_FAULT=tests/cases/flow_bad_chan.tcl \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_flow.tcl \
	  > $(CHAN_DIR)/logs/check_flow_bad.log 2>&1; status=$$?; \
	grep "check_flow: FAIL" $(CHAN_DIR)/logs/check_flow_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-flow-bad: the check passed a bad design"; exit 1; fi; \
	for fault in "constraints match nothing" "unconstrained endpoints" "macro bad_sram" "supply pins unconnected"; do \
	  grep -q "FAIL.*$$fault" $(CHAN_DIR)/logs/check_flow_bad.log || \
	    { echo "check-flow-bad: fault '$$fault' not detected"; exit 1; }; \
	done; \
	echo "check-flow-bad: every planted fault detected"

# Shift constraints of a level: every register must get a launching clock
# edge, and holding scan_mode at the port must fail the check
shift_sdc_chan = $(CHAN_SHIFT_SDC)
shift_sdc_top = $(TOP_SHIFT_SDC)
shift_bad_log = $($(LEVEL)_DIR)/logs/check_flow_shift_bad.log
.PHONY: check-flow-shift check-flow-shift-bad
check-flow-shift:
	env $(check_env) TXHM_SDC=$(shift_sdc_$(LEVEL)) TXHM_CHECK_MODE=shift \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_flow.tcl

check-flow-shift-bad:
	@mkdir -p $(dir $(shift_bad_log))
	@env $(check_env) TXHM_SDC=$(shift_sdc_$(LEVEL)) TXHM_CHECK_MODE=shift TXHM_CHECK_FAULT=tests/cases/flow_bad_shift.tcl \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_flow.tcl \
	  > $(shift_bad_log) 2>&1; status=$$?; \
	grep "check_flow: FAIL" $(shift_bad_log); \
	if [ $$status -eq 0 ]; then echo "check-flow-shift-bad: the check passed a bad case"; exit 1; fi; \
	grep -q "FAIL shift constraints: flow: registers left untimed" $(shift_bad_log) || \
	  { echo "check-flow-shift-bad: the untimed registers were not detected"; exit 1; }; \
	echo "check-flow-shift-bad: the untimed registers were detected"

# Partition through global placement, then the flow and floorplan checks, each also
# on its deliberately bad case
ci-flow: chan-global
	$(PYTHON) scripts/cell_report.py $(CHAN_DIR)/1_synth.v --top txhm_chan
	$(MAKE) --no-print-directory check-cells-bad
	$(MAKE) --no-print-directory check-flow LEVEL=chan CHECK_STAGE=5_1_global
	$(MAKE) --no-print-directory check-flow-shift LEVEL=chan CHECK_STAGE=5_1_global
	$(MAKE) --no-print-directory check-floorplan LEVEL=chan CHECK_STAGE=5_1_global
	$(MAKE) --no-print-directory check-flow-bad LEVEL=chan CHECK_STAGE=5_1_global
	$(MAKE) --no-print-directory check-flow-shift-bad LEVEL=chan CHECK_STAGE=5_1_global
	$(MAKE) --no-print-directory check-floorplan-bad LEVEL=chan CHECK_STAGE=5_1_global

# Top through placement on the partition's placement views, with the
# floorplan check and its bad case. The macro keep-outs hold only once the
# cells are legalized.
.PHONY: ci-top-flow
ci-top-flow: top-place
	$(MAKE) --no-print-directory check-flow-shift LEVEL=top CHECK_STAGE=5_2_place
	$(MAKE) --no-print-directory check-flow-shift-bad LEVEL=top CHECK_STAGE=5_2_place
	$(MAKE) --no-print-directory check-floorplan LEVEL=top CHECK_STAGE=5_2_place
	$(MAKE) --no-print-directory check-floorplan-bad LEVEL=top CHECK_STAGE=5_2_place

# ---------------------------------------------------------------- pictures

PICTURE_STAGE ?= 10_final
TOP_PICTURE_STAGE ?= 10_final
.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen TXHM_PICTURE_DB=build/txhm_top/$(TOP_PICTURE_STAGE).odb TXHM_PICTURE_PNG=doc/layout_top.png TXHM_PICTURE_UM=0.6 \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen TXHM_PICTURE_DB=build/txhm_chan/$(PICTURE_STAGE).odb TXHM_PICTURE_PNG=doc/layout_chan.png TXHM_PICTURE_UM=0.3 \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/layout_picture.tcl

# ---------------------------------------------------------------- own checks

-include $(sort $(wildcard mk/*.mk))

# Rebuild both levels to GDS, run the sign-off command on each and every own check
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# ---------------------------------------------------------------- CI

.PHONY: ci
ci:
	bash scripts/ci.sh
