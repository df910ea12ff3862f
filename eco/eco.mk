# ECO revision: the refetch margin, applied as patches to copies of the RTL and bench
ECO_DIR := build/eco
ECO_BIN := $(ECO_DIR)/bench/obj/Vklamath_rbm_tb
ECO_BASELINE_BIN := $(ECO_DIR)/baseline/obj/Vklamath_rbm_tb
ECO_BASELINE := $(firstword $(shell cat tb/trace_baseline))
ECO_RUNS := margin0 margin15 margin_traffic margin_register margin_wait
ECO_ALL_RUNS := $(BENCH_RUNS) $(ECO_RUNS)

# The copies are made from scratch, so a half-applied patch never survives.
$(ECO_DIR)/patched: eco/rtl.patch eco/tb.patch $(BENCH_RTL) $(BENCH_TB) design.json
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -s -d $(ECO_DIR) < eco/rtl.patch
	patch -p1 -s -d $(ECO_DIR) < eco/tb.patch
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_DIR)/design.json $(ECO_DIR)
	touch $@

# bench build, as the base bench's but split for a parallel compile
eco_verilate = verilator --binary --timing -j 4 --output-groups 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module klamath_rbm_tb -Mdir $(1)/obj \
  $(2)/rbm_pkg.sv $$(ls $(2)/*.sv | grep -v /rbm_pkg.sv) $(BENCH_MODELS) $(addprefix $(ECO_DIR)/,$(BENCH_TB)) \
  > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)

$(ECO_BIN): $(ECO_DIR)/patched
	@mkdir -p $(ECO_DIR)/bench
	$(call eco_verilate,$(ECO_DIR)/bench,$(ECO_DIR)/rtl)

# the first passing RTL from its commit with the repairs in tb/baseline_mends,
# with the ECO bench
ECO_BASELINE_MENDS := $(sort $(wildcard tb/baseline_mends/*.patch))

$(ECO_BASELINE_BIN): $(ECO_DIR)/patched tb/trace_baseline $(ECO_BASELINE_MENDS)
	rm -rf $(ECO_DIR)/baseline
	mkdir -p $(ECO_DIR)/baseline/src
	git archive $(ECO_BASELINE) rtl | tar -x -C $(ECO_DIR)/baseline/src
	for mend in $(ECO_BASELINE_MENDS); do \
	  patch -p1 -s --forward --no-backup-if-mismatch -r - -d $(ECO_DIR)/baseline/src -i $(CURDIR)/$$mend || exit 1; \
	done
	$(call eco_verilate,$(ECO_DIR)/baseline,$(ECO_DIR)/baseline/src/rtl)

.PHONY: eco-rtl eco-bench eco-trace-match $(addprefix eco-bench-,$(ECO_ALL_RUNS))

eco-rtl: $(ECO_DIR)/patched

# each run passes when its last line is BENCH PASS
$(addprefix eco-bench-,$(ECO_ALL_RUNS)): eco-bench-%: $(ECO_BIN)
	@$(ECO_BIN) $(call bench_args,$*) +period_ns=$(BENCH_PERIOD_NS) > $(ECO_DIR)/bench/$*.log 2>&1; \
	  grep -E '^(FIGURE|TRACE|BENCH)' $(ECO_DIR)/bench/$*.log | sed 's/^/eco $*: /'; \
	  grep -v '^- ' $(ECO_DIR)/bench/$*.log | tail -1 | grep -qx 'BENCH PASS'

eco-bench: $(ECO_BIN)
	@status=0; \
	for run in $(ECO_ALL_RUNS); do \
	  $(MAKE) --no-print-directory eco-bench-$$run || status=1; \
	done; \
	exit $$status

# margin 0 against the trace baseline, on every base run and the margin 0 run
eco-trace-match: $(ECO_BIN) $(ECO_BASELINE_BIN)
	python3 eco/trace_match.py $(ECO_BASELINE_BIN) $(ECO_BIN) $(ECO_BASELINE) +test=margin0
