# the layout checks read NETLIST as the synthesized netlist, so the scan check has a name of its own
SCAN_NETLIST ?= build/flow/results/asap7/ganga_cce/base/6_final.v
PYTHON ?= python3
SIM_WORK ?= build/sims
# the reset simulation's design and bench folder: A0's by default, C0's from own-checks-c0
RESET_DESIGN ?= design.json
RESET_TB ?= tb

.PHONY: scan-shift scan-shift-bad reset-sim reset-sim-bad

# trace and shift every scan chain of the netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SIM_WORK)/scan_shift

# the check must reject a cut chain link and a scan flop whose enable is held low
scan-shift-bad:
	mkdir -p $(SIM_WORK)/scan_bad
	$(PYTHON) tests/cases/scan_cut_link.py $(SCAN_NETLIST) $(SIM_WORK)/scan_bad/cut_link.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(SIM_WORK)/scan_bad/cut_link.v --work $(SIM_WORK)/scan_bad/cut_link \
	  > $(SIM_WORK)/scan_bad/cut_link.log 2>&1
	grep -q "breaks after" $(SIM_WORK)/scan_bad/cut_link.log
	$(PYTHON) tests/cases/scan_tied_enable.py $(SCAN_NETLIST) $(SIM_WORK)/scan_bad/tied_enable.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(SIM_WORK)/scan_bad/tied_enable.v --work $(SIM_WORK)/scan_bad/tied_enable \
	  > $(SIM_WORK)/scan_bad/tied_enable.log 2>&1
	grep -q "bits differ" $(SIM_WORK)/scan_bad/tied_enable.log

# four-state simulation of the RTL through both resets
reset-sim:
	$(PYTHON) scripts/reset_sim.py --design $(RESET_DESIGN) --tb $(RESET_TB) --work $(SIM_WORK)/reset_sim

# the check must reject a verdict queue whose count is not reset
reset-sim-bad:
	mkdir -p $(SIM_WORK)/reset_bad
	sed -E 's#^(--- a/|\+\+\+ b/)rtl/#\1$(filter-out ./,$(dir $(RESET_DESIGN)))rtl/#' tests/cases/reset_verdict_count.patch \
	  > $(SIM_WORK)/reset_bad/edit.patch
	! $(PYTHON) scripts/reset_sim.py --design $(RESET_DESIGN) --tb $(RESET_TB) --work $(SIM_WORK)/reset_bad \
	  --edit $(SIM_WORK)/reset_bad/edit.patch > $(SIM_WORK)/reset_bad/check.log 2>&1
	grep -q "verdict_valid is unknown" $(SIM_WORK)/reset_bad/check.log
