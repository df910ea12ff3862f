# Clock tree, routing, fill and GDS for klamath_rbm, included by the top
# Makefile after flow/flow.mk, whose key files and settings it shares.

BACKEND_COMMON := flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC)

# ROUTE_ITERATIONS is the last optimization iteration of the router, which
# counts from 0 and stops early once no violation is left. The ECO's route
# of the third pass was down to its last 8 violations by the 15th. Thread
# counts are pinned, since the router's result depends on them. The router
# runs with the machine to itself (14 threads, about 30 GB): at 8 threads
# run route-fourth's detailed route took 2 h 57 min and 22 GB.
ROUTE_THREADS ?= 14
ECO_THREADS ?= 14
ROUTE_ITERATIONS ?= 30

# The first detailed route serves only the extraction that the ECO round
# eco1 repairs on, and eco1 routes every signal net again, so with two ECO
# rounds the first route stops after its fourth iteration (last iteration
# 3). By then every net has its wires and the violations left are local
# spacing and short misses (run repair-fourth: 11,144 after the fourth
# iteration, 77 minutes in, where its third and fourth iterations took 18
# and 12 minutes; run repair-third went from 16,818 to 4,858 in six more
# iterations). With the swap round alone (ECO_ROUNDS = 1, the default) the
# first route is the final one and runs to ROUTE_ITERATIONS.
ROUTE_FIRST_ITERATIONS ?= $(if $(filter 2,$(ECO_ROUNDS)),3,$(ROUTE_ITERATIONS))

.PHONY: cts global-route route eco finish gds

cts: $(FLOW_BUILD)/cts.odb
global-route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/cts.key: $(FLOW_BUILD)/place_detail.odb FORCE
	$(call flow_key,$@,$< flow/cts.tcl $(BACKEND_COMMON))
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.key
	$(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_BUILD)/cts.log 2>&1 || { tail -20 $(FLOW_BUILD)/cts.log; exit 1; }
	@grep -E '^(CTS|CLOCK|SLACK|DENSITY)' $(FLOW_BUILD)/cts.log

$(FLOW_BUILD)/global_route.key: $(FLOW_BUILD)/cts.odb FORCE
	$(call flow_key,$@,$< flow/global_route.tcl flow/layer_rc.tcl flow/crowded.tcl $(BACKEND_COMMON))
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.key
	$(FLOW_OPENROAD) flow/global_route.tcl > $(FLOW_BUILD)/global_route.log 2>&1 || { tail -20 $(FLOW_BUILD)/global_route.log; exit 1; }
	@grep -E '^(SLACK|DENSITY)' $(FLOW_BUILD)/global_route.log

$(FLOW_BUILD)/route.key: $(FLOW_BUILD)/global_route.odb FORCE
	$(call flow_key,$@,$< flow/route.tcl $(BACKEND_COMMON),ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(ROUTE_FIRST_ITERATIONS))
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.key
	FLOW_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(ROUTE_FIRST_ITERATIONS) $(FLOW_OPENROAD) flow/route.tcl > $(FLOW_BUILD)/route.log 2>&1 || { tail -20 $(FLOW_BUILD)/route.log; exit 1; }
	@grep -E '^(SLACK|ROUTE|Total )' $(FLOW_BUILD)/route.log

# ECO on the routed database in one or two rounds. With two, the first
# (eco1) repairs with new and resized cells on the extracted parasitics and
# routes every signal net again around the clock, which keeps its wires; it
# costs about as long as the first detailed route. The last round swaps
# thresholds on the extraction before it (ECO_MODE = swap), which moves no
# wire. On route-sixth's database the first round met hold at every corner
# and the router ended with no violation, where the swaps alone left 42
# hold misses at FF.
#
# The default is the swap round alone, on a first route run to
# ROUTE_ITERATIONS. On the repaired RTL a detailed route of every signal
# net takes about two hours on 14 threads (run repair-fifth: 66 minutes to
# the end of the fourth iteration; run repair-third: 85 minutes for ten,
# with 4,858 violations left), so two rounds put the base revision from
# synthesis to the end of its sign-off at about seven hours by these stage
# times, and one round at about five and a half. The swap round adds no cell: it fixes hold only by taking
# SLVT cells back to LVT and by speeding a capture register's own clock
# buffer, so hold misses at FF on the route's extraction can remain after
# it. ECO_ROUNDS = 2 runs eco1 before it.
ECO_ROUNDS ?= 1

