# Tool command lines of the project's own sign-off checks. The simulator is poppy,
# layout sessions are laypnr and the small clock case is synthesized with gatesyn.

CHECKS ?= build/checks
CHECK_THREADS := 2
CHECK_PLATFORM := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)

# Latest saved stage of the flow, and its parasitics once it is routed
CHECK_STAGES ?= 3_place 4_cts 5_route 6_final 7_eco
CHECK_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(stage).odb)))
CHECK_NETLIST ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(stage).v)))
CHECK_LAYOUT ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(stage).def)))
CHECK_TREE_DB ?= $(lastword $(wildcard $(foreach stage,$(filter-out 3_place,$(CHECK_STAGES)),$(BUILD)/$(stage).odb)))
# Sign-off's own extraction when it has run, one file a corner (% stands for it)
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
CHECK_SPEF ?= $(if $(wildcard $(SIGNOFF_PARASITICS)/SS.spef),$(SIGNOFF_PARASITICS)/%.spef,$(or $(lastword $(wildcard $(BUILD)/5_route.spef $(BUILD)/6_final.spef)),estimate))
CHECK_STITCH_LOG ?= $(LOGS)/3_place.log
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_DB ?= $(CHECK_DB)
CHECK_CORNERS := SS TT FF
CHECK_DOMAINS := clk_core clk_emu clk_host clk_ring

SIM := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps
GATE_SIM := $(SIM) -nospecify -initreg random:1
CHECK_PNR := PLATFORM_DIR=$(CHECK_PLATFORM) RESULTS=$(abspath $(BUILD)) REPORTS=$(abspath $(CHECKS)) \
	laypnr -threads $(CHECK_THREADS) -no_splash -exit
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v
# Bench plusargs of the workload runs, such as a speed grade's period
CHECK_BENCH_ARGS ?=
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LOG_CHECK := python3 scripts/check_log.py

.PHONY: checks check-reset check-scan check-vt check-hold check-clock check-power check-backdoor check-clock-case \
	checks-selftest checks-selftest-quick checks-selftest-power checks-selftest-backdoor
checks: check-reset check-scan check-vt check-hold check-clock check-power check-backdoor

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECK_PLATFORM) $@

# Four-state reset check on the RTL
RESET_SCENARIOS := together each_at_minimum core_emu_host_ring ring_host_emu_core emu_ring_core_host host_core_ring_emu
check-reset:
	@mkdir -p $(CHECKS)/reset
	$(SIM) tb/models/asap7_cells.v $(MACRO_MODELS) $(RTL_FILES) tests/checks/reset_check_tb.sv --top reset_check_tb \
		> $(CHECKS)/reset/sim.log 2>&1; \
	$(LOG_CHECK) $(CHECKS)/reset/sim.log --status $$? --done "RESET done" \
		--expect $(foreach name,$(RESET_SCENARIOS),reset_$(name)_unknown_samples)

# Scan shift through every chain of the latest netlist
check-scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	@test -n "$(CHECK_NETLIST)" || { echo "CHECK scan_shift none - FAIL"; echo "note: no netlist"; exit 1; }
	python3 scripts/scan_chains.py trace $(CHECK_NETLIST) $(CHECKS)/scan/chains.txt --platform $(CHECK_PLATFORM)
	$(SIM) -nospecify $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) tests/checks/scan_shift_tb.sv \
		--top scan_shift_tb +cycles=$$(cat $(CHECKS)/scan/chains.txt.cycles) > $(CHECKS)/scan/shift.log 2>&1 \
		|| { echo "CHECK scan_simulation_ran 0 1 FAIL"; tail -5 $(CHECKS)/scan/shift.log; exit 1; }
	python3 scripts/scan_chains.py judge $(CHECKS)/scan/chains.txt $(CHECKS)/scan/shift.log \
		--stitch-log $(CHECK_STITCH_LOG)

# Threshold-voltage share on the latest layout
check-vt:
	@test -n "$(CHECK_LAYOUT)" || { echo "CHECK slvt_share_pct none 32 FAIL"; echo "note: no layout"; exit 1; }
	python3 scripts/vt_share.py $(CHECK_LAYOUT) --platform $(CHECK_PLATFORM)

