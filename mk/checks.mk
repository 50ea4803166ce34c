# Clock, crossing, flat timing and channel checks

STA ?= sta
CHECK_CORNERS ?= ss ff

# The tree stage by default, or TIMING_STAGE=final for the routed layout and its
# SPEF. A %corner% in a SPEF path stands for the corner.
TIMING_STAGE ?= 6_cts
CHECK_REPORTS ?= $($(LEVEL)_DIR)/reports
timing_final = $(filter final,$(TIMING_STAGE))
TIMING_DB ?= $(if $(timing_final),$($(LEVEL)_DIR)/final/txhm_$(LEVEL).odb,$($(LEVEL)_DIR)/$(TIMING_STAGE).odb)
TIMING_SPEF ?= $(if $(timing_final),$($(LEVEL)_DIR)/final/txhm_$(LEVEL).spef)
timing_on_tree = $(filter 6_% 7_% 8_% 9_% 10_% final,$(TIMING_STAGE))
CHECK_CHAN_VIEWS ?= $(if $(timing_on_tree),$(CHAN_FINAL_VIEWS),$(CHAN_START_VIEWS))
timing_env = $(STAGE_ENV) $($(LEVEL)_STAGE_ENV) TXHM_CHAN_VIEWS=$(CHECK_CHAN_VIEWS) \
             TXHM_CHECK_DB=$(TIMING_DB) TXHM_CHECK_SPEF=$(TIMING_SPEF) TXHM_CHECK_REPORTS=$(CHECK_REPORTS)

# Flat timing inputs
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final/txhm_top.v
FLAT_CHAN_NETLIST ?= $(CHAN_DIR)/final/txhm_chan.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/final/txhm_top.spef
FLAT_CHAN_SPEF ?= $(CHAN_DIR)/final/txhm_chan.spef
FLAT_REPORTS ?= $(TOP_DIR)/reports
flat_env = $(STAGE_ENV) $(top_STAGE_ENV) TXHM_CHAN_VIEWS=$(CHAN_FINAL_VIEWS) TXHM_FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           TXHM_FLAT_CHAN_NETLIST=$(FLAT_CHAN_NETLIST) TXHM_FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           TXHM_FLAT_CHAN_SPEF=$(FLAT_CHAN_SPEF) TXHM_CHECK_REPORTS=$(FLAT_REPORTS)

CHANNEL_DB ?= $(TOP_DIR)/$(CHECK_STAGE).odb
channel_env = $(STAGE_ENV) $(top_STAGE_ENV) TXHM_CHAN_VIEWS=$(CHECK_CHAN_VIEWS) TXHM_CHECK_DB=$(CHANNEL_DB) \
              TXHM_CHECK_REPORTS=$(FLAT_REPORTS)

openroad_check = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit
sta_check = $(STA) -threads $(THREADS) -no_init -no_splash -exit

# Run a check at each corner, showing its own lines. A run passes only when it
# exits cleanly and prints its PASS line.
# Arguments: name, log folder, environment, command
define run_corners
	@mkdir -p $(2); failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(2)/$(1)_$$corner.log; \
	  env $(3) TXHM_CHECK_CORNER=$$corner $(4) 2>&1 | tee $$log | grep --line-buffered "^$(1):"; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ] || ! grep -q "^$(1): PASS" $$log; then \
	    echo "$(1): FAIL at $$corner, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

# Run a check on a bad case at ss and require it to fail with each named fault.
# Its report goes beside the log, so that the good reports stay.
# Arguments: name, log file, environment, command, faults
define run_bad
	@mkdir -p $(dir $(2)); \
	env $(3) TXHM_CHECK_REPORTS=$(dir $(2)) TXHM_CHECK_CORNER=ss $(4) > $(2) 2>&1; status=$$?; \
	grep "^$(1): FAIL" $(2); \
	if [ $$status -eq 0 ]; then echo "$@: the check passed a bad case"; exit 1; fi; \
	for fault in $(5); do \
	  grep -q "^$(1): FAIL.*$$fault" $(2) || { echo "$@: fault '$$fault' not detected"; exit 1; }; \
	done; \
	echo "$@: every planted fault detected"
endef

.PHONY: check-clocks check-clocks-bad check-crossings check-crossings-bad
.PHONY: check-flat check-flat-bad check-channels check-channels-bad check-cells-final

check-clocks:
	$(call run_corners,clock_report,$(CHECK_REPORTS),$(timing_env),$(openroad_check) scripts/clock_report.tcl)

check-crossings:
	$(call run_corners,crossing_report,$(CHECK_REPORTS),$(timing_env),$(openroad_check) scripts/crossing_report.tcl)

check-flat:
	$(call run_corners,sta_flat,$(FLAT_REPORTS),$(flat_env),$(sta_check) scripts/sta_flat.tcl)
	$(call run_corners,sta_flat,$(FLAT_REPORTS)/shift,$(flat_env) TXHM_MODE=shift TXHM_SDC=$(TOP_SHIFT_SDC),$(sta_check) scripts/sta_flat.tcl)

check-channels:
	@mkdir -p $(FLAT_REPORTS)
	@set -o pipefail; env $(channel_env) $(openroad_check) scripts/check_channels.tcl 2>&1 \
	  | tee $(FLAT_REPORTS)/check_channels.log | grep "^check_channels:"

# A slowed clk_div4 leaf buffer, and a database that is not there
check-clocks-bad:
	$(call run_bad,clock_report,$(CHECK_REPORTS)/bad/clock_report_fault.log,$(timing_env) \
	  TXHM_CHECK_FAULT=tests/cases/check_clocks_bad.tcl,$(openroad_check) scripts/clock_report.tcl,"clk_div4 skew")
	$(call run_bad,clock_report,$(CHECK_REPORTS)/bad/clock_report_missing.log,$(timing_env) \
	  TXHM_CHECK_DB=$(CHECK_REPORTS)/bad/missing.odb,$(openroad_check) scripts/clock_report.tcl,"no database")

