# Klamath-RBM build, checks and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/klamath_rbm.toml

.PHONY: all ci model model-check signoff signoff-ci signoff-early trace-match clean

all: place-detail

include tb/bench.mk
include flow/flow.mk
include flow/backend.mk
include flow/images.mk
include flow/views.mk
include eco/eco.mk
include eco/eco_flow.mk
include checks/checks.mk

# reference model tests
model-check:
	python3 -m unittest discover -s model

# Murphi models, outside CI
model:
	$(MAKE) -C model -j 3 model

# sign-off of the sources: lock, design, bench and mutants
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# constraints and taps on the placed database
signoff-early: $(FLOW_BUILD)/scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/scan.odb --out build/signoff/early

ci: model-check eco-patch-check signoff-ci flow-ci signoff-early

# Both revisions from RTL to GDS, the whole sign-off and the project's own
# checks on each final database. Every check runs even when one before it
# fails. The ECO flow starts on the base's final database as soon as that
# exists, beside the base's sign-off (SIGNOFF_BASE_JOBS jobs, so that the
# ECO routes keep their cores), and the ECO's
# sign-off follows once both have ended.
SIGNOFF_BASE_JOBS ?= 3

signoff: gds
	@mkdir -p build/signoff; failed=""; \
	{ $(MAKE) -o $(FLOW_BUILD)/final.odb eco-gds > build/signoff/eco-flow.log 2>&1; echo $$? > build/signoff/eco-flow.rc; } & eco_flow=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_BASE_JOBS) --out build/signoff/full || failed="$$failed signoff"; \
	$(MAKE) scan-sim SCAN_ODB=$(FLOW_BUILD)/final.odb || failed="$$failed scan-sim"; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	$(MAKE) trace-match || failed="$$failed trace-match"; \
	$(MAKE) measure MEASURE_ODB=$(FLOW_BUILD)/final.odb MEASURE_SPEF=$(FLOW_BUILD)/final.spef || failed="$$failed measure"; \
	wait $$eco_flow; \
	grep -E '^(SYNTH|ECO|REFETCH|ROUTE|SLACK|ELECTRICAL|GDS)' build/signoff/eco-flow.log; \
	if [ "$$(cat build/signoff/eco-flow.rc)" != 0 ]; then tail -20 build/signoff/eco-flow.log; failed="$$failed eco-flow"; fi; \
	$(MAKE) -o $(FLOW_BUILD)/final.odb eco-signoff || failed="$$failed eco-signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*

# port trace of every bench run against the first passing RTL
trace-match:
	python3 tb/trace_match.py
