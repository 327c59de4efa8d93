# C0's own tests, on the sources that c0-src writes
C0_TESTS = $(C0_WORK)/tests

.PHONY: c0-clock-count c0-clock-count-bad

# every macro clock pin's edges against its own port's accesses in each run of the bench, and the workload's
# access rates for power
c0-clock-count: c0-src
	$(PYTHON) tests/c0/clock_count.py --source $(C0_SOURCE) --work $(C0_TESTS)/clock_count \
	  --report $(C0_TESTS)/clock_rates.txt

# a copy of C0's sources with one patch of tests/cases, on which the count must fail with the message given
define c0_clock_count_bad
	rm -rf $(C0_TESTS)/$(1)
	mkdir -p $(C0_TESTS)/$(1)
	cp -r $(C0_SOURCE) $(C0_TESTS)/$(1)/src
	patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(C0_TESTS)/$(1)/src -i $(CURDIR)/tests/cases/$(1).patch
	! $(PYTHON) tests/c0/clock_count.py --source $(C0_TESTS)/$(1)/src --work $(C0_TESTS)/$(1) \
	  > $(C0_TESTS)/$(1)/check.log 2>&1
	grep "$(2)" $(C0_TESTS)/$(1)/check.log
endef

# the count must reject the four ways on one gate opened by the read, which drops tag writes, a bank's high
# word on the low word's write gate, and the sampler's write gate held open
c0-clock-count-bad: c0-src
	$(call c0_clock_count_bad,c0_gate_shared_way,FAIL: \[test=workload\] u_lookup.g_way\[[0-3]\].u_ways clk: first access without an edge)
	$(call c0_clock_count_bad,c0_gate_shared_bank_write,FAIL: \[test=workload\] u_limiter.g_bank\[[0-7]\].u_bank.u_high wclk: first access without an edge)
	$(call c0_clock_count_bad,c0_gate_open_sampler_write,FAIL: \[test=workload\] u_sampler.u_state wclk: first edge without an access)
	@echo "c0-clock-count-bad: each patched copy fails with its message"
