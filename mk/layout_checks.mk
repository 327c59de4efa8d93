ODB ?= build/flow/results/asap7/ganga_cce/base/6_final.odb
OPENROAD ?= openroad
PLACED_ODB ?= $(dir $(ODB))3_place.odb
NETLIST ?= $(dir $(ODB))1_2_yosys.v
LAYOUT_LOGS ?= build/layout_checks

# Extracted parasitics of the final database. Set SPEF empty to time a database without them on
# placement estimates.
SPEF ?= $(ODB:.odb=.spef)

LAYOUT_PYTHON = $(OPENROAD) -python -no_splash -exit
LAYOUT_TCL = $(OPENROAD) -threads 4 -no_init -no_splash -exit

.PHONY: layout-checks layout-checks-bad check-utilization check-slvt check-spares check-clock-tree \
  check-utilization-bad check-slvt-bad check-spares-bad check-clock-tree-bad check-ir check-ir-bad

layout-checks: check-utilization check-slvt check-spares check-clock-tree check-ir

layout-checks-bad: check-utilization-bad check-slvt-bad check-spares-bad check-clock-tree-bad check-ir-bad

$(LAYOUT_LOGS):
	mkdir -p $@

# utilization at placement within 52 +- 2%, and at the final database
check-utilization:
	$(LAYOUT_PYTHON) scripts/check_utilization.py --placed $(PLACED_ODB) --final $(ODB)

# SLVT share of the final database and of the synthesized netlist
check-slvt:
	$(LAYOUT_PYTHON) scripts/check_slvt.py --odb $(ODB)
	$(LAYOUT_PYTHON) scripts/check_slvt.py --verilog $(NETLIST)

# spare count, spread, and spare flops on clock leaves and chains
check-spares:
	$(LAYOUT_PYTHON) scripts/check_spares.py --odb $(ODB)

# insertion delay, skew and port registers at SS
check-clock-tree:
	ODB=$(ODB) SPEF=$(SPEF) $(LAYOUT_TCL) scripts/check_clock_tree.tcl

# Static IR drop of each rail with the specification's macro powers and the bump model, at most 2%. Sign-off's ir
# check takes each macro's power from its view, which is above the specification's figure for every macro, so this
# check gives the drop at the budget's own powers.
check-ir: | $(LAYOUT_LOGS)
	RESULTS=$(dir $(ODB)) ODB=$(ODB) REPORT=$(abspath $(LAYOUT_LOGS))/ir.rpt \
	  $(OPENROAD) -no_init -no_splash -exit flow/ir.tcl > $(LAYOUT_LOGS)/ir.log 2>&1
	python3 scripts/check_ir.py $(LAYOUT_LOGS)/ir.log

# Each bad target passes only when its check fails on the bad input for the reason that the input holds.
check-utilization-bad: | $(LAYOUT_LOGS)
	! $(LAYOUT_PYTHON) scripts/check_utilization.py --placed $(PLACED_ODB) \
	  --edit tests/cases/layout_utilization_bad.json > $(LAYOUT_LOGS)/utilization_bad.log 2>&1
	grep -q "^utilization: placed utilization .* lies outside" $(LAYOUT_LOGS)/utilization_bad.log
	grep -q "^utilization FAIL" $(LAYOUT_LOGS)/utilization_bad.log

check-slvt-bad: | $(LAYOUT_LOGS)
	! $(LAYOUT_PYTHON) scripts/check_slvt.py --odb $(ODB) --edit tests/cases/layout_slvt_bad.json \
	  > $(LAYOUT_LOGS)/slvt_bad.log 2>&1
	grep -q "^slvt: SLVT share .* is above 35%" $(LAYOUT_LOGS)/slvt_bad.log
	! $(LAYOUT_PYTHON) scripts/check_slvt.py --verilog tests/cases/layout_slvt_bad.v \
	  > $(LAYOUT_LOGS)/slvt_bad_netlist.log 2>&1
	grep -q "^slvt: 4 of 7 cells are SLVT" $(LAYOUT_LOGS)/slvt_bad_netlist.log
	grep -q "^slvt FAIL" $(LAYOUT_LOGS)/slvt_bad_netlist.log

check-spares-bad: | $(LAYOUT_LOGS)
	! $(LAYOUT_PYTHON) scripts/check_spares.py --odb $(ODB) --edit tests/cases/layout_spares_bad.json \
	  > $(LAYOUT_LOGS)/spares_bad.log 2>&1
	grep -q "fewer than 1000" $(LAYOUT_LOGS)/spares_bad.log
	grep -q "hold no spare gate: .*tile 3,4 at" $(LAYOUT_LOGS)/spares_bad.log
	grep -q "spare_flop_5 is not on a clock leaf" $(LAYOUT_LOGS)/spares_bad.log
	grep -q "spare_flop_9 is not on a scan chain" $(LAYOUT_LOGS)/spares_bad.log

check-clock-tree-bad: | $(LAYOUT_LOGS)
	! ODB=$(ODB) SPEF=$(SPEF) EDIT=tests/cases/layout_clock_tree_bad.tcl $(LAYOUT_TCL) scripts/check_clock_tree.tcl \
	  > $(LAYOUT_LOGS)/clock_tree_bad.log 2>&1
	grep -q "no clock arrival, such as spare_flop_3/CLK" $(LAYOUT_LOGS)/clock_tree_bad.log
	grep -q "worst +[0-9.]* ps from the mean at late_register" $(LAYOUT_LOGS)/clock_tree_bad.log
	grep -q "^clock_tree FAIL" $(LAYOUT_LOGS)/clock_tree_bad.log

check-ir-bad: | $(LAYOUT_LOGS)
	! python3 scripts/check_ir.py tests/cases/ir_drop_bad.log > $(LAYOUT_LOGS)/ir_bad.log 2>&1
	grep -q "^ir: VSS drop 2.31% is above 2%" $(LAYOUT_LOGS)/ir_bad.log
	grep -q "^ir FAIL" $(LAYOUT_LOGS)/ir_bad.log
