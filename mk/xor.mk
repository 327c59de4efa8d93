A0_GDS ?= $(A0_RESULTS)/6_final.gds
B1_GDS ?= build/flow/results/asap7/ganga_cce/b1/6_final.gds
XOR_TOP ?= ganga_cce
XOR_WORK ?= build/xor

# the XOR compares every layer of the GDS Layers list in the kit's KLayout layer properties
XOR_LAYERMAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
XOR = $(PYTHON_EXE) scripts/xor_gds.py --layermap $(XOR_LAYERMAP) --top $(XOR_TOP)

.PHONY: xor xor-bad

$(XOR_WORK):
	mkdir -p $@

# B1 against A0: devices, contacts and M1 identical, with the differing shapes counted per routing layer
xor: b1 | $(XOR_WORK)
	$(XOR) --a $(A0_GDS) --b $(B1_GDS) --report $(XOR_WORK)/b1_a0.rpt

# The check must reject A0 with one M1 shape moved, and pass A0 against itself and A0 with one M2
# shape moved, counting that move on M2.
xor-bad: a0 | $(XOR_WORK)
	$(PYTHON_EXE) tests/cases/xor_bad.py $(A0_GDS) $(XOR_WORK)/a0_m1_moved.gds --top $(XOR_TOP) --layer 19/0
	! $(XOR) --a $(A0_GDS) --b $(XOR_WORK)/a0_m1_moved.gds --report $(XOR_WORK)/m1_moved.rpt \
	  > $(XOR_WORK)/m1_moved.log 2>&1
	grep -q "^XOR FAIL: M1 drawing 19/0 has [1-9][0-9]* differing shapes" $(XOR_WORK)/m1_moved.log
	$(PYTHON_EXE) tests/cases/xor_bad.py $(A0_GDS) $(XOR_WORK)/a0_m2_moved.gds --top $(XOR_TOP) --layer 20/0
	$(XOR) --a $(A0_GDS) --b $(XOR_WORK)/a0_m2_moved.gds --report $(XOR_WORK)/m2_moved.rpt \
	  > $(XOR_WORK)/m2_moved.log 2>&1
	grep -q "^XOR PASS: .* M2 [1-9]" $(XOR_WORK)/m2_moved.log
	$(XOR) --a $(A0_GDS) --b $(A0_GDS) --report $(XOR_WORK)/a0_a0.rpt > $(XOR_WORK)/a0_a0.log 2>&1
	grep -q "^XOR PASS: .*; differing shapes M2 0, V1 0," $(XOR_WORK)/a0_a0.log
	! grep -q "differing shapes .* [1-9]" $(XOR_WORK)/a0_a0.log
	rm -f $(XOR_WORK)/a0_m1_moved.gds $(XOR_WORK)/a0_m2_moved.gds
