# Protocol models, run by `make model` outside CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_BUILD := build/model

.PHONY: model model-broken

# Sizes of the row pipeline model, as settings of its constants
ROW_SIZE_main :=
ROW_SIZE_burst := DESIGN_WRITES=1 BACKDOOR_ACCESSES=3
ROW_SIZE_wide := BANKS=3 DESIGN_WRITES=1
ROW_SIZE_phase := PHASE_SCENARIO=1 DESIGN_WRITES=1
ROW_SIZE_idle := DESIGN_IDLE=1 DESIGN_WRITES=1 BACKDOOR_ACCESSES=3
ROW_SIZES := main burst wide phase idle

# A setting that matches no constant stops the build, so that a renamed
# constant cannot leave a run at its default size.
define set_constants
cp $(1) $(2).tmp
for setting in $(3); do \
  name=$${setting%%=*}; \
  grep -q "^  $$name: " $(2).tmp || { echo "$(1) has no constant $$name"; exit 1; }; \
  sed -i "s/^  $$name: .*/  $$name: $${setting#*=};/" $(2).tmp; \
done
mv $(2).tmp $(2)
endef

model: $(MODEL_BUILD)/backdoor.pass $(foreach size,$(ROW_SIZES),$(MODEL_BUILD)/row_pipeline_$(size).pass)

$(MODEL_BUILD)/backdoor.m: model/backdoor.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/row_pipeline_%.m: model/row_pipeline.m
	mkdir -p $(MODEL_BUILD)
	$(call set_constants,$<,$@,$(ROW_SIZE_$*))

# The generated verifier uses a 16-byte compare-and-swap, hence -mcx16.
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	$< > $(MODEL_BUILD)/$*.log 2>&1 || (tail -40 $(MODEL_BUILD)/$*.log; exit 1)
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, " $(MODEL_BUILD)/$*.log
	touch $@

# Each check must fail once on a deliberately broken rule. These run on one
# thread, so the verifier searches breadth first and the trace is the shortest.

BACKDOOR_BREAK_1 := data beat executed as a command
BACKDOOR_BREAK_2 := tile starts a command that the host has dropped
BACKDOOR_BREAK_3 := host and tile disagree on the next command
BACKDOOR_BREAK_4 := response beat with no command outstanding
BACKDOOR_BREAK_5 := response FIFO overflow
BACKDOOR_BREAK_6 := every command completes once resets stop

ROW_BREAK_1 := two operations on one bank at one edge
ROW_BREAK_2 := merged row differs from the latest value
ROW_BREAK_3 := backdoor accesses out of order
ROW_BREAK_4 := backdoor queue drains
ROW_BREAK_5 := write-back due on a design edge
ROW_BREAK_6 := backdoor access waits for its own write-back
ROW_BREAK_7 := write-back due on a design edge
ROW_BREAK_8 := write-back loses an update
ROW_BREAK_SIZE_3 := BACKDOOR_QUEUE=2
ROW_BREAK_SIZE_5 := PHASE_SCENARIO=1
ROW_BREAK_SIZE_6 := DESIGN_IDLE=1

BACKDOOR_BREAKS := 1 2 3 4 5 6
ROW_BREAKS := 1 2 3 4 5 6 7 8

model-broken: $(foreach n,$(BACKDOOR_BREAKS),$(MODEL_BUILD)/broken/backdoor_$(n).fail) \
              $(foreach n,$(ROW_BREAKS),$(MODEL_BUILD)/broken/row_pipeline_$(n).fail)

$(MODEL_BUILD)/broken/backdoor_%.m: model/backdoor.m
	mkdir -p $(MODEL_BUILD)/broken
	$(call set_constants,$<,$@,BREAK=$*)

$(MODEL_BUILD)/broken/row_pipeline_%.m: model/row_pipeline.m
	mkdir -p $(MODEL_BUILD)/broken
	$(call set_constants,$<,$@,BREAK=$* $(ROW_BREAK_SIZE_$*))

$(MODEL_BUILD)/broken/%.c: $(MODEL_BUILD)/broken/%.m
	$(RUMUR) --threads 1 --colour off --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/broken/%.verifier: $(MODEL_BUILD)/broken/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/broken/backdoor_%.fail: $(MODEL_BUILD)/broken/backdoor_%.verifier
	! $< > $(MODEL_BUILD)/broken/backdoor_$*.log 2>&1
	grep -F "$(BACKDOOR_BREAK_$*)" $(MODEL_BUILD)/broken/backdoor_$*.log
	touch $@

$(MODEL_BUILD)/broken/row_pipeline_%.fail: $(MODEL_BUILD)/broken/row_pipeline_%.verifier
	! $< > $(MODEL_BUILD)/broken/row_pipeline_$*.log 2>&1
	grep -F "$(ROW_BREAK_$*)" $(MODEL_BUILD)/broken/row_pipeline_$*.log
	touch $@

.PRECIOUS: $(MODEL_BUILD)/row_pipeline_%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier \
           $(MODEL_BUILD)/broken/backdoor_%.m $(MODEL_BUILD)/broken/row_pipeline_%.m $(MODEL_BUILD)/broken/%.c $(MODEL_BUILD)/broken/%.verifier