# Hold-buffer area on the latest database
check-hold:
	@mkdir -p $(CHECKS)/hold
	CHECK_DB=$(CHECK_DB) $(CHECK_PNR) scripts/hold_buffers.tcl > $(CHECKS)/hold/check.log 2>&1; \
	$(LOG_CHECK) $(CHECKS)/hold/check.log --status $$? --expect hold_buffer_area_pct

# Clock tree at each corner, one session each: database, SDC, parasitics, clocks, folder
clock_tree = mkdir -p $(5); status=0; for corner in $(CHECK_CORNERS); do \
		CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_SPEF=$$(echo "$(3)" | sed "s/%/$$corner/") CHECK_CLOCKS="$(4)" CHECK_CORNER=$$corner \
			$(CHECK_PNR) scripts/clock_tree.tcl > $(5)/$$corner.log 2>&1; \
		$(LOG_CHECK) $(5)/$$corner.log --status $$? \
			--expect $(foreach clock,$(4),clock_skew_$(clock)_$${corner}_ps) || status=1; \
	done; test $$status = 0

check-clock:
	@test -n "$(CHECK_TREE_DB)" || { echo "CHECK clock_tree none - FAIL"; echo "note: no database with a clock tree"; exit 1; }
	@$(call clock_tree,$(CHECK_TREE_DB),$(FUNC_SDC),$(CHECK_SPEF),$(CHECK_DOMAINS),$(CHECKS)/clock)

# Small four-clock case taken through clock tree, routing and extraction
CLOCK_CASE := $(CHECKS)/clock_case
check-clock-case: $(CLOCK_CASE)/5_route.odb
$(CLOCK_CASE)/5_route.odb: tests/checks/clock_case/clock_case.sv tests/checks/clock_case/clock_case.sdc tests/checks/clock_case/flow.tcl
	@mkdir -p $(CLOCK_CASE)
	gatesyn --top clock_case --threads $(CHECK_THREADS) --same-polarity \
		$(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
			AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
			--lib $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
		--lib $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
		$(foreach pattern,$(SYNTH_DONT_USE),--dont-use '$(pattern)') \
		--sdc tests/checks/clock_case/clock_case.sdc -o $(CLOCK_CASE)/clock_case.v tests/checks/clock_case/clock_case.sv \
		> $(CLOCK_CASE)/synth.log 2>&1 || { tail -5 $(CLOCK_CASE)/synth.log; exit 1; }
	CASE_DIR=$(abspath $(CLOCK_CASE)) $(CHECK_PNR) tests/checks/clock_case/flow.tcl > $(CLOCK_CASE)/flow.log 2>&1 \
		|| { tail -5 $(CLOCK_CASE)/flow.log; exit 1; }

# Idle-to-full power ratio from the workload on the latest netlist. The RTL run
# gives the windows, so the netlist run dumps only around them.
POWER := $(CHECKS)/power
check-power: $(POWER)/workload.vcd
	@test -n "$(POWER_DB)" || { echo "CHECK idle_power_ratio_pct none 15 FAIL"; echo "note: no database"; exit 1; }
	python3 scripts/power_windows.py windows $(POWER)/gate_workload.log > $(POWER)/windows
	@$(call power_ratio,$(POWER_DB),$(POWER)/windows,$(POWER)/ratio.log)

$(POWER)/workload.vcd: $(CELL_MODELS) $(POWER_NETLIST) $(RTL_FILES) $(BENCH_FILES) tests/checks/power_dump.sv
	@mkdir -p $(POWER)
	@test -n "$(POWER_NETLIST)" || { echo "CHECK idle_power_ratio_pct none 15 FAIL"; echo "note: no netlist"; exit 1; }
	$(SIM) tb/models/asap7_cells.v $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) --top bae_tb +test=workload $(CHECK_BENCH_ARGS) \
		> $(POWER)/rtl_workload.log 2>&1 || true
	python3 scripts/power_windows.py dump $(POWER)/rtl_workload.log > $(POWER)/dump_arguments
	rm -f $@
	$(GATE_SIM) $(CELL_MODELS) $(MACRO_MODELS) $(POWER_NETLIST) $(BENCH_FILES) tests/checks/power_dump.sv \
		--top bae_tb --top power_dump +test=workload $(CHECK_BENCH_ARGS) $$(cat $(POWER)/dump_arguments) +dump_file=$@ \
		> $(POWER)/gate_workload.log 2>&1 || true
	@test -s $@ || { echo "CHECK idle_power_ratio_pct none 15 FAIL"; tail -5 $(POWER)/gate_workload.log; exit 1; }

