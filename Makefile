DESIGN := bae
SLICES ?= 4
THREADS ?= 8

BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC ?= constraints/func.sdc
FUNC_SDC ?= constraints/func.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

export DESIGN SLICES THREADS PLATFORM_DIR SDC
export RESULTS := $(abspath $(BUILD))
export REPORTS := $(abspath $(REPORTS))

# Stages in order; make flow runs through detailed routing
STAGES := synth floorplan pdn place cts route finish
FLOW_STAGE ?= route

.PHONY: all flow synth floorplan pdn place cts route finish gds eco picture doc-picture check-floorplan early function gate gate-selftest power-sources function-paths test signoff clean-flow FORCE
all: flow
flow: $(FLOW_STAGE)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/7_eco.gds
eco: $(BUILD)/7_eco.odb

# Content stamps
# A stamp holds the sums of a stage's inputs and is rewritten only when they change,
# so a stage is redone for new content and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl scripts/unit_report.tcl flow/settings.tcl tools/layout_hooks.tcl,$(SLICES) $(RTL_FILES))

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v $(SDC) flow/settings.tcl tools/layout_hooks.tcl flow/floorplan.tcl flow/scan.tcl,)

$(STAMPS)/pdn.sha: FORCE | $(BUILD)/2_floorplan.odb
	$(call stamp,$(STAMPS)/floorplan.sha flow/settings.tcl tools/layout_hooks.tcl flow/pdn.tcl,)

$(STAMPS)/place.sha: FORCE | $(BUILD)/2_pdn.odb
	$(call stamp,$(STAMPS)/pdn.sha $(SDC) flow/settings.tcl tools/layout_hooks.tcl flow/place.tcl flow/stitch.tcl,)

$(STAMPS)/cts.sha: FORCE | $(BUILD)/3_place.odb
	$(call stamp,$(STAMPS)/place.sha $(SDC) flow/settings.tcl tools/layout_hooks.tcl flow/cts.tcl,)

$(STAMPS)/route.sha: FORCE | $(BUILD)/4_cts.odb
	$(call stamp,$(STAMPS)/cts.sha $(SDC) flow/settings.tcl tools/layout_hooks.tcl flow/route.tcl,)

$(STAMPS)/finish.sha: FORCE | $(BUILD)/5_route.odb
	$(call stamp,$(STAMPS)/route.sha $(SDC) flow/settings.tcl tools/layout_hooks.tcl flow/finish.tcl,)

$(BUILD)/7_eco.gds: $(BUILD)/7_eco.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py $(BUILD)/7_eco.def $@

# ECO rounds on the final database: ECO_EDITS names a script of edits and ECO_SDC
# the mode it is timed in. The clock round, in functional mode, evens the macros'
# clock arrivals against the registers and meets hold again. The standing shift
# round after it buffers the test inputs, meets hold in shift mode and repairs
# slew on the routed wires. CLOCK_EDITS names the clock round's edits, which
# the speed grade follows with setup repair.
CLOCK_EDITS ?= flow/eco_clock.tcl
export CLOCK_EDITS
$(STAMPS)/eco_clock.sha: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(STAMPS)/finish.sha $(FUNC_SDC) flow/settings.tcl tools/layout_hooks.tcl flow/eco.tcl $(sort flow/eco_clock.tcl $(CLOCK_EDITS)),)

ECO_EDITS ?= flow/eco_shift.tcl
ECO_SDC ?= constraints/shift.sdc
export ECO_EDITS
$(STAMPS)/eco.sha: FORCE | $(BUILD)/7_clock.odb
	$(call stamp,$(STAMPS)/eco_clock.sha $(ECO_SDC) flow/settings.tcl tools/layout_hooks.tcl flow/eco.tcl $(ECO_EDITS),)

include tools/flow.mk

# ECO of release 1.1 on the final database of release 1.0. The patch in eco/
# applies to a copy of the RTL, testbench and constraints in the ECO's build
# folder; the frozen files and 1.0's stages stay as they are.
ECO := eco1
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_PATCH := eco/$(ECO).patch
ECO_REGISTERS := eco/$(ECO).registers
ECO_FUNC_SDC := $(ECO_SOURCE)/constraints/func.sdc
ECO_SHIFT_SDC := $(ECO_SOURCE)/constraints/shift.sdc
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_FINAL := 8_$(ECO)
eco_design_files = $(shell python3 -c 'import json, sys; design = json.load(open("$(ECO_SOURCE)/design.json")); \
	print(" ".join(design["$(1)"] if "$(1)" == "files" else design["bench"]["files"]))')

