# Scan shift simulation

NETLIST ?= $($(LEVEL)_DIR)/5_2_place.v
CHAN_NETLIST ?= $(CHAN_DIR)/5_2_place.v
SCAN_SIM_DIR ?= build/sim/scan_$(LEVEL)
# The chain reports come from the levels' stitch stage, whatever netlist is simulated
CHAIN_REPORT ?= $($(LEVEL)_DIR)/reports/5_scan_chains.rpt
CHAN_CHAIN_REPORT ?= $(CHAN_DIR)/reports/5_scan_chains.rpt
scan_sim_args = --out $(SCAN_SIM_DIR) $(LEVEL) $(NETLIST) $(if $(filter top,$(LEVEL)),$(CHAN_NETLIST)) \
                $(CHAIN_REPORT) $(if $(filter top,$(LEVEL)),$(CHAN_CHAIN_REPORT))

.PHONY: scan-sim scan-sim-bad
scan-sim:
	bash sim/scan_shift.sh $(scan_sim_args)

# The shift must fail on a copy of the netlist with two scan inputs swapped
scan-sim-bad:
	bash sim/scan_shift.sh --bad $(scan_sim_args)
