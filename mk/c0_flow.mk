# Revision C0's flow, in a work folder of its own, from the sources that make c0-src writes. Each stage is keyed
# on the content of its inputs as in A0's flow, with C0's own scripts where C0 differs.
C0_FLOW = $(CURDIR)/$(C0_WORK)/flow
C0_RESULTS = $(C0_FLOW)/results/asap7/ganga_cce/base
C0_STAMPS = $(C0_FLOW)/stamps
# C0's thread counts are pinned, since a stage repeats exactly only at a fixed count: 4 up to the clock tree
# (run r15's trials) and 10 from global routing on, as A0.
C0_CORES = 4
C0_ROUTE_CORES = 10
C0_RTL_KEY = $(call hash,eco/c0/rtl.patch eco/c0/design.py eco/b1/rtl.patch $(RTL_FILES))
C0_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/c0_config.mk \
  WORK_HOME=$(C0_FLOW) \
  NUM_CORES=$(C0_CORES) \
  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join("$(CURDIR)/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(C0_SOURCE)/design.json)"

C0_SYNTH_KEY := $(C0_RTL_KEY)-$(call hash,constraints/func.sdc flow/config.mk flow/c0_config.mk)
C0_FLOORPLAN_KEY := $(C0_SYNTH_KEY)-$(call hash,flow/floorplan.mk flow/core_size.tcl flow/macros.tcl flow/pdn.tcl flow/post_floorplan.tcl flow/ties.tcl flow/scan_swap.tcl)
C0_PLACE_KEY := $(C0_FLOORPLAN_KEY)-$(call hash,flow/c0_pins.tcl views/a0/ganga_cce.lef flow/c0_post_global_place.tcl flow/spares.tcl)
C0_REPAIR_KEY := $(C0_PLACE_KEY)-$(call hash,flow/place_repair.tcl constraints/func.sdc)

.PHONY: c0-synth c0-floorplan c0-place c0-place-repair

c0-synth: $(C0_STAMPS)/synth-$(C0_SYNTH_KEY)
c0-floorplan: $(C0_STAMPS)/floorplan-$(C0_FLOORPLAN_KEY)
c0-place: $(C0_STAMPS)/place-$(C0_PLACE_KEY)
c0-place-repair: $(C0_STAMPS)/place-repair-$(C0_REPAIR_KEY)

$(C0_FLOW)/flow.sdc: $(WORK)/flow.sdc
	mkdir -p $(C0_FLOW)
	cmp -s $< $@ || cp $< $@

$(C0_STAMPS)/synth-$(C0_SYNTH_KEY): $(C0_FLOW)/flow.sdc
	$(MAKE) --no-print-directory c0-src
	rm -f $(C0_STAMPS)/synth-*
	$(C0_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	python3 scripts/cell_count.py $(C0_RESULTS)/1_2_yosys.v | tee $(C0_FLOW)/cell_count.txt
	mkdir -p $(C0_STAMPS)
	touch $@

$(C0_STAMPS)/floorplan-$(C0_FLOORPLAN_KEY): $(C0_STAMPS)/synth-$(C0_SYNTH_KEY)
	rm -f $(C0_STAMPS)/floorplan-*
	SYNTH_ODB=$(C0_RESULTS)/1_synth.odb CORE_AREA="$(shell sed -n 's/^export CORE_AREA = //p' flow/floorplan.mk)" \
	  CORE_UTILIZATION_LIMIT=0.53 $(OPENROAD) -no_init -no_splash -exit flow/core_size.tcl
	$(C0_ORFS) do-floorplan
	touch $@

$(C0_STAMPS)/place-$(C0_PLACE_KEY): $(C0_STAMPS)/floorplan-$(C0_FLOORPLAN_KEY)
	rm -f $(C0_STAMPS)/place-*
	$(C0_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(C0_STAMPS)/place-repair-$(C0_REPAIR_KEY): $(C0_STAMPS)/place-$(C0_PLACE_KEY)
	rm -f $(C0_STAMPS)/place-repair-*
	ODB=$(C0_RESULTS)/3_place.odb OUTPUT=$(C0_RESULTS)/3_place_repaired.odb \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/place_repair.tcl | tee $(C0_FLOW)/place_repair.log
	touch $@

# clock tree with the macro gates, then scan chains leaf by leaf and repair at both corners
C0_TREE_KEY := $(C0_REPAIR_KEY)-$(call hash,flow/c0_cts.tcl flow/c0_macro_clock_a0.txt flow/corners.tcl)
C0_CTS_KEY := $(C0_TREE_KEY)-$(call hash,flow/c0_cts_repair.tcl flow/c0_scan_stitch.tcl scripts/hold_classes.tcl)
C0_ROUTE_KEY := $(C0_CTS_KEY)
C0_FINAL_KEY := $(C0_ROUTE_KEY)
C0_ECO_RESULTS = $(C0_FLOW)/results/asap7/ganga_cce/eco
C0_ECO_KEY := $(C0_FINAL_KEY)-$(call hash,flow/eco.tcl flow/vt_swap.tcl flow/extract_copy.tcl $(SCRATCH_ROUTE) constraints/func.sdc)

# C0's late port registers onto clock buffers of their own, on the ECO stage's routed database
# (flow/c0_port_clock.tcl); C0 ships as this stage's flow variant
C0_PORT_RESULTS = $(C0_FLOW)/results/asap7/ganga_cce/port
C0_PORT_KEY := $(C0_ECO_KEY)-$(call hash,flow/c0_port_clock.tcl scripts/port_registers.tcl)

.PHONY: c0-tree c0-cts c0-route c0-final c0-eco c0 hold-classes

c0-tree: $(C0_STAMPS)/tree-$(C0_TREE_KEY)
c0-cts: $(C0_STAMPS)/cts-$(C0_CTS_KEY)
c0-route: $(C0_STAMPS)/route-$(C0_ROUTE_KEY)
c0-final: $(C0_STAMPS)/final-$(C0_FINAL_KEY)
c0-eco: $(C0_STAMPS)/eco-$(C0_ECO_KEY)
c0: $(C0_STAMPS)/port-$(C0_PORT_KEY)

$(C0_STAMPS)/tree-$(C0_TREE_KEY): $(C0_STAMPS)/place-repair-$(C0_REPAIR_KEY) $(C0_FLOW)/flow.sdc
	rm -f $(C0_STAMPS)/tree-*
	ODB=$(C0_RESULTS)/3_place_repaired.odb SDC=$(C0_FLOW)/flow.sdc OUTPUT_TREE=$(C0_RESULTS)/4_1_cts.odb \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -threads $(C0_CORES) -no_init -no_splash -exit flow/c0_cts.tcl | tee $(C0_FLOW)/tree.log
	touch $@

$(C0_STAMPS)/cts-$(C0_CTS_KEY): $(C0_STAMPS)/tree-$(C0_TREE_KEY)
	rm -f $(C0_STAMPS)/cts-*
	ODB=$(C0_RESULTS)/4_1_cts.odb SDC=$(C0_FLOW)/flow.sdc OUTPUT=$(C0_RESULTS)/4_cts.odb \
	  OUTPUT_SDC=$(C0_RESULTS)/4_cts.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -threads $(C0_CORES) -no_init -no_splash -exit flow/c0_cts_repair.tcl | tee $(C0_FLOW)/cts.log
	touch $@

$(C0_STAMPS)/route-$(C0_ROUTE_KEY): $(C0_STAMPS)/cts-$(C0_CTS_KEY)
	rm -f $(C0_STAMPS)/route-*
	mkdir -p build
	$(C0_ORFS) NUM_CORES=$(C0_ROUTE_CORES) do-5_1_grt
	$(ROUTE_LOCK) $(C0_ORFS) NUM_CORES=$(C0_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(C0_STAMPS)/final-$(C0_FINAL_KEY): $(C0_STAMPS)/route-$(C0_ROUTE_KEY)
	rm -f $(C0_STAMPS)/final-*
	$(C0_ORFS) NUM_CORES=$(C0_ROUTE_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

$(C0_STAMPS)/eco-$(C0_ECO_KEY): $(C0_STAMPS)/final-$(C0_FINAL_KEY) $(C0_FLOW)/flow.sdc
	rm -f $(C0_STAMPS)/eco-*
	mkdir -p $(C0_ECO_RESULTS) build
	ODB=$(C0_RESULTS)/6_final.odb SDC=$(C0_FLOW)/flow.sdc SPEF=$(C0_RESULTS)/6_final.spef \
	  ROUTE_DRC=$(C0_FLOW)/reports/asap7/ganga_cce/base/5_route_drc.rpt DRC_REPORT=$(C0_FLOW)/eco_drc.rpt \
	  OUTPUT=$(C0_ECO_RESULTS)/6_1_fill.odb THREADS=$(C0_ROUTE_CORES) FLOW_HOME=$(FLOW_HOME) \
	  $(ECO_LOCK) $(OPENROAD) -threads $(C0_ROUTE_CORES) -no_init -no_splash -exit flow/eco.tcl | tee $(C0_FLOW)/eco.log
	cp $(C0_RESULTS)/6_final.sdc $(C0_ECO_RESULTS)/6_1_fill.sdc
	$(C0_ORFS) NUM_CORES=$(C0_ROUTE_CORES) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

$(C0_STAMPS)/port-$(C0_PORT_KEY): $(C0_STAMPS)/eco-$(C0_ECO_KEY) $(C0_FLOW)/flow.sdc
	rm -f $(C0_STAMPS)/port-*
	mkdir -p $(C0_PORT_RESULTS) $(C0_FLOW)/port build
	ODB=$(C0_ECO_RESULTS)/6_final.odb SPEF=$(C0_ECO_RESULTS)/6_final.spef SDC=$(C0_FLOW)/flow.sdc \
	  DRC_REPORT=$(C0_FLOW)/port/port_drc.rpt OUTPUT=$(C0_PORT_RESULTS)/6_1_fill.odb THREADS=$(C0_ROUTE_CORES) \
	  FLOW_HOME=$(FLOW_HOME) $(ECO_LOCK) $(OPENROAD) -threads $(C0_ROUTE_CORES) -no_init -no_splash -exit \
	  flow/c0_port_clock.tcl | tee $(C0_FLOW)/port.log
	cp $(C0_RESULTS)/6_final.sdc $(C0_PORT_RESULTS)/6_1_fill.sdc
	$(C0_ORFS) NUM_CORES=$(C0_ROUTE_CORES) FLOW_VARIANT=port do-6_report do-gds
	touch $@

# A0's macro clock arrivals on its tree database, early at FF and late at SS, which C0's tree must not come after
# at FF. The file is committed; this target writes it again.
.PHONY: c0-macro-reference
c0-macro-reference: cts
	( echo "# Written by make c0-macro-reference: scripts/macro_clock_arrival.tcl on A0's tree database (4_cts.odb)."; \
	  ODB=$(RESULTS)/4_cts.odb SDC=$(WORK)/flow.sdc $(OPENROAD) -no_init -no_splash -exit scripts/macro_clock_arrival.tcl \
	  | grep '^macro clock' ) > flow/c0_macro_clock_a0.txt.new
	mv flow/c0_macro_clock_a0.txt.new flow/c0_macro_clock_a0.txt

# hold buffers by class and standard-cell area on both revisions' tree databases, by one script
hold-classes: cts c0-cts
	@echo "A0:"; HOLD_CLASSES_ODB=$(RESULTS)/4_cts.odb $(OPENROAD) -no_init -no_splash -exit scripts/hold_classes.tcl | grep "^hold classes"
	@echo "C0:"; HOLD_CLASSES_ODB=$(C0_RESULTS)/4_cts.odb $(OPENROAD) -no_init -no_splash -exit scripts/hold_classes.tcl | grep "^hold classes"
