# Scan shift and reset simulations of the routed levels

.PHONY: scan-sim reset-sim

CHECKS := $(BUILD)/checks
PART_NETLIST ?= $(PART)/10_eco.v
TOP_NETLIST ?= $(TOP)/10_eco.v

# Every chain of the partition, then the top with the partition's netlist linked into its four instances,
# then the broken-chain case
scan-sim: $(PART)/10_eco.odb $(TOP)/10_eco.odb
	$(PYTHON) tools/scan_shift.py --build $(CHECKS) $(PART_NETLIST)
	$(PYTHON) tools/scan_shift.py --build $(CHECKS) $(TOP_NETLIST) $(PART_NETLIST)
	bash tests/cases/scan_shift/run.sh $(PART_NETLIST)

# Four-state reset simulation of each level, then the case with one reset removed
reset-sim: $(PART)/10_eco.odb $(TOP)/10_eco.odb
	$(PYTHON) tools/reset_sim.py --build $(CHECKS) $(PART_NETLIST)
	$(PYTHON) tools/reset_sim.py --build $(CHECKS) $(TOP_NETLIST) $(PART_NETLIST)
	bash tests/cases/reset_sim/run.sh $(PART_NETLIST)
