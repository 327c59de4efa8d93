# Revision B1 as a patched copy of the A0 sources, which stay as they are
B1_WORK ?= build/b1
B1_SOURCE = $(B1_WORK)/src
B1_PATCHES = eco/b1/rtl.patch eco/b1/model.patch eco/b1/tb.patch

# cases that hold in B1 and not in A0, so that the patched testbench must fail them on the A0 RTL
B1_NEW_CASES = cut_33 cut_48 cut_64 cut_255 cut_40_at_200 cut_past_floor forwarded_cuts \
  drop_sets_flag read_keeps_flag counter_write_keeps_flag status_write_0 status_write_2 status_write_4 \
  status_write_6 flag_sets_with_stage_drop flag_read_through_handshake drop_and_clear_same_edge drop_after_clear \
  flag_cleared_by_core_reset flag_kept_over_ahb_reset drop_during_ahb_reset

.PHONY: b1-src b1-bench b1-bench-a0 b1-synth

# Patch refuses any hunk that does not apply exactly. The limiter cases of B1 come from the generator run on the
# patched model, and must equal the committed tests/cases/limiter_ops_b1.hex.
b1-src:
	rm -rf $(B1_SOURCE)
	mkdir -p $(B1_SOURCE)/tests
	cp -r rtl tb model design.json $(B1_SOURCE)/
	cp -r tests/cases tests/gen_cases.py $(B1_SOURCE)/tests/
	for file in $(B1_PATCHES); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(B1_SOURCE) -i $(CURDIR)/$$file || exit 1; \
	done
	python3 $(B1_SOURCE)/tests/gen_cases.py
	cmp $(B1_SOURCE)/tests/cases/limiter_ops.hex tests/cases/limiter_ops_b1.hex
	python3 eco/b1/design.py --source $(B1_SOURCE) --out $(B1_SOURCE)/design.json

# the patched testbench on the patched RTL, as sign-off's bench runs it
b1-bench: b1-src
	signoff run signoff/ganga_cce_b1.toml --only bench --out $(B1_WORK)/signoff-bench -j 4

# The patched testbench on the A0 RTL must fail every new case.
b1-bench-a0: b1-src
	python3 eco/b1/design.py --source $(B1_SOURCE) --rtl rtl --out $(B1_WORK)/a0/design.json
	! signoff run signoff/ganga_cce_b1.toml -D source=$(B1_WORK)/a0 --only bench --out $(B1_WORK)/signoff-bench-a0 -j 4 \
	  > $(B1_WORK)/bench_a0.log 2>&1
	grep -h "^CASE " $(B1_WORK)/signoff-bench-a0/bench/run.*.log | sort > $(B1_WORK)/bench_a0_cases.txt
	grep "FAIL" $(B1_WORK)/bench_a0.log
	for name in $(B1_NEW_CASES); do \
	  grep -q "^CASE $$name FAIL" $(B1_WORK)/bench_a0_cases.txt || { echo "b1-bench-a0: case $$name does not fail on A0"; exit 1; }; \
	done
	@echo "b1-bench-a0: on the A0 RTL these cases fail:"
	@grep " FAIL: " $(B1_WORK)/bench_a0_cases.txt
	@echo "b1-bench-a0: and these hold in both revisions:"
	@grep " PASS: " $(B1_WORK)/bench_a0_cases.txt || true

# synthesis of the patched RTL, which sign-off's equivalence compares with the B1 netlist
B1_FLOW = $(CURDIR)/$(B1_WORK)/flow
b1-synth: b1-src $(WORK)/flow.sdc
	mkdir -p $(B1_FLOW)
	cp $(WORK)/flow.sdc $(B1_FLOW)/flow.sdc
	$(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(B1_FLOW) \
	  NUM_CORES=$(NUM_CORES) RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join("$(CURDIR)/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(B1_SOURCE)/design.json)" \
	  do-yosys-canonicalize do-yosys do-1_synth
