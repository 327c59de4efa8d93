# metal-only revision B1 as a flow variant of its own
B1_RESULTS = $(WORK)/results/asap7/ganga_cce/b1
B1_KEY := $(subst /,-,$(notdir $(A0_STAMP)))-$(call hash,flow/b1.tcl flow/b1_landings.tcl flow/b1_check.tcl flow/b1_scratch.tcl $(SCRATCH_ROUTE) flow/corners.tcl)
B1_INPUTS = ODB=$(A0_RESULTS)/6_final.odb SDC=$(WORK)/flow.sdc SPEF=$(A0_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) THREADS=$(NUM_CORES)

.PHONY: b1 b1-dry-run b1-dry-run-bad

b1: $(STAMPS)/b1-$(B1_KEY)
$(STAMPS)/b1-$(B1_KEY): $(A0_STAMP) $(WORK)/flow.sdc
	rm -f $(STAMPS)/b1-*
	mkdir -p $(B1_RESULTS) build
	$(B1_INPUTS) OUTPUT=$(B1_RESULTS)/6_1_fill.odb NETLIST=$(B1_RESULTS)/6_1_fill.v \
	  ROUTE_SPEF=$(WORK)/b1_route.spef DRC_REPORT=$(WORK)/b1_drc.rpt REPORT=$(WORK)/b1_timing.rpt \
	  $(ECO_LOCK) $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/b1.tcl | tee $(WORK)/b1.log
	cp $(RESULTS)/6_final.sdc $(B1_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=b1 do-6_report do-gds
	touch $@

# the spares, inputs and clock arrivals that the script would take, and the changed paths before routing
b1-dry-run: a0
	$(B1_INPUTS) DRY_RUN=1 $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/b1.tcl | tee $(WORK)/b1_dry_run.log

# the frozen check must reject a moved cell, an added cell and a spare flop taken off its clock leaf
b1-dry-run-bad: a0
	! $(B1_INPUTS) DRY_RUN=1 EDIT=tests/cases/b1_frozen_bad.tcl \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/b1.tcl > $(WORK)/b1_dry_run_bad.log 2>&1
	grep -q "b1_extra_buffer added" $(WORK)/b1_dry_run_bad.log
	grep -q "rx_drop.* was SDFHx1" $(WORK)/b1_dry_run_bad.log
	grep -q "/CLK moved from net" $(WORK)/b1_dry_run_bad.log

# The frozen check's exceptions in B1's sign-off configuration: the nets whose M1 drawing the B1 build changed,
# written by flow/b1.tcl. b1-except rewrites the list; b1-except-check fails when it differs from the build's.
.PHONY: b1-except b1-except-check b1-except-bad
b1-except: b1
	python3 scripts/b1_frozen_except.py --nets $(WORK)/b1_m1_nets.txt --config signoff/ganga_cce_b1.toml

b1-except-check: b1
	python3 scripts/b1_frozen_except.py --nets $(WORK)/b1_m1_nets.txt --config signoff/ganga_cce_b1.toml --check

# the comparison must reject a list that differs from the configuration's
b1-except-bad:
	mkdir -p $(WORK)
	printf 'b1_no_such_net\n' > $(WORK)/b1_m1_nets_bad.txt
	! python3 scripts/b1_frozen_except.py --nets $(WORK)/b1_m1_nets_bad.txt --config signoff/ganga_cce_b1.toml --check \
	  > $(WORK)/b1_except_bad.log 2>&1
	grep -q "differ from the 1 nets" $(WORK)/b1_except_bad.log

# B1's route check (route_check in flow/b1_landings.tcl, the B1 build's last step) again on a finished B1 database,
# by default the built one with the nets that its build changed; it fails when a marker stands. On run r11's B1
# database (release 1.0, commit 81f258c) with the nets whose wires differ from its A0 (tests/cases/b1_r11_changed_nets.txt):
#   make b1-route-check B1_CHECK_ODB=build/flow/results/asap7/ganga_cce/b1/6_final.odb B1_CHECK_NAMES=tests/cases/b1_r11_changed_nets.txt
# it must report the corner-spacing marker of u_limiter/u_crossbar/net8062 that sign-off found there.
B1_CHECK_ODB ?= $(B1_RESULTS)/6_final.odb
B1_CHECK_NAMES ?= $(WORK)/b1_check_nets.txt
.PHONY: b1-route-check
b1-route-check:
	mkdir -p $(WORK)/b1_route_check
	ODB=$(abspath $(B1_CHECK_ODB)) NAMES=$(abspath $(B1_CHECK_NAMES)) LABEL=b1_route_check WORK=$(WORK)/b1_route_check \
	  THREADS=$(NUM_CORES) $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/b1_route_check.tcl \
	  | tee $(WORK)/b1_route_check.log
