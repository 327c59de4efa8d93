# Revision C0's hand-off: its views, its own checks, its whole sign-off run and its release bars, as A0's and
# B1's in the Makefile. C0 ships as the flow variant of its port clock stage, the last after the ECO.
C0_VARIANT = port
C0_FINAL = $(C0_FLOW)/results/asap7/ganga_cce/$(C0_VARIANT)
C0_LAYOUT_LOGS = build/layout_checks_c0
C0_SIM_WORK = build/sims_c0

.PHONY: views-c0 own-checks-c0 abstract-check-c0 signoff-c0 release-c0 c0-power c0-layout-picture

views-c0: c0
	$(MAKE) -j 1 --no-print-directory views VARIANT=c0

# utilization, SLVT share, spare cells, clock tree and drop on C0's database, scan shift through its netlist's
# chains and the four-state reset simulation of its RTL, each with its bad input
own-checks-c0: c0 c0-src
	$(MAKE) -j 1 --no-print-directory layout-checks layout-checks-bad scan-shift scan-shift-bad reset-sim reset-sim-bad \
	  ODB=$(C0_FINAL)/6_final.odb PLACED_ODB=$(C0_RESULTS)/3_place.odb NETLIST=$(C0_RESULTS)/1_2_yosys.v \
	  SCAN_NETLIST=$(C0_FINAL)/6_final.v LAYOUT_LOGS=$(C0_LAYOUT_LOGS) SIM_WORK=$(C0_SIM_WORK) \
	  RESET_DESIGN=$(C0_SOURCE)/design.json RESET_TB=$(C0_SOURCE)/tb

# C0's abstract against A0's committed one, in size, pins and layers
abstract-check-c0: views-c0
	$(MAKE) -j 1 --no-print-directory abstract-check ABSTRACT=build/views/c0/ganga_cce.lef REFERENCE=views/a0/ganga_cce.lef

signoff-c0: c0 views-c0
	signoff run signoff/ganga_cce_c0.toml -D variant=$(C0_VARIANT) -j $(SIGNOFF_JOBS) --record --out build/signoff-c0

release-c0: signoff-c0
	signoff run signoff/ganga_cce_c0.toml -D variant=$(C0_VARIANT) -j $(SIGNOFF_JOBS) --release --out build/signoff-release-c0

# A0 against C0 by macro group, clock tree, registers and logic, from both whole sign-off runs' power checks, with
# the workload's access rates of C0's clock-count test
c0-power: signoff-a0 signoff-c0 c0-clock-count
	python3 scripts/power_groups.py --power A0=build/signoff/power/instances.tsv \
	  --power C0=build/signoff-c0/power/instances.tsv --rates $(C0_TESTS)/clock_rates.txt | tee build/c0_power.rst

# the README's picture of C0's final layout with its clock
c0-layout-picture: c0
	$(PYTHON_EXE) flow/picture.py --clock $(C0_FINAL)/6_final.def runs/layout_c0.png

# scan hops whose capturing flop is clocked later at FF than its launching one, on C0's final database
.PHONY: c0-scan-hops
c0-scan-hops: c0
	ODB=$(C0_FINAL)/6_final.odb SPEF=$(C0_FINAL)/6_final.spef SDC=$(C0_FLOW)/flow.sdc LIST=25 \
	  $(OPENROAD) -threads 2 -no_init -no_splash -exit scripts/scan_hops.tcl | grep "^scan hops"
