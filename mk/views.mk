# Hand-off views of a flow variant: VARIANT = A0_VARIANT (A0, the default), base, eco, b1 (B1) or c0 (C0's ECO
# stage, in C0's own work folder). Each variant's results are in a folder of its own, and its views go to
# build/views/VARIANT.
VARIANT ?= $(A0_VARIANT)
VIEWS_DESIGN = ganga_cce
VIEWS = $(CURDIR)/build/views/$(VARIANT)
views_results_c0 = $(C0_FINAL)
VIEWS_RESULTS = $(or $(views_results_$(VARIANT)),$(WORK)/results/asap7/$(VIEWS_DESIGN)/$(VARIANT))
VIEWS_STAMPS = $(VIEWS)/stamps
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_SDC = constraints/func.sdc
VIEWS_FLAVOURS = $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/config.mk)
VIEWS_MACROS = $(shell sed -n 's/^MACROS = //p' flow/config.mk)

# the stage that finishes each variant's database
views_stage_base = final
views_stage_eco = eco
views_stage_b1 = b1
views_stage_c0 = c0

.PHONY: views views-files

views: $(views_stage_$(VARIANT))
	$(MAKE) -j 1 --no-print-directory views-files VARIANT=$(VARIANT)

# The database is hashed only in the second make, once the stage before has written it.
ifneq ($(filter views-files,$(MAKECMDGOALS)),)
VIEWS_INPUTS = $(addprefix $(VIEWS_RESULTS)/,6_final.odb 6_final.spef 6_final.gds 6_final.v)
$(foreach file,$(VIEWS_INPUTS),$(if $(wildcard $(file)),,$(error no $(file): the flow variant $(VARIANT) is not finished)))
VIEWS_DB_KEY := $(call hash,$(VIEWS_RESULTS)/6_final.odb)
VIEWS_LEF_KEY := $(VIEWS_DB_KEY)-$(call hash,flow/views.tcl)
VIEWS_MODEL_KEY := $(VIEWS_DB_KEY)-$(call hash,$(VIEWS_RESULTS)/6_final.spef flow/views.tcl $(VIEWS_SDC) flow/config.mk)
endif

# GDS, netlist, parasitics and constraints are copies. The kit has one set of extraction rules, so the
# parasitics of every corner are the flow's single extraction.
views-files: $(VIEWS_STAMPS)/lef-$(VIEWS_LEF_KEY) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STAMPS)/lib-$(corner)-$(VIEWS_MODEL_KEY))
	cmp -s $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/$(VIEWS_DESIGN).gds || cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/$(VIEWS_DESIGN).gds
	cmp -s $(VIEWS_RESULTS)/6_final.v $(VIEWS)/$(VIEWS_DESIGN).v || cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/$(VIEWS_DESIGN).v
	for corner in $(VIEWS_CORNERS); do \
	  cmp -s $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/$(VIEWS_DESIGN)_$$corner.spef || \
	    cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/$(VIEWS_DESIGN)_$$corner.spef || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  cmp -s constraints/$$mode.sdc $(VIEWS)/$$mode.sdc || cp constraints/$$mode.sdc $(VIEWS)/$$mode.sdc || exit 1; \
	done
	@echo "views: $(VARIANT) in $(VIEWS)"

# The timing models are written from the functional constraints without the port drivers, since a model
# counts the clock port's driver into every arc, and the top gives its own.
$(VIEWS)/timing_model.sdc: $(VIEWS_SDC)
	mkdir -p $(VIEWS)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_STAMPS)/lef-$(VIEWS_LEF_KEY):
	rm -f $(VIEWS_STAMPS)/lef-*
	mkdir -p $(VIEWS_STAMPS) $(VIEWS)/logs
	VIEW=lef DESIGN=$(VIEWS_DESIGN) ODB=$(VIEWS_RESULTS)/6_final.odb OUTPUT=$(VIEWS)/$(VIEWS_DESIGN).lef FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit flow/views.tcl | tee $(VIEWS)/logs/lef.log
	touch $@

# one corner's libraries in each session
$(VIEWS_STAMPS)/lib-%-$(VIEWS_MODEL_KEY): | $(VIEWS)/timing_model.sdc
	rm -f $(VIEWS_STAMPS)/lib-$*-*
	mkdir -p $(VIEWS_STAMPS) $(VIEWS)/logs
	VIEW=liberty CORNER=$* DESIGN=$(VIEWS_DESIGN) ODB=$(VIEWS_RESULTS)/6_final.odb SPEF=$(VIEWS_RESULTS)/6_final.spef \
	  SDC=$(VIEWS)/timing_model.sdc FLAVOURS="$(VIEWS_FLAVOURS)" MACROS="$(VIEWS_MACROS)" \
	  OUTPUT=$(VIEWS)/$(VIEWS_DESIGN)_$*.lib FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit flow/views.tcl | tee $(VIEWS)/logs/lib_$*.log
	touch $@

# The hand-off views that the chip's integration reads, committed for each revision in views/a0, views/b1 and
# views/c0: the block's abstract and its timing models at SS, TT and FF. Sign-off's rebuilt check compares them with
# the views that views-a0, views-b1 and views-c0 have just built, so make signoff builds these first.
COMMITTED_VIEWS = ganga_cce.lef ganga_cce_ss.lib ganga_cce_tt.lib ganga_cce_ff.lib
.PHONY: views-a0 views-b1 views-commit views-commit-c0

views-a0: a0
	$(MAKE) -j 1 --no-print-directory views VARIANT=$(A0_VARIANT)

views-b1: b1
	$(MAKE) -j 1 --no-print-directory views VARIANT=b1

# copies A0's and B1's built views into views/ and names the command and commit in views/BUILT
views-commit: views-a0 views-b1
	mkdir -p views/a0 views/b1
	for file in $(COMMITTED_VIEWS); do \
	  cp build/views/$(A0_VARIANT)/$$file views/a0/$$file && cp build/views/b1/$$file views/b1/$$file || exit 1; \
	done
	printf 'Written by make views-commit at commit %s%s, from build/views/%s (A0) and build/views/b1 (B1).\n' \
	  "$$(git rev-parse --short=7 HEAD)" "$$(git diff --quiet HEAD -- flow constraints rtl mk Makefile || echo ' with uncommitted changes')" \
	  $(A0_VARIANT) > views/BUILT
	cat views/BUILT

# C0's built views into views/c0, with the command and commit in views/c0/BUILT
views-commit-c0: views-c0
	mkdir -p views/c0
	for file in $(COMMITTED_VIEWS); do cp build/views/c0/$$file views/c0/$$file || exit 1; done
	printf 'Written by make views-commit-c0 at commit %s%s, from build/views/c0 (C0).\n' \
	  "$$(git rev-parse --short=7 HEAD)" "$$(git diff --quiet HEAD -- flow constraints eco mk Makefile || echo ' with uncommitted changes')" \
	  > views/c0/BUILT
	cat views/c0/BUILT