# Power ratio session: database, windows file, log
power_ratio = CHECK_DB=$(1) CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(subst %,TT,$(CHECK_SPEF)) CHECK_VCD=$(POWER)/workload.vcd \
		CHECK_SCOPE=bae_tb/dut CHECK_WINDOWS="$$(cat $(2))" CHECK_WORK=$(dir $(3)) \
		$(CHECK_PNR) scripts/power_ratio.tcl > $(3) 2>&1; \
	$(LOG_CHECK) $(3) --status $$? --expect idle_power_ratio_pct

# Backdoor slots, accesses and yields at the scheduler in the RTL workload run.
# The bench prints the full-load window only after it, so a first run gives the
# window and the second run counts with the monitor beside the bench. The window
# of the second run must match, or the counts belong to other times.
BACKDOOR := $(CHECKS)/backdoor
BACKDOOR_CHECKS := $(foreach scope,run full_load,$(foreach name,slots slots_offered accesses accesses_per_kslot \
	accesses_outside_slots yields slots_lost,backdoor_$(name)_$(scope))) backdoor_unknown_samples backdoor_window_unchanged

# Backdoor check: RTL files, folder
backdoor_check = mkdir -p $(2); \
	$(SIM) tb/models/asap7_cells.v $(MACRO_MODELS) $(1) $(BENCH_FILES) --top bae_tb +test=workload $(CHECK_BENCH_ARGS) \
		> $(2)/workload.log 2>&1; \
	grep -E '^FIGURE full_(start|end)_ns [0-9]+$$' $(2)/workload.log > $(2)/window; \
	$(SIM) tb/models/asap7_cells.v $(MACRO_MODELS) $(1) $(BENCH_FILES) tests/checks/backdoor_monitor.sv \
		--top bae_tb --top backdoor_monitor +test=workload $(CHECK_BENCH_ARGS) $$(sed 's/^FIGURE \([a-z_]*\) /+\1=/' $(2)/window) \
		> $(2)/monitor.log 2>&1; \
	status=$$?; \
	if test "$$(wc -l < $(2)/window)" = 2 && grep -E '^FIGURE full_(start|end)_ns ' $(2)/monitor.log | cmp -s - $(2)/window; then \
		echo "CHECK backdoor_window_unchanged 1 1 PASS" >> $(2)/monitor.log; \
	else \
		echo "CHECK backdoor_window_unchanged 0 1 FAIL" >> $(2)/monitor.log; \
	fi; \
	$(LOG_CHECK) $(2)/monitor.log --status $$status --done "BENCH PASS" --expect $(BACKDOOR_CHECKS)

check-backdoor:
	@$(call backdoor_check,$(RTL_FILES),$(BACKDOOR))

# Each check must fail on its faulty input with a measured figure: name, command, log
BAD := $(CHECKS)/bad
selftest = if ( $(2) ) > $(3) 2>&1; then \
		echo "selftest: $(1) PASSED on its faulty input"; exit 1; \
	elif grep -E "^CHECK [^ ]+ [0-9.]+ [^ ]+ FAIL$$" $(3); then \
		echo "selftest: $(1) failed on its faulty input, as it must"; \
	else \
		echo "selftest: $(1) did not run on its faulty input"; tail -5 $(3); exit 1; \
	fi

