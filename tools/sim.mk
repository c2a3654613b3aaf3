# Testbench runs: `make sim` in poppy, `make sim-verilator` in Verilator as the sign-off runs them.
# Every entry of the bench plusargs in design.json is one run; one more run of reset_all starts the design
# from a random state in each simulator.

SIM_DIR ?= build/tb
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 0.909
SIM_SEED ?= 7
SIM_TOP := bae_tb

SIM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v tb/models/asap7_cells.v
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH := tb/bae_model.sv tb/bae_emu_agent.sv tb/bae_host_agent.sv tb/bae_ring_agent.sv tb/bae_tb.sv
SIM_FILES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# Run names as the sign-off writes them: test=random,seed=2
SIM_RUNS ?= $(shell python3 -c 'import json; \
  print(" ".join(",".join(w.lstrip("+") for w in p.split()) for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# Prints one line a run and fails after the last run if any failed
define sim_check
	@failed=0; \
	for log in $(1); do \
	  if tail -n 20 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-40s %-5s %s s\n' "$$(basename $$log .log)" $$result "$$(tail -n 1 $$log.time)"; \
	done; \
	exit $$failed
endef

.PHONY: sim sim-verilator

$(SIM_DIR)/files.f: design.json $(SIM_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_FILES) > $@

# Poppy: four-state, one compile and run a test
sim: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy
	@for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.log; \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  /usr/bin/time -f %e -o $$log.time poppy sim -f $< --top $(SIM_TOP) --threads $(SIM_THREADS) --seed $(SIM_SEED) \
	    $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || true; \
	done
	@/usr/bin/time -f %e -o $(SIM_DIR)/poppy/random_start.log.time poppy sim -f $< --top $(SIM_TOP) \
	  --threads $(SIM_THREADS) --seed $(SIM_SEED) --two-state=random:$(SIM_SEED) --two-state-module bae \
	  +test=reset_all +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/random_start.log 2>&1 || true
	$(call sim_check,$(foreach run,$(SIM_RUNS),$(SIM_DIR)/poppy/$(run).log) $(SIM_DIR)/poppy/random_start.log)

# Verilator: the bench builds once, as the sign-off builds it
$(SIM_DIR)/verilator/V$(SIM_TOP): $(SIM_DIR)/files.f
	verilator --binary --timing -Wno-fatal --x-initial unique --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator \
	  -j $(SIM_THREADS) -f $< > $(SIM_DIR)/verilator.build.log 2>&1

sim-verilator: $(SIM_DIR)/verilator/V$(SIM_TOP)
	@for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator/$$run.log; \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  /usr/bin/time -f %e -o $$log.time $< $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || true; \
	done
	@/usr/bin/time -f %e -o $(SIM_DIR)/verilator/random_start.log.time $< +verilator+rand+reset+2 \
	  +verilator+seed+$(SIM_SEED) +test=reset_all +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/verilator/random_start.log 2>&1 || true
	$(call sim_check,$(foreach run,$(SIM_RUNS),$(SIM_DIR)/verilator/$(run).log) $(SIM_DIR)/verilator/random_start.log)
