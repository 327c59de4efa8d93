ABSTRACT ?= views/c0/ganga_cce.lef
REFERENCE ?= views/a0/ganga_cce.lef
ABSTRACT_WORK ?= build/abstract
CHECK_ABSTRACT = python3 scripts/check_abstract.py
ABSTRACT_EDIT = python3 tests/cases/abstract_edit.py
ABSTRACT_BAD_CASES = pin_moved_grid pin_moved_track pin_layer pin_direction size pin_missing obs_layer \
  unknown_statement no_pins

.PHONY: abstract-check abstract-check-bad

$(ABSTRACT_WORK):
	mkdir -p $@

# outline, pins and layers against the reference revision's abstract
abstract-check:
	$(CHECK_ABSTRACT) --abstract $(ABSTRACT) --reference $(REFERENCE)

# Each case of tests/cases/abstract_bad.json is written from the reference and must fail for its own reason. A
# change of OBS shapes alone must pass, since the routing under the abstract may differ.
abstract-check-bad: | $(ABSTRACT_WORK)
	for case in $(ABSTRACT_BAD_CASES); do \
	  $(ABSTRACT_EDIT) --case $$case $(REFERENCE) $(ABSTRACT_WORK)/$$case.lef > /dev/null && \
	  ! $(CHECK_ABSTRACT) --abstract $(ABSTRACT_WORK)/$$case.lef --reference $(REFERENCE) \
	    > $(ABSTRACT_WORK)/$$case.log 2>&1 && \
	  grep -q "^abstract FAIL" $(ABSTRACT_WORK)/$$case.log || { echo "abstract: case $$case did not fail"; exit 1; }; \
	done
	grep -qxF "abstract: pin cnm_rx_valid: M5 RECT 109.153 146.256 109.177 146.34 only in the abstract" \
	  $(ABSTRACT_WORK)/pin_moved_grid.log
	grep -qxF "abstract: pin verdict_valid: M4 RECT 0 53.952 0.084 53.976 only in the reference" \
	  $(ABSTRACT_WORK)/pin_moved_track.log
	grep -qxF "abstract: pin clk: M7 RECT 1.248 0 1.272 0.084 only in the abstract" $(ABSTRACT_WORK)/pin_layer.log
	grep -qxF "abstract: pin layers: M7 only in the abstract" $(ABSTRACT_WORK)/pin_layer.log
	grep -qxF "abstract: pin verdict_valid: DIRECTION is INOUT, not OUTPUT" $(ABSTRACT_WORK)/pin_direction.log
	grep -qxF "abstract: SIZE is 219.51 BY 146.61, not 219.51 BY 146.34" $(ABSTRACT_WORK)/size.log
	grep -qxF "abstract: pin verdict_valid only in the reference" $(ABSTRACT_WORK)/pin_missing.log
	grep -qxF "abstract: OBS layers: V8 only in the abstract" $(ABSTRACT_WORK)/obs_layer.log
	grep -qF "EEQ inside MACRO ganga_cce is not understood" $(ABSTRACT_WORK)/unknown_statement.log
	grep -qxF "abstract: abstract MACRO ganga_cce has no pins" $(ABSTRACT_WORK)/no_pins.log
	rm -f $(ABSTRACT_WORK)/missing.lef
	! $(CHECK_ABSTRACT) --abstract $(ABSTRACT_WORK)/missing.lef --reference $(REFERENCE) \
	  > $(ABSTRACT_WORK)/missing.log 2>&1
	grep -qxF "abstract: cannot read the abstract $(ABSTRACT_WORK)/missing.lef: No such file or directory" \
	  $(ABSTRACT_WORK)/missing.log
	grep -q "^abstract FAIL" $(ABSTRACT_WORK)/missing.log
	$(ABSTRACT_EDIT) --case obs_shapes $(REFERENCE) $(ABSTRACT_WORK)/obs_shapes.lef > /dev/null
	$(CHECK_ABSTRACT) --abstract $(ABSTRACT_WORK)/obs_shapes.lef --reference $(REFERENCE) \
	  > $(ABSTRACT_WORK)/obs_shapes.log 2>&1
	grep -q "^abstract PASS" $(ABSTRACT_WORK)/obs_shapes.log
	@echo "abstract: $(words $(ABSTRACT_BAD_CASES)) bad abstracts and a missing file fail, changed OBS shapes pass"