# The quick part leaves out the power ratio, whose faulty input needs the workload's activity dump
checks-selftest: checks-selftest-quick checks-selftest-power
checks-selftest-quick: $(CELL_MODELS) $(CLOCK_CASE)/5_route.odb checks-selftest-backdoor
	@mkdir -p $(BAD)
	@echo "selftest: reset check on the RTL with a reset synchronizer that never asserts"
	@$(call selftest,reset check,$(SIM) tb/models/asap7_cells.v $(MACRO_MODELS) \
		$(subst rtl/bae_reset_sync.sv,tests/checks/reset_sync_stuck.sv,$(RTL_FILES)) \
		tests/checks/reset_check_tb.sv --top reset_check_tb > $(BAD)/reset_sim.log 2>&1; \
		$(LOG_CHECK) $(BAD)/reset_sim.log --status $$? --done "RESET done" \
			--expect $(foreach name,$(RESET_SCENARIOS),reset_$(name)_unknown_samples),$(BAD)/reset.log)

	@echo "selftest: scan shift with the scan enable of one flop tied low"
	@python3 tests/checks/bad_inputs.py scan $(CHECK_NETLIST) $(BAD)/scan.v
	@$(call selftest,scan shift,python3 scripts/scan_chains.py trace $(BAD)/scan.v $(BAD)/scan_chains.txt \
		--platform $(CHECK_PLATFORM) && $(SIM) -nospecify $(CELL_MODELS) $(MACRO_MODELS) $(BAD)/scan.v \
		tests/checks/scan_shift_tb.sv --top scan_shift_tb +cycles=$$(cat $(BAD)/scan_chains.txt.cycles) \
		> $(BAD)/scan_sim.log 2>&1 && python3 scripts/scan_chains.py judge $(BAD)/scan_chains.txt $(BAD)/scan_sim.log,$(BAD)/scan.log)

	@echo "selftest: threshold voltages with every RVT cell and one flop made SLVT"
	@python3 tests/checks/bad_inputs.py vt $(CHECK_NETLIST) $(BAD)/vt.v
	@$(call selftest,threshold voltages,python3 scripts/vt_share.py $(BAD)/vt.v --platform $(CHECK_PLATFORM),$(BAD)/vt.log)

	@echo "selftest: hold buffers of the small case as built, then with 8% of the cell area added under the repair's names"
	@CHECK_DB=$(CLOCK_CASE)/5_route.odb $(CHECK_PNR) scripts/hold_buffers.tcl > $(CLOCK_CASE)/hold.log 2>&1; \
		$(LOG_CHECK) $(CLOCK_CASE)/hold.log --status $$? --expect hold_buffer_area_pct
	@CHECK_DB=$(CLOCK_CASE)/5_route.odb CHECK_OUTPUT=$(BAD)/hold.odb $(CHECK_PNR) tests/checks/add_hold_buffers.tcl \
		> $(BAD)/hold_input.log 2>&1
	@$(call selftest,hold buffers,CHECK_DB=$(BAD)/hold.odb $(CHECK_PNR) scripts/hold_buffers.tcl > $(BAD)/hold_run.log 2>&1; \
		$(LOG_CHECK) $(BAD)/hold_run.log --status $$? --expect hold_buffer_area_pct,$(BAD)/hold.log)

	@echo "selftest: clock tree of the small case as built, then with twelve buffers before one register"
	@$(call clock_tree,$(CLOCK_CASE)/5_route.odb,tests/checks/clock_case/clock_case.sdc,$(CLOCK_CASE)/5_route.spef,$(CHECK_DOMAINS),$(CLOCK_CASE)/check)
	@CHECK_DB=$(CLOCK_CASE)/5_route.odb CHECK_OUTPUT=$(BAD)/skew.odb $(CHECK_PNR) tests/checks/skew_clock.tcl > $(BAD)/skew_input.log 2>&1
	@$(call selftest,clock tree,$(call clock_tree,$(BAD)/skew.odb,tests/checks/clock_case/clock_case.sdc,$(CLOCK_CASE)/5_route.spef,$(CHECK_DOMAINS),$(BAD)/clock),$(BAD)/clock.log)

checks-selftest-power: $(POWER)/workload.vcd
	@mkdir -p $(BAD)
	@echo "selftest: power ratio with the idle window set to the full-load window"
	@python3 tests/checks/bad_inputs.py power $(POWER)/gate_workload.log $(BAD)/power_windows.log
	@grep -h "^DUMP done" $(POWER)/gate_workload.log >> $(BAD)/power_windows.log
	@python3 scripts/power_windows.py windows $(BAD)/power_windows.log > $(BAD)/power_windows
	@$(call selftest,power ratio,$(call power_ratio,$(POWER_DB),$(BAD)/power_windows,$(BAD)/power_run.log),$(BAD)/power.log)

checks-selftest-backdoor:
	@mkdir -p $(BAD)
	@echo "selftest: backdoor slots with a scheduler that yields to every design read"
	@python3 tests/checks/bad_inputs.py admit rtl/bae_scheduler.sv $(BAD)/bae_scheduler.sv
	@$(call selftest,backdoor slots,$(call backdoor_check,$(subst rtl/bae_scheduler.sv,$(BAD)/bae_scheduler.sv,$(RTL_FILES)),$(BAD)/backdoor),$(BAD)/backdoor.log)