# The sub-makes of the own checks, hand-off and equivalence run with BUILD set
# to the ECO's folder, where these stages would clash with the flow's own
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(ECO_STAMPS)/source.sha: FORCE
	$(call stamp,$(ECO_PATCH) scripts/eco_source.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv constraints/*.sdc)),)

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source.sha
	python3 scripts/eco_source.py $(ECO_PATCH) $(ECO_SOURCE)

$(ECO_STAMPS)/synth.sha: FORCE | $(ECO_SOURCE)/design.json
	$(call stamp,$(ECO_STAMPS)/source.sha tools/synth.tcl scripts/unit_report.tcl flow/settings.tcl tools/layout_hooks.tcl,$(SLICES))

# Cones of the patch, from its synthesis, against the netlist of 1.0's final layout
$(ECO_STAMPS)/cones.sha: FORCE | $(ECO_BUILD)/1_synth.v $(BUILD)/7_eco.odb
	$(call stamp,$(ECO_STAMPS)/synth.sha $(STAMPS)/eco.sha $(ECO_REGISTERS) scripts/eco_cones.py scripts/netlist.py,)

$(ECO_BUILD)/eco_patch.tcl: $(ECO_STAMPS)/cones.sha
	python3 scripts/eco_cones.py $(ECO_BUILD)/1_synth.v $(BUILD)/7_eco.v $(ECO_REGISTERS) $@ --prefix $(ECO)_

# The functional round on a copy of 1.0's final database, a shift round for
# hold and slew on the routed wires, and a last functional round for hold
$(ECO_STAMPS)/edits.sha: FORCE | $(ECO_BUILD)/eco_patch.tcl
	$(call stamp,$(ECO_STAMPS)/cones.sha flow/settings.tcl tools/layout_hooks.tcl flow/eco.tcl flow/$(ECO)_edits.tcl,)

$(ECO_STAMPS)/shift.sha: FORCE | $(ECO_BUILD)/8_edits.odb
	$(call stamp,$(ECO_STAMPS)/edits.sha flow/settings.tcl tools/layout_hooks.tcl flow/eco.tcl flow/$(ECO)_hold.tcl,)

$(ECO_STAMPS)/final.sha: FORCE | $(ECO_BUILD)/8_shift.odb
	$(call stamp,$(ECO_STAMPS)/shift.sha flow/settings.tcl tools/layout_hooks.tcl flow/eco.tcl flow/$(ECO)_hold.tcl,)

$(ECO_BUILD)/$(ECO_FINAL).gds: $(ECO_BUILD)/$(ECO_FINAL).odb scripts/gds_merge.py
	python3 scripts/gds_merge.py $(ECO_BUILD)/$(ECO_FINAL).def $@

include tools/eco.mk
endif

.PHONY: $(ECO) $(ECO)-source $(ECO)-function $(ECO)-checks $(ECO)-power-sources $(ECO)-frozen $(ECO)-equiv $(ECO)-handoff $(ECO)-signoff
$(ECO)-source: $(ECO_SOURCE)/design.json
$(ECO): $(ECO_BUILD)/$(ECO_FINAL).gds

# Function checks of the ECO's configuration on the patched RTL and testbench
$(ECO)-function: $(ECO_SOURCE)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$(ECO)_function

# Own checks on the ECO's layout, with its RTL, testbench, constraints and stitch report
ECO_CHECKS := BUILD=$(ECO_BUILD) CHECKS=build/checks_$(ECO) CHECK_STAGES=$(ECO_FINAL) \
	SIGNOFF_PARASITICS=build/signoff/$(DESIGN)_$(ECO)/parasitics FUNC_SDC=$(ECO_FUNC_SDC) \
	CHECK_STITCH_LOG=$(ECO_LOGS)/8_edits.log
$(ECO)-checks: $(ECO_SOURCE)/design.json
	$(MAKE) checks $(ECO_CHECKS) RTL_FILES="$(call eco_design_files,files)" BENCH_FILES="$(call eco_design_files,bench)"
	$(call check_floorplan,$(ECO_BUILD)/$(ECO_FINAL).odb,$(ECO))

$(ECO)-power-sources: $(ECO_BUILD)/$(ECO_FINAL).odb
	python3 scripts/power_sources.py $(ECO_BUILD)/$(ECO_FINAL).def $(ECO_BUILD)/power_sources.toml
	@cmp -s $(ECO_BUILD)/power_sources.toml signoff/bae.power.toml || \
		{ echo "signoff/bae.power.toml differs from the ECO's layout"; exit 1; }

# Hand-off views of release 1.1, read back and seen failing when damaged, as
# 1.0's are. The abstract must be 1.0's, since the ECO keeps the outline, pins
# and pin order.
ECO_HANDOFF := $(ECO_CHECKS) HANDOFF_STAGE=$(ECO_FINAL) HANDOFF_SDC_DIR=$(ECO_SOURCE)/constraints
$(ECO)-handoff: $(ECO)
	$(MAKE) handoff
	$(MAKE) handoff handoff-check handoff-selftest $(ECO_HANDOFF) RTL_FILES="$(call eco_design_files,files)" \
		BENCH_FILES="$(call eco_design_files,bench)"
	cmp $(BUILD)/handoff/$(DESIGN).lef $(ECO_BUILD)/handoff/$(DESIGN).lef
	@echo "$(ECO)-handoff: the abstract of release 1.1 equals that of release 1.0"

# The committed [frozen] table must list exactly the cells that the layout's ECO removed
$(ECO)-frozen: $(ECO_BUILD)/$(ECO_FINAL).odb
	python3 scripts/eco_frozen.py $(ECO_LOGS)/8_edits.log $(ECO_BUILD)/frozen.toml --start $(BUILD)/7_eco.def
	@cmp -s $(ECO_BUILD)/frozen.toml signoff/$(DESIGN)_$(ECO).frozen.toml || \
		{ echo "signoff/$(DESIGN)_$(ECO).frozen.toml differs from the layout: copy $(ECO_BUILD)/frozen.toml"; exit 1; }

# Equivalence of the ECO's final netlist with the patched RTL
$(ECO)-equiv: $(ECO_BUILD)/$(ECO_FINAL).odb
	$(MAKE) equiv BUILD=$(ECO_BUILD) RTL_FILES="$(call eco_design_files,files)" \
		EQUIV_NETLIST=$(ECO_BUILD)/$(ECO_FINAL).v EQUIV_DIR=$$(readlink -f build)/equiv_$(ECO)

$(ECO)-signoff: $(ECO) $(ECO)-power-sources $(ECO)-frozen
	status=0; signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_MODE) || status=1; \
	$(MAKE) $(ECO)-checks || status=1; $(MAKE) $(ECO)-equiv || status=1; exit $$status

# Speed grade of release 1.2: the sources of release 1.1 at clk_core 1,200 MHz
# and clk_emu 600 MHz, laid out from synthesis by the same stage scripts into
# a folder of its own. Only the constraints are retimed (scripts/grade_source.py).
GRADE := 1200
GRADE_CLOCKS := --core-ps 833 --emu-ps 1666
GRADE_BUILD := build/$(DESIGN)_$(GRADE)
GRADE_SOURCE := $(GRADE_BUILD)/src
GRADE_STAMPS := $(GRADE_BUILD)/stamps
GRADE_FUNC_SDC := $(GRADE_SOURCE)/constraints/func.sdc
GRADE_SHIFT_SDC := $(GRADE_SOURCE)/constraints/shift.sdc
GRADE_SIGNOFF_CONFIG := signoff/$(DESIGN)_$(GRADE).toml
GRADE_SIGNOFF := build/signoff/$(DESIGN)_$(GRADE)
GRADE_STAGE ?= gds
grade_design_files = $(shell python3 -c 'import json; design = json.load(open("$(GRADE_SOURCE)/design.json")); \
	print(" ".join(design["$(1)"] if "$(1)" == "files" else design["bench"]["files"]))')
GRADE_FLOW = BUILD=$(GRADE_BUILD) SDC=$(GRADE_FUNC_SDC) FUNC_SDC=$(GRADE_FUNC_SDC) ECO_SDC=$(GRADE_SHIFT_SDC) \
	CLOCK_EDITS=flow/grade_clock.tcl \
	SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) RTL_FILES="$(call grade_design_files,files)" \
	BENCH_FILES="$(call grade_design_files,bench)" CHECK_BENCH_ARGS=+period_ns=0.833

ifneq ($(abspath $(BUILD)),$(abspath $(GRADE_BUILD)))
$(GRADE_STAMPS)/source.sha: FORCE
	$(call stamp,$(ECO_PATCH) scripts/eco_source.py scripts/grade_source.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv constraints/*.sdc)),$(GRADE_CLOCKS))

$(GRADE_SOURCE)/design.json: $(GRADE_STAMPS)/source.sha
	python3 scripts/eco_source.py $(ECO_PATCH) $(GRADE_SOURCE)
	python3 scripts/grade_source.py $(GRADE_SOURCE) $(GRADE_CLOCKS)
endif

.PHONY: grade grade-source grade-function grade-early grade-checks grade-power-sources grade-equiv grade-paths \
	grade-handoff grade-signoff
grade-source: $(GRADE_SOURCE)/design.json

# The grade's layout to GDS, or to GRADE_STAGE (place, cts, route, ...)
grade: $(GRADE_SOURCE)/design.json
	$(MAKE) $(GRADE_STAGE) $(GRADE_FLOW)

# Function checks at the grade's clocks: the bench runs at 833 ps
grade-function: $(GRADE_SOURCE)/design.json
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/$(DESIGN)_$(GRADE)_function

grade-early: $(GRADE_SOURCE)/design.json
	$(MAKE) early $(GRADE_FLOW)

# Own checks on the grade's layout, with sign-off's parasitics of it
grade-checks: $(GRADE_SOURCE)/design.json
	$(MAKE) checks $(GRADE_FLOW) CHECKS=build/checks_$(GRADE) SIGNOFF_PARASITICS=$(GRADE_SIGNOFF)/parasitics
	$(MAKE) check-floorplan $(GRADE_FLOW)
	$(call check_floorplan,$(GRADE_BUILD)/7_eco.odb,$(GRADE))

grade-power-sources: $(GRADE_SOURCE)/design.json
	$(MAKE) power-sources $(GRADE_FLOW)

grade-equiv: $(GRADE_SOURCE)/design.json
	$(MAKE) equiv $(GRADE_FLOW) EQUIV_NETLIST=$(GRADE_BUILD)/7_eco.v EQUIV_DIR=$$(readlink -f build)/equiv_$(GRADE)

grade-paths: $(GRADE_SOURCE)/design.json
	$(MAKE) function-paths $(GRADE_FLOW) PATHS_PARASITICS=$(GRADE_SIGNOFF)/parasitics PATHS_SDC=$(GRADE_FUNC_SDC)

# Hand-off views of the grade, read back and seen failing when damaged. The
# abstract must be 1.0's, since the grade keeps the outline, pins and pin order.
grade-handoff: grade
	$(MAKE) handoff
	$(MAKE) handoff handoff-check handoff-selftest $(GRADE_FLOW) CHECKS=build/checks_$(GRADE) \
		SIGNOFF_PARASITICS=$(GRADE_SIGNOFF)/parasitics HANDOFF_SDC_DIR=$(GRADE_SOURCE)/constraints
	cmp $(BUILD)/handoff/$(DESIGN).lef $(GRADE_BUILD)/handoff/$(DESIGN).lef
	@echo "grade-handoff: the abstract of the grade equals that of release 1.0"

grade-signoff: $(ECO) grade grade-power-sources
	status=0; signoff run $(GRADE_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_MODE) || status=1; \
	$(MAKE) grade-checks || status=1; $(MAKE) grade-equiv || status=1; exit $$status

# Derivative of release 1.3: release 1.1's sources at two slices per bank (16
# storage macros), laid out from synthesis in an outline of its own. Only the
# top's default of SLICES changes (scripts/slices_source.py).
S2 := s2
S2_SLICES := 2
S2_BUILD := build/$(DESIGN)_$(S2)
S2_SOURCE := $(S2_BUILD)/src
S2_STAMPS := $(S2_BUILD)/stamps
S2_FUNC_SDC := $(S2_SOURCE)/constraints/func.sdc
S2_SHIFT_SDC := $(S2_SOURCE)/constraints/shift.sdc
S2_SIGNOFF_CONFIG := signoff/$(DESIGN)_$(S2).toml
S2_SIGNOFF := build/signoff/$(DESIGN)_$(S2)
S2_STAGE ?= gds
s2_design_files = $(shell python3 -c 'import json; design = json.load(open("$(S2_SOURCE)/design.json")); \
	print(" ".join(design["$(1)"] if "$(1)" == "files" else design["bench"]["files"]))')
S2_FLOW = BUILD=$(S2_BUILD) SLICES=$(S2_SLICES) SDC=$(S2_FUNC_SDC) FUNC_SDC=$(S2_FUNC_SDC) ECO_SDC=$(S2_SHIFT_SDC) \
	SIGNOFF_CONFIG=$(S2_SIGNOFF_CONFIG) POWER_SOURCES=signoff/$(DESIGN)_$(S2).power.toml \
	RTL_FILES="$(call s2_design_files,files)" BENCH_FILES="$(call s2_design_files,bench)"

ifneq ($(abspath $(BUILD)),$(abspath $(S2_BUILD)))
$(S2_STAMPS)/source.sha: FORCE
	$(call stamp,$(ECO_PATCH) scripts/eco_source.py scripts/slices_source.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv constraints/*.sdc)),$(S2_SLICES))

$(S2_SOURCE)/design.json: $(S2_STAMPS)/source.sha
	python3 scripts/eco_source.py $(ECO_PATCH) $(S2_SOURCE)
	python3 scripts/slices_source.py $(S2_SOURCE) --slices $(S2_SLICES)
endif

.PHONY: $(S2) $(S2)-source $(S2)-function $(S2)-early $(S2)-checks $(S2)-power-sources $(S2)-equiv $(S2)-paths \
	$(S2)-handoff $(S2)-signoff $(S2)-floorplan
$(S2)-source: $(S2_SOURCE)/design.json

# The derivative's layout to GDS, or to S2_STAGE (place, cts, route, ...)
$(S2): $(S2_SOURCE)/design.json
	$(MAKE) $(S2_STAGE) $(S2_FLOW)

# Function checks of the derivative: the bench reads two slices from CONFIG
$(S2)-function: $(S2_SOURCE)/design.json
	signoff run $(S2_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/$(DESIGN)_$(S2)_function

$(S2)-early: $(S2_SOURCE)/design.json
	$(MAKE) early $(S2_FLOW)

$(S2)-floorplan: $(S2_SOURCE)/design.json
	$(MAKE) check-floorplan $(S2_FLOW)

# Own checks on the derivative's layout, with sign-off's parasitics of it
$(S2)-checks: $(S2_SOURCE)/design.json
	$(MAKE) checks $(S2_FLOW) CHECKS=build/checks_$(S2) SIGNOFF_PARASITICS=$(S2_SIGNOFF)/parasitics
	$(MAKE) check-floorplan $(S2_FLOW)
	SLICES=$(S2_SLICES) $(call check_floorplan,$(S2_BUILD)/7_eco.odb,$(S2))

$(S2)-power-sources: $(S2_SOURCE)/design.json
	$(MAKE) power-sources $(S2_FLOW)

$(S2)-equiv: $(S2_SOURCE)/design.json
	$(MAKE) equiv $(S2_FLOW) EQUIV_NETLIST=$(S2_BUILD)/7_eco.v EQUIV_DIR=$$(readlink -f build)/equiv_$(S2)

$(S2)-paths: $(S2_SOURCE)/design.json
	$(MAKE) function-paths $(S2_FLOW) PATHS_PARASITICS=$(S2_SIGNOFF)/parasitics PATHS_SDC=$(S2_FUNC_SDC)

# Hand-off views of the derivative, read back and seen failing when damaged
$(S2)-handoff: $(S2)
	$(MAKE) handoff handoff-check handoff-selftest $(S2_FLOW) CHECKS=build/checks_$(S2) \
		SIGNOFF_PARASITICS=$(S2_SIGNOFF)/parasitics HANDOFF_SDC_DIR=$(S2_SOURCE)/constraints

$(S2)-signoff: $(S2) $(S2)-power-sources
	status=0; signoff run $(S2_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_MODE) || status=1; \
	$(MAKE) $(S2)-checks || status=1; $(MAKE) $(S2)-equiv || status=1; exit $$status

# Bench runs beside sign-off's twelve (scripts/bench_runs.py, tests/README.rst): the fixed runs of every
# seed that failed in the seed search of run record 16, the model's unit test with its damaged copies,
# and the search itself, for 1.0 at 909 ps and the ECO's sources at 909 ps (1.1) and 833 ps (1.2)
.PHONY: bench-seeds model-test bench-search mutant-proof
bench-seeds: $(ECO_SOURCE)/design.json $(GRADE_SOURCE)/design.json
	python3 scripts/bench_runs.py --list tests/bench/seeds.txt --build build/bench_seeds --jobs $(THREADS)

model-test:
	python3 scripts/bench_runs.py --model --build build/model_test

# Mutant 95 of sign-off cannot be seen at a port (design review M1): the proof must pass, and its task
# whole, which claims more than holds, must fail
mutant-proof:
	@mkdir -p build/mutant_proof
	sby -f tests/unit/push_data_proof.sby -d build/mutant_proof/prove prove > build/mutant_proof/prove.log 2>&1 || \
		{ tail -5 build/mutant_proof/prove.log; echo "mutant-proof: the proof did not pass"; exit 1; }
	@if sby -f tests/unit/push_data_proof.sby -d build/mutant_proof/whole whole > build/mutant_proof/whole.log 2>&1; then \
		echo "mutant-proof: task whole passed, so the proof shows nothing"; exit 1; fi
	@grep -q "DONE (FAIL" build/mutant_proof/whole.log || { echo "mutant-proof: task whole did not fail on an assertion"; exit 1; }
	@echo "mutant-proof: push_data_q of mutant 95 equals the RTL's whenever the FIFO takes it"

bench-search: $(ECO_SOURCE)/design.json $(GRADE_SOURCE)/design.json
	@mkdir -p build/bench_search
	python3 scripts/bench_runs.py --search --build build/bench_search --jobs $(THREADS) --out build/bench_search/results.csv

# Backdoor burst rates with the design side idle, at every width over 2, 4 and 8 banks, in the sources of
# releases 1.1 (909 ps), 1.2 (833 ps) and 1.3 (two slices) and at SLICES = 3 (scripts/bench_runs.py --rate)
RATE_S3 := build/rate_s3/src
.PHONY: rate-sweep
rate-sweep: $(ECO_SOURCE)/design.json $(GRADE_SOURCE)/design.json $(S2_SOURCE)/design.json
	python3 scripts/eco_source.py $(ECO_PATCH) $(RATE_S3)
	python3 scripts/slices_source.py $(RATE_S3) --slices 3
	@mkdir -p build/rate_sweep
	python3 scripts/bench_runs.py --rate --configs 1.1,1.2,1.3,s3 --config s3=$(RATE_S3)/design.json \
		--build build/rate_sweep --jobs $(THREADS) --out build/rate_sweep/rates.csv

# Checks
check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb
	$(call check_floorplan,$(BUILD)/2_floorplan.odb,floorplan)
	$(call check_floorplan,$(BUILD)/3_place.odb,place)

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

PICTURE_DEF ?= $(BUILD)/7_eco.def
picture: $(PICTURE_DEF)
	python3 scripts/picture.py --no-power $(PICTURE_DEF) $(REPORTS)/$(basename $(notdir $(PICTURE_DEF))).png

# The README's floorplan picture of the final layout (DOC_PICTURE_DEF names the
# ECO's or the grade's, DOC_PICTURE another file): macros, and standard cells
# coloured by unit, 640 pixels wide in 256 colors (ImageMagick)
DOC_PICTURE_DEF ?= $(BUILD)/7_eco.def
DOC_PICTURE ?= doc/layout.png
doc-picture: $(DOC_PICTURE_DEF)
	python3 scripts/floorplan_picture.py --width 640 $(DOC_PICTURE_DEF) $(REPORTS)/floorplan.ppm
	convert $(REPORTS)/floorplan.ppm -colors 256 PNG8:$(DOC_PICTURE)

# Function: lock, design, bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Routed layout against the router's markers, slack and unrouted nets, less
# what signoff/pending lists
gate: $(BUILD)/5_route.odb
	python3 scripts/flow_gate.py --log $(LOGS)/5_route.log --drc $(REPORTS)/5_route_drc.rpt --pending signoff/pending

# Own checks that need no routed layout, and their self-tests
checks-ci: check-reset check-vt check-scan check-backdoor checks-selftest-quick

# The gate must fail on a routing log with negative slack, unrouted nets and a marker
gate-selftest:
	@if python3 scripts/flow_gate.py --log tests/checks/flow_gate/route.log --drc tests/checks/flow_gate/drc.rpt \
		--pending tests/checks/flow_gate/pending; then echo "gate-selftest: the gate passed a bad layout"; exit 1; \
		else echo "gate-selftest: the gate failed as it must"; fi

# The landing check
test: function route gate gate-selftest check-floorplan early checks-ci equiv $(ECO)-function grade-function \
	$(S2)-function model-test mutant-proof bench-seeds rate-sweep

# Worst setup path of the function beside the worst of all, at each corner, on
# sign-off's parasitics of the layout (PATHS_DEF) in OpenROAD
PATHS_DEF ?= $(BUILD)/7_eco.def
PATHS_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
PATHS_SDC ?= constraints/func.sdc
FUNC_SDC ?= constraints/func.sdc
function-paths:
	@mkdir -p $(REPORTS)
	@status=0; for corner in SS TT FF; do \
		PATH_CORNER=$$corner PATH_DEF=$(PATHS_DEF) PATH_SPEF=$(PATHS_PARASITICS)/$$corner.spef PATH_SDC=$(PATHS_SDC) \
			PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(RESULTS) REPORTS=$(REPORTS) \
			openroad -threads 4 -no_splash -exit scripts/function_paths.tcl > $(REPORTS)/paths_$$corner.log 2>&1 || status=1; \
		grep -h "^paths:" $(REPORTS)/paths_$$corner.log; \
		test $$(grep -c "^paths:" $(REPORTS)/paths_$$corner.log) = 2 || status=1; \
	done; exit $$status

$(ECO)-function-paths:
	$(MAKE) function-paths PATHS_DEF=$(ECO_BUILD)/$(ECO_FINAL).def PATHS_PARASITICS=build/signoff/$(DESIGN)_$(ECO)/parasitics \
		PATHS_SDC=$(ECO_FUNC_SDC) REPORTS=$(ECO_REPORTS)

# Bump feed points for the static drop, from the final DEF. The committed copy
# in signoff/ must equal the one made from the layout being signed off.
POWER_SOURCES ?= signoff/bae.power.toml
power-sources: $(BUILD)/7_eco.odb
	python3 scripts/power_sources.py $(BUILD)/7_eco.def $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml $(POWER_SOURCES) || \
		{ echo "$(POWER_SOURCES) differs from the layout: copy $(BUILD)/power_sources.toml"; exit 1; }

# Sign-off from a clean build: every stage to GDS, the command and the own checks,
# for release 1.0, the ECO of release 1.1, the speed grade of release 1.2 and the
# two-slice derivative of release 1.3.
# They run one after the other, since one sign-off run takes up to 23 GB. The
# release bars compare the figures with runs/signoff.csv, which a run of its own
# renews: make signoff SIGNOFF_MODE=--record.
SIGNOFF_MODE ?= --release
signoff: gds power-sources
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_MODE) || status=1; \
	$(MAKE) checks || status=1; $(MAKE) checks-selftest || status=1; \
	$(MAKE) $(ECO)-signoff || status=1; $(MAKE) grade-signoff || status=1; $(MAKE) $(S2)-signoff || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

include tools/checks.mk
include tools/handoff.mk
include tools/equiv.mk
include tools/sim.mk
include model/model.mk
