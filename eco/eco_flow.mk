# ECO revision of klamath_rbm, built on the base revision's routed database,
# included by the top Makefile after flow/backend.mk

ECO_BASE_DB  ?= build/flow/final.odb
ECO_BASE_DIR  = $(patsubst %/,%,$(dir $(ECO_BASE_DB)))
ECO_BUILD    ?= build/eco-flow
ECO_PATCH    ?= eco/rtl.patch
ECO_FLOW_THREADS ?= 4
ECO_OPENROAD ?= openroad -no_init -exit -threads $(ECO_FLOW_THREADS)
ECO_BASE_SDC ?= $(ECO_BASE_DIR)/final.sdc
ECO_BASE_SPEF ?= $(ECO_BASE_DIR)/final.spef
# The patch's route is bounded (run eco-eighth: 20 iterations, 299
# violations left), since the repair round routes every signal net again
# to the full count
ECO_ROUTE_ITERATIONS ?= 20
ECO_REPAIR_ITERATIONS ?= 64
# Router threads of the repair round (run eco-ninth: 14, as the base route)
ECO_REPAIR_THREADS ?= 14
ECO_ENV       = FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_FLOW_THREADS) ECO_BASE_DB=$(ECO_BASE_DB) \
                ECO_BASE_SDC=$(ECO_BASE_SDC) ECO_BASE_SPEF=$(ECO_BASE_SPEF)

.PHONY: eco-flow eco-synth eco-patch eco-route eco-finish eco-gds eco-signoff

eco-flow: eco-gds
eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_BUILD)/eco_placed.odb
eco-route: $(ECO_BUILD)/eco_routed.def
eco-finish: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# Patched copy of the RTL
$(ECO_BUILD)/rtl.stamp: $(ECO_PATCH) $(FLOW_RTL)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	touch $@

# The base's synthesis script, pointed at the copy, package first
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/rtl.stamp flow/synth.tcl flow/rbm_clock_gate_cell.v flow/platform.tcl
	FLOW_BUILD=$(ECO_BUILD) TRACKER_DEPTH=$(TRACKER_DEPTH) \
	SYNTH_RTL="$(ECO_BUILD)/rtl/rbm_pkg.sv $$(ls $(ECO_BUILD)/rtl/*.sv | grep -v '/rbm_pkg.sv$$')" \
	  $(FLOW_YOSYS) -c flow/synth.tcl > $(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	@grep -E '^SYNTH' $(ECO_BUILD)/synth.log

# Patch, placement and repair of the new cells, and their route. With
# ECO_ROUTE_MODE = reroute (run eco-eighth on) the same session gives every
# signal net a fresh global route and routes it again around the clock
# nets; incremental (run eco-seventh) routes only the touched nets and the
# scan-enable nets and keeps every other wire; held is run eco-fifth's
# route of the touched nets with every other net held as special wiring.
# ECO_REPAIR = 0 leaves out the repair of the patch on placement estimates.
ECO_ROUTE_MODE ?= reroute
ECO_ROUTE_THREADS ?= 12

$(ECO_BUILD)/eco_placed.odb: $(ECO_BUILD)/synth.v $(ECO_BASE_DB) eco/patch.tcl eco/patch_netlist.py $(BACKEND_COMMON)
	$(ECO_ENV) ECO_ROUTE_MODE=$(ECO_ROUTE_MODE) ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  $(if $(filter reroute incremental,$(ECO_ROUTE_MODE)),FLOW_THREADS=$(ECO_ROUTE_THREADS)) \
	  $(ECO_OPENROAD) eco/patch.tcl > $(ECO_BUILD)/patch.log 2>&1 || { grep -E '^(ECO|REFETCH|ROUTE)' $(ECO_BUILD)/patch.log; tail -5 $(ECO_BUILD)/patch.log; exit 1; }
	@grep -E '^(ECO|REFETCH|ROUTE)' $(ECO_BUILD)/patch.log

ifneq ($(filter reroute incremental,$(ECO_ROUTE_MODE)),)
$(ECO_BUILD)/eco_routed.def: $(ECO_BUILD)/eco_placed.odb
	test -s $@ && touch $@
else
# The touched nets are routed with every other net held, and their wiring
# goes back into the patched DEF
$(ECO_BUILD)/eco_routed.def: $(ECO_BUILD)/eco_placed.odb eco/route.tcl eco/hold_wires.py
	python3 eco/hold_wires.py hold --patched $(ECO_BUILD)/eco_placed.def --nets $(ECO_BUILD)/eco_nets.txt \
	  --branches $(ECO_BUILD)/eco_clock_branches.txt --patch $(ECO_BUILD)/patch.tcl --out $(ECO_BUILD)/eco_held.def
	$(ECO_ENV) ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) $(ECO_OPENROAD) eco/route.tcl > $(ECO_BUILD)/route.log 2>&1 || { tail -20 $(ECO_BUILD)/route.log; exit 1; }
	@grep -E '^(ECO|ROUTE)' $(ECO_BUILD)/route.log
	python3 eco/hold_wires.py splice --patched $(ECO_BUILD)/eco_placed.def --routed $(ECO_BUILD)/eco_held_routed.def \
	  --nets $(ECO_BUILD)/eco_nets.txt --branches $(ECO_BUILD)/eco_clock_branches.txt --out $@