# A full round in two sessions: repairs and legalization, then a fresh
# global route and the detailed route (FROM, TO)
define eco_full
	ECO_PHASE=repair ECO_MODE=full ECO_FROM=$(1) ECO_TO=$(2) FLOW_THREADS=$(ECO_THREADS) $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/$(2)_repair.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(2)_repair.log; exit 1; }
	@grep -E '^(SLACK|ELECTRICAL|CTS|PORTS|ECO|CLOCK|DENSITY)' $(FLOW_BUILD)/$(2)_repair.log
	ECO_PHASE=route ECO_MODE=full ECO_FROM=$(1) ECO_TO=$(2) FLOW_THREADS=$(ECO_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(2).log; exit 1; }
	@grep -E '^(SLACK|ELECTRICAL|CTS|PORTS|ECO|ROUTE|CLOCK|DENSITY)' $(FLOW_BUILD)/$(2).log
endef
ECO_MODE ?= swap
ECO_SOURCE := $(if $(filter 2,$(ECO_ROUNDS)),eco1,route)

$(FLOW_BUILD)/eco1.key: $(FLOW_BUILD)/route.odb FORCE
	$(call flow_key,$@,$< $(FLOW_BUILD)/route.spef flow/eco.tcl flow/crowded.tcl $(BACKEND_COMMON),ECO_THREADS=$(ECO_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS))
$(FLOW_BUILD)/eco1.odb: $(FLOW_BUILD)/eco1.key
	$(call eco_full,route,eco1)

$(FLOW_BUILD)/eco.key: $(FLOW_BUILD)/$(ECO_SOURCE).odb FORCE
	$(call flow_key,$@,$< $(FLOW_BUILD)/$(ECO_SOURCE).spef flow/eco.tcl flow/crowded.tcl $(BACKEND_COMMON),ECO_THREADS=$(ECO_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ECO_ROUNDS=$(ECO_ROUNDS) ECO_MODE=$(ECO_MODE))
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.key
ifeq ($(ECO_MODE),swap)
	ECO_MODE=swap ECO_FROM=$(ECO_SOURCE) ECO_TO=eco FLOW_THREADS=$(ECO_THREADS) $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco.log; exit 1; }
	@grep -E '^(SLACK|ELECTRICAL|CTS|PORTS|ECO|ROUTE|CLOCK|DENSITY)' $(FLOW_BUILD)/eco.log
else
	$(call eco_full,$(ECO_SOURCE),eco)
endif

$(FLOW_BUILD)/final.key: $(FLOW_BUILD)/eco.odb FORCE
	$(call flow_key,$@,$< flow/finish.tcl $(BACKEND_COMMON))
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.key
	$(FLOW_OPENROAD) flow/finish.tcl > $(FLOW_BUILD)/finish.log 2>&1 || { tail -20 $(FLOW_BUILD)/finish.log; exit 1; }
	@grep -E '^(CLOCK|SLACK|REFETCH|SRAM)' $(FLOW_BUILD)/finish.log

# The DEF is written with the database, so the database stands for both
$(FLOW_BUILD)/gds.key: $(FLOW_BUILD)/final.odb FORCE
	$(call flow_key,$@,$< $(FLOW_BUILD)/final.def flow/gds.py)
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.key
	klayout -zz -r flow/gds.py -rd in_def=$(FLOW_BUILD)/final.def -rd out_gds=$@ > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }
	@grep -E '^GDS' $(FLOW_BUILD)/gds.log
