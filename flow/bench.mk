# the testbench of every design: tb/ with bench/tb.patch, under each revision's own bench patch
#
#   make sources-bench       the patched copy of tb/, release 1.0's bench

BENCH_SRC := build/flow/bench/src

.PHONY: sources-bench

$(BENCH_SRC)/tb.key: FORCE
	@$(call stamp,$(wildcard tb/*) bench/tb.patch)
$(BENCH_SRC)/tb.log: $(BENCH_SRC)/tb.key
	$(call patched_copy,tb,$(BENCH_SRC)/tb,bench/tb.patch)

sources-bench: $(BENCH_SRC)/tb.log