endif

# The route as a database with its extraction (routed), a repair round on
# it (run eco-ninth on: slew and hold on the routed parasitics, and every
# signal net routed again around the clock nets), the base flow's
# threshold-swap round (no wire moves), and the finish (fill, final
# database and extraction)
$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/eco_routed.def eco/routed.tcl eco/eco_common.tcl
	$(ECO_ENV) $(ECO_OPENROAD) eco/routed.tcl > $(ECO_BUILD)/routed.log 2>&1 || { tail -20 $(ECO_BUILD)/routed.log; exit 1; }
	@grep -E '^(ECO|SLACK|REFETCH)' $(ECO_BUILD)/routed.log

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/routed.odb eco/repair.tcl eco/eco_common.tcl flow/crowded.tcl
	$(ECO_ENV) ECO_PHASE=repair ECO_FROM=routed ECO_TO=route \
	  $(ECO_OPENROAD) eco/repair.tcl > $(ECO_BUILD)/repair.log 2>&1 || { grep -E '^(ECO|REFETCH)' $(ECO_BUILD)/repair.log; tail -20 $(ECO_BUILD)/repair.log; exit 1; }
	@grep -E '^(SLACK|ELECTRICAL|ECO|REFETCH)' $(ECO_BUILD)/repair.log | grep -v ' placed: '
	$(ECO_ENV) FLOW_THREADS=$(ECO_REPAIR_THREADS) ECO_PHASE=route ECO_FROM=routed ECO_TO=route ROUTE_ITERATIONS=$(ECO_REPAIR_ITERATIONS) \
	  $(ECO_OPENROAD) eco/repair.tcl > $(ECO_BUILD)/repair_route.log 2>&1 || { tail -20 $(ECO_BUILD)/repair_route.log; exit 1; }
	@grep -E '^(SLACK|ELECTRICAL|ROUTE|REFETCH|CLOCK)' $(ECO_BUILD)/repair_route.log

# The closing round (eco/close.tcl, ECO_CLOSE = 1): slew, setup and hold
# repaired on the swap round's extraction, and only the nets whose pins
# changed or moved and those of the repair round's last violations routed
# again, their wiring spliced into the DEF written before the route, which
# is read into the database. It stays out of the flow by default: on run
# eco-twelfth the router, given guides for those nets alone, routed them
# through the other nets' wires, and LVS found 36 shorts.
ECO_CLOSE ?= 0
ECO_CLOSE_THREADS ?= 8
ifeq ($(ECO_CLOSE),1)
$(ECO_BUILD)/swap.odb: $(ECO_BUILD)/route.odb flow/eco.tcl
	$(ECO_ENV) ECO_MODE=swap ECO_FROM=route ECO_TO=swap $(ECO_OPENROAD) flow/eco.tcl > $(ECO_BUILD)/swap.log 2>&1 || { tail -20 $(ECO_BUILD)/swap.log; exit 1; }
	@grep -E '^(SLACK|ELECTRICAL|ECO|CLOCK)' $(ECO_BUILD)/swap.log

$(ECO_BUILD)/close_routed.def: $(ECO_BUILD)/swap.odb eco/close.tcl eco/eco_common.tcl eco/hold_wires.py
	$(ECO_ENV) FLOW_THREADS=$(ECO_CLOSE_THREADS) ECO_FROM=swap ECO_TO=close ECO_DRC_REPORT=$(ECO_BUILD)/repair_drc.rpt \
	  ROUTE_ITERATIONS=$(ECO_REPAIR_ITERATIONS) $(ECO_OPENROAD) eco/close.tcl > $(ECO_BUILD)/close.log 2>&1 || { grep -E '^(SLACK|ECO)' $(ECO_BUILD)/close.log; tail -20 $(ECO_BUILD)/close.log; exit 1; }
	@grep -E '^(SLACK|ELECTRICAL|REFETCH|ECO close|ROUTE)' $(ECO_BUILD)/close.log | grep -v ' placed: '
	python3 eco/hold_wires.py splice --only-listed --patched $(ECO_BUILD)/close_kept.def --routed $(ECO_BUILD)/close_routed_all.def \
	  --nets $(ECO_BUILD)/close_nets.txt --out $@

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/close_routed.def eco/routed.tcl eco/eco_common.tcl
	$(ECO_ENV) ECO_DEF=close_routed ECO_TO=eco $(ECO_OPENROAD) eco/routed.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@grep -E '^(ECO|SLACK|ELECTRICAL|REFETCH)' $(ECO_BUILD)/eco.log
