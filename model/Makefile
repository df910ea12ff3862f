# Murphi models of the ring, run outside CI with `make -C model model`

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)
THREADS := 4
RUMUR := rumur --threads $(THREADS)
CC := cc
CFLAGS := -O2 -mcx16

# each run names its model and the constants it changes
RUNS := line_protocol line_protocol_buffers2 allocator_pipeline \
        allocator_pipeline_window1 allocator_pipeline_window1_errors

line_protocol_MODEL := line_protocol
line_protocol_buffers2_MODEL := line_protocol
line_protocol_buffers2_SED := -e 's/^  BUFFERS: 1;/  BUFFERS: 2;/'
allocator_pipeline_MODEL := allocator_pipeline

# a window of one slot is the only size at which a release can meet the
# refetch refusal that empties the window, and at which two spills of a
# frame share the line buffer
allocator_pipeline_window1_MODEL := allocator_pipeline
allocator_pipeline_window1_SED := -e 's/^  WINDOW: 2;/  WINDOW: 1;/' \
                                  -e 's/^  MAX_ERRORS: 1;/  MAX_ERRORS: 0;/'

# error responses at a window of one slot need two entries to stay under
# five minutes
allocator_pipeline_window1_errors_MODEL := allocator_pipeline
allocator_pipeline_window1_errors_SED := -e 's/^  WINDOW: 2;/  WINDOW: 1;/' \
                                         -e 's/^  ENTRIES: 3;/  ENTRIES: 2;/'

.PHONY: model model-bugs test clean
.SECONDEXPANSION:

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(RUNS)))

test:
	cd $(MODEL_DIR) && python3 -m unittest discover -s .

$(BUILD)/%.m: $(MODEL_DIR)/$$($$*_MODEL).m
	mkdir -p $(BUILD)
	$(if $($*_SED),sed $($*_SED),cat) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

# one thread gives the shortest counterexample
$(BUILD)/bug-%.c: RUMUR := rumur --threads 1

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on a violated property or a deadlock
$(BUILD)/%.log: $(BUILD)/%.bin
	/usr/bin/time -f '%e s elapsed' $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A2 'Status' $@ | tail -1
	grep 'states,' $@

# Each known wrong rule must give a counterexample. A name is the run and
# the BUG number, which the header of each model lists.
BUG_RUNS := line_protocol-1 line_protocol-2 line_protocol-3 line_protocol-4 \
            line_protocol-5 line_protocol-6 line_protocol-7 line_protocol-8 \
            line_protocol-9 line_protocol-10 line_protocol-11 \
            allocator_pipeline-1 allocator_pipeline-2 \
            allocator_pipeline_window1-3 allocator_pipeline-4 \
            allocator_pipeline-6 allocator_pipeline_window1-7 \
            allocator_pipeline-8 allocator_pipeline-9 allocator_pipeline-10 \
            allocator_pipeline-11

bug_run = $(firstword $(subst -, ,$(1)))
bug_number = $(lastword $(subst -, ,$(1)))

model-bugs: $(addprefix $(BUILD)/bug-,$(addsuffix .trace,$(BUG_RUNS)))

$(BUILD)/bug-%.m: $(MODEL_DIR)/$$($$(call bug_run,$$*)_MODEL).m
	mkdir -p $(BUILD)
	sed $($(call bug_run,$*)_SED) -e 's/^  BUG: 0;/  BUG: $(call bug_number,$*);/' $< > $@

$(BUILD)/bug-%.trace: $(BUILD)/bug-%.bin
	if $< > $@.full 2>&1; then echo "$*: no counterexample"; exit 1; fi
	grep -v -e '^$$' -e 'Undefined' $@.full > $@
	grep -m1 -e 'failed' -e 'deadlock' $@

clean:
	rm -rf $(BUILD)