# Cut paths from clk_core to clk_div4, and a slow clk_div4 register feeding clk_core
check-crossings-bad:
	$(call run_bad,crossing_report,$(CHECK_REPORTS)/bad/crossing_report_fault.log,$(timing_env) \
	  TXHM_CHECK_FAULT=tests/cases/check_crossings_bad.tcl,$(openroad_check) scripts/crossing_report.tcl,\
	  "clk_core to clk_div4: [0-9]* wired registers untimed" "clk_div4 to clk_core setup slack -")

# A slow clock tree in u_chan2, a slow tree behind its clk_div2 gate in shift
# mode, a missing partition SPEF, and the top's SPEF given for the partitions
check-flat-bad:
	$(call run_bad,sta_flat,$(FLAT_REPORTS)/bad/sta_flat_fault.log,$(flat_env) \
	  TXHM_CHECK_FAULT=tests/cases/check_flat_bad.tcl,$(sta_check) scripts/sta_flat.tcl,"u_chan2 clk_core mean")
	$(call run_bad,sta_flat,$(FLAT_REPORTS)/bad/sta_flat_gated.log,$(flat_env) TXHM_MODE=shift \
	  TXHM_SDC=$(TOP_SHIFT_SDC) TXHM_CHECK_FAULT=tests/cases/check_flat_bad_gated.tcl,$(sta_check) scripts/sta_flat.tcl,\
	  "u_chan2 clk_scan insertion" "clk_scan skew over the hierarchy")
	$(call run_bad,sta_flat,$(FLAT_REPORTS)/bad/sta_flat_missing.log,$(flat_env) \
	  TXHM_FLAT_CHAN_SPEF=$(FLAT_REPORTS)/bad/missing.spef,$(sta_check) scripts/sta_flat.tcl,"no input")
	$(call run_bad,sta_flat,$(FLAT_REPORTS)/bad/sta_flat_wrong_spef.log,$(flat_env) \
	  TXHM_FLAT_CHAN_SPEF=$(FLAT_TOP_SPEF),$(sta_check) scripts/sta_flat.tcl,"loaded drivers without parasitics")

# A raised partition and a capture pair moved off its partition
check-channels-bad:
	$(call run_bad,check_channels,$(FLAT_REPORTS)/bad/check_channels_fault.log,$(channel_env) \
	  TXHM_CHECK_FAULT=tests/cases/check_channels_bad_top.tcl,$(openroad_check) scripts/check_channels.tcl,\
	  "middle_east channel" "capture_2 channel")

# Hold buffers of a level by path class, at FF on the routed layout, with the
# slack of each class before repair timed on the tree stage
.PHONY: check-hold-buffers check-hold-buffers-bad
check-hold-buffers:
	@mkdir -p $(CHECK_REPORTS)
	@set -o pipefail; env $(timing_env) TXHM_CHECK_CORNER=ff TXHM_HOLD_BEFORE=$($(LEVEL)_DIR)/6_1_cts.odb \
	  $(openroad_check) scripts/hold_buffers.tcl 2>&1 | tee $(CHECK_REPORTS)/hold_buffers.log | grep "^hold_buffers:"

# A hold buffer cut loose from its nets
check-hold-buffers-bad:
	$(call run_bad,hold_buffers,$(CHECK_REPORTS)/bad/hold_buffers_fault.log,$(timing_env) \
	  TXHM_CHECK_FAULT=tests/cases/hold_buffers_bad.tcl,$(openroad_check) scripts/hold_buffers.tcl,"fit no class")

# SLVT share of each level's final netlist, and of the chip with the partition
# netlist linked under its four instances
check-cells-final:
	@test -f $(FLAT_CHAN_NETLIST) || { echo "check-cells-final: FAIL, no $(FLAT_CHAN_NETLIST)"; exit 1; }
	@test -f $(FLAT_TOP_NETLIST) || { echo "check-cells-final: FAIL, no $(FLAT_TOP_NETLIST)"; exit 1; }
	$(PYTHON) scripts/cell_report.py $(FLAT_CHAN_NETLIST) --top txhm_chan
	$(PYTHON) scripts/cell_report.py $(FLAT_TOP_NETLIST) --top txhm_top
	$(PYTHON) scripts/cell_report.py <(cat $(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST)) --top txhm_top

# Crossing report document from the final layouts of both levels, and a report
# timed on estimated parasitics that the generator must refuse
.PHONY: doc-crossings doc-crossings-bad
CROSSING_RUN ?=
doc-crossings:
	@test -n "$(CROSSING_RUN)" || { echo "doc-crossings: set CROSSING_RUN to the run's name"; exit 1; }
	$(MAKE) check-crossings LEVEL=chan TIMING_STAGE=final
	$(MAKE) check-crossings LEVEL=top TIMING_STAGE=final
	$(PYTHON) scripts/crossing_doc.py --chan-reports $(CHAN_DIR)/reports --top-reports $(TOP_DIR)/reports \
	  --timing signoff/txhm_top.timing.toml --run $(CROSSING_RUN) --out doc/crossings.rst

doc-crossings-bad:
	@if $(PYTHON) scripts/crossing_doc.py --chan-reports tests/cases/crossing_doc_bad \
	    --top-reports tests/cases/crossing_doc_bad --timing signoff/txhm_top.timing.toml --run bad \
	    --out $(TMPDIR)/crossings_bad.rst; then \
	  echo "doc-crossings-bad: the generator accepted estimated parasitics"; exit 1; \
	else echo "doc-crossings-bad: refused as it must"; fi