else
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/route.odb flow/eco.tcl
	$(ECO_ENV) ECO_MODE=swap ECO_FROM=route ECO_TO=eco $(ECO_OPENROAD) flow/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@grep -E '^(SLACK|ELECTRICAL|ECO|CLOCK)' $(ECO_BUILD)/eco.log
endif

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb flow/finish.tcl
	$(ECO_ENV) $(ECO_OPENROAD) flow/finish.tcl > $(ECO_BUILD)/finish.log 2>&1 || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }
	@grep -E '^(CLOCK|SLACK|REFETCH|SRAM)' $(ECO_BUILD)/finish.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd in_def=$(ECO_BUILD)/final.def -rd out_gds=$@ > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep -E '^GDS' $(ECO_BUILD)/gds.log

# Sign-off of the ECO revision and the project's own checks on its final
# database. Every check runs even when one before it fails. The checks' own
# makes must not remake the ECO database, which this target has just built.
ECO_SIGNOFF_OUT ?= build/signoff/eco
# --record renews the ECO revision's rows of runs/signoff.csv
ECO_SIGNOFF_ARGS ?=
ECO_KEEP         = -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.spef

eco-signoff: $(ECO_BUILD)/final.gds $(ECO_DIR)/patched
	@failed=""; \
	signoff run signoff/klamath_rbm_eco.toml -j $(ECO_FLOW_THREADS) -D eco_build=$(ECO_BUILD) -D base_db=$(ECO_BASE_DB) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(MAKE) $(ECO_KEEP) scan-sim SCAN_ODB=$(ECO_BUILD)/final.odb SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt || failed="$$failed scan-sim"; \
	$(MAKE) xcheck XCHECK_RTL=$(ECO_BUILD)/rtl || failed="$$failed xcheck"; \
	$(MAKE) eco-trace-match || failed="$$failed eco-trace-match"; \
	$(MAKE) $(ECO_KEEP) measure MEASURE_ODB=$(ECO_BUILD)/final.odb MEASURE_SPEF=$(ECO_BUILD)/final.spef || failed="$$failed measure"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi

# The patch's formal check on small netlists. A patch with the ECO's function
# in other gates must be proven. One whose margin bit keeps its old value on a
# register write, which no random pattern reaches, must fail, and so must a
# run without the prover.
ECO_CHECK_CASES := tests/cases/eco_patch
ECO_CHECK_OUT   := build/eco-patch-check
ECO_CHECK        = eco/patch_netlist.py --eco-synth $(ECO_CHECK_CASES)/eco.v --out $(ECO_CHECK_OUT)

.PHONY: eco-patch-check
eco-patch-check:
	@mkdir -p $(ECO_CHECK_OUT)
	python3 $(ECO_CHECK) --check $(ECO_CHECK_CASES)/good_patch.v
	! python3 $(ECO_CHECK) --check $(ECO_CHECK_CASES)/wrong_patch.v > $(ECO_CHECK_OUT)/wrong.log
	@cat $(ECO_CHECK_OUT)/wrong.log
	grep -q '^ECO simulation on 4096 random patterns: 0 of 4 endpoints differ$$' $(ECO_CHECK_OUT)/wrong.log
	grep -q '^ECO FAIL formal check: 1 of 4 endpoints not proven equal .*: margin_reg\[1\]/D$$' $(ECO_CHECK_OUT)/wrong.log
	! env PATH=/nonexistent "$$(python3 -c 'import sys; print(sys.executable)')" $(ECO_CHECK) \
	  --check $(ECO_CHECK_CASES)/good_patch.v > $(ECO_CHECK_OUT)/no_prover.log
	@cat $(ECO_CHECK_OUT)/no_prover.log
	grep -q '^ECO FAIL prover yosys-abc not found' $(ECO_CHECK_OUT)/no_prover.log
	@echo "ECO patch check PASS"
