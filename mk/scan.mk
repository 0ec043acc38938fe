# Scan shift simulation

SCAN_BUILD ?= build/scan
SCAN_THREADS ?= 2
NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains_cts.txt

SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	--build $(SCAN_BUILD) --threads $(SCAN_THREADS)

.PHONY: scan-sim scan-sim-test

# shift every chain of the netlist
scan-sim:
	$(SCAN_SIM)

# the same, and two bad inputs that must fail
scan-sim-test:
	$(SCAN_SIM) --self-test
