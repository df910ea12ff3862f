# Hand-off views of one revision of klamath_rbm, built from its routed
# database. The ECO revision names its own database, GDS and folder.

VIEWS_DB       ?= $(FLOW_BUILD)/final.odb
VIEWS_GDS      ?= $(FLOW_BUILD)/final.gds
VIEWS_OUT      ?= build/views/base
VIEWS_SDC      ?= constraints/klamath_rbm.sdc
VIEWS_ECO      ?= $(wildcard flow/eco*.tcl flow/crowded.tcl)
VIEWS_PATCHES  ?= $(wildcard eco/*)
VIEWS_OPENROAD ?= openroad -no_init -exit -threads 4

VIEWS_TIMING := flow/views_timing.tcl flow/views_ports.tcl $(VIEWS_SDC) $(FLOW_SDC)
VIEWS_FILES  := $(addprefix $(VIEWS_OUT)/,klamath_rbm.gds klamath_rbm.lef klamath_rbm.v klamath_rbm_pg.v \
                  klamath_rbm.spef klamath_rbm_ss.lib klamath_rbm_ff.lib klamath_rbm_func.sdc klamath_rbm_shift.sdc)

.PHONY: views views-copies views-check

views: $(VIEWS_FILES) views-copies
	$(views_check)

# Pin order, ECO scripts and patches as they stand in the checkout
views-copies:
	@mkdir -p $(VIEWS_OUT)
	cp flow/pin_order.cfg $(VIEWS_OUT)/
	$(if $(VIEWS_ECO),cp $(VIEWS_ECO) $(VIEWS_OUT)/)
	$(if $(VIEWS_PATCHES),mkdir -p $(VIEWS_OUT)/eco && cp -r $(VIEWS_PATCHES) $(VIEWS_OUT)/eco/)

$(VIEWS_OUT)/gds.key: FORCE
	@mkdir -p $(VIEWS_OUT)
	$(call flow_key,$@,$(VIEWS_GDS),VIEWS_GDS=$(VIEWS_GDS))
$(VIEWS_OUT)/klamath_rbm.gds: $(VIEWS_OUT)/gds.key
	cp $(VIEWS_GDS) $@

# Abstract, netlists and parasitics
$(VIEWS_OUT)/layout.key: FORCE
	@mkdir -p $(VIEWS_OUT)
	$(call flow_key,$@,$(VIEWS_DB) flow/views.tcl,VIEWS_DB=$(VIEWS_DB))
$(addprefix $(VIEWS_OUT)/,klamath_rbm.lef klamath_rbm.v klamath_rbm_pg.v klamath_rbm.spef) &: $(VIEWS_OUT)/layout.key
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_OUT)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/layout.log; exit 1; }
	@grep -E '^VIEWS' $(VIEWS_OUT)/layout.log

# Timing model and SDC: CORNER, MODE, outputs
define views_timing
$(VIEWS_OUT)/timing_$(1)_$(2).key: $(VIEWS_OUT)/klamath_rbm.spef FORCE
	$$(call flow_key,$$@,$(VIEWS_DB) $$< $(VIEWS_TIMING),VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_SDC))
$(addprefix $(VIEWS_OUT)/,$(3)) &: $(VIEWS_OUT)/timing_$(1)_$(2).key
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$(1) VIEWS_MODE=$(2) \
	  $(VIEWS_OPENROAD) flow/views_timing.tcl > $(VIEWS_OUT)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/timing_$(1)_$(2).log; exit 1; }
	@grep -E '^VIEWS' $(VIEWS_OUT)/timing_$(1)_$(2).log
endef
$(eval $(call views_timing,ss,func,klamath_rbm_ss.lib klamath_rbm_ss_timing.tcl klamath_rbm_func.sdc))
$(eval $(call views_timing,ff,func,klamath_rbm_ff.lib klamath_rbm_ff_timing.tcl))
$(eval $(call views_timing,ss,shift,klamath_rbm_shift.sdc))

# Each view read back by the tool that consumes it: abstract and timing
# models around the block, netlists with the SPEF and SDC, and the GDS. A
# failure, a missing view or a missing verdict fails the target.
define views_check
	@status=0; \
	for corner in ss ff; do \
	  VIEWS_OUT=$(VIEWS_OUT) VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/views_check.tcl \
	    > $(VIEWS_OUT)/check_$$corner.log 2>&1 || status=1; \
	  grep -E '^VIEWS' $(VIEWS_OUT)/check_$$corner.log; \
	  grep -q "^VIEWS CHECK PASS $$corner" $(VIEWS_OUT)/check_$$corner.log || { grep -q '^VIEWS CHECK' $(VIEWS_OUT)/check_$$corner.log || tail -3 $(VIEWS_OUT)/check_$$corner.log; status=1; }; \
	done; \
	for mode in func shift; do \
	  VIEWS_OUT=$(VIEWS_OUT) VIEWS_MODE=$$mode $(VIEWS_OPENROAD) flow/views_netlist_check.tcl \
	    > $(VIEWS_OUT)/check_$$mode.log 2>&1 || status=1; \
	  grep -E '^VIEWS' $(VIEWS_OUT)/check_$$mode.log; \
	  grep -q "^VIEWS CHECK PASS $$mode netlist" $(VIEWS_OUT)/check_$$mode.log || { grep -q '^VIEWS CHECK' $(VIEWS_OUT)/check_$$mode.log || tail -3 $(VIEWS_OUT)/check_$$mode.log; status=1; }; \
	done; \
	klayout -zz -r flow/views_gds.py -rd gds=$(VIEWS_OUT)/klamath_rbm.gds -rd lef=$(VIEWS_OUT)/klamath_rbm.lef \
	  > $(VIEWS_OUT)/check_gds.log 2>&1 || status=1; \
	grep -E '^VIEWS' $(VIEWS_OUT)/check_gds.log; \
	grep -q '^VIEWS CHECK PASS gds' $(VIEWS_OUT)/check_gds.log || { grep -q '^VIEWS CHECK' $(VIEWS_OUT)/check_gds.log || tail -3 $(VIEWS_OUT)/check_gds.log; status=1; }; \
	if [ $$status -ne 0 ]; then echo "VIEWS CHECK FAIL $(VIEWS_OUT)"; fi; \
	exit $$status
endef

views-check:
	$(views_check)

# Both revisions: the base from the flow's final database, the ECO revision
# from the ECO flow's
.PHONY: views-eco views-all
views-eco:
	$(MAKE) views VIEWS_DB=$(ECO_BUILD)/final.odb VIEWS_GDS=$(ECO_BUILD)/final.gds VIEWS_OUT=build/views/eco

views-all: views views-eco
