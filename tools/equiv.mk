# Equivalence of the netlists with the RTL, proved by eqcheck against a reference from gatesyn ref.

# eqcheck refuses a path through a symbolic link, and build may be one, so the runs go to its real folder.
EQUIV_DIR ?= $(shell mkdir -p build && readlink -f build)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_PLATFORM := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
EQUIV_MACROS := fakeram_256x64 fakeregfile_64x64

# Slow corner as in synthesis, macros last
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(foreach macro,$(EQUIV_MACROS),$(EQUIV_PLATFORM)/lib/NLDM/$(macro).lib)
equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIBERTY_YAML := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))

# Last netlist of the layout: the furthest stage that is no older than the stages before it
EQUIV_STAGES := 2_floorplan 3_place 4_cts 5_route 6_final 7_eco
EQUIV_NETLIST ?=
equiv_last_netlist = last=$(BUILD)/1_synth.v; \
	for stage in $(EQUIV_STAGES); do \
	  [ -f $(BUILD)/$$stage.v ] && [ ! $(BUILD)/$$stage.v -ot $$last ] && last=$(BUILD)/$$stage.v; \
	done; \
	netlist=$(or $(EQUIV_NETLIST),$$last)

# A proof needs the netlist and the RTL of one version. A newer RTL file only warns, because
# the proof itself decides, but a difference found after the warning most likely comes from the RTL.
equiv_rtl_current = newer=$$(for file in $(RTL_FILES); do [ $$file -nt $(BUILD)/1_synth.v ] && echo $$file; done); \
	[ -z "$$newer" ] || echo "equiv: warning: RTL newer than $(BUILD)/1_synth.v:" $$newer

# One check in its own folder: run name, netlist, extra options of the netlist copy. The reference
# is rebuilt from the RTL every time and the stages of synthesis are linked in. Sets status.
equiv_check = set -e; dir=$(EQUIV_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir/in; \
	gatesyn ref --top $(DESIGN) -G SLICES=$(SLICES) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $$dir/in/ref.findings -o $$dir/in/ref.v $(RTL_FILES) \
	  > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	cp -al $(BUILD)/1_synth_stages $$dir/in/stages 2>/dev/null \
	  || { rm -rf $$dir/in/stages; cp -a $(BUILD)/1_synth_stages $$dir/in/stages; }; \
	python3 tools/equiv.py netlist $(2) $$dir/in/net.v --top $(DESIGN) --remove-port scan_out $(3); \
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_YAML)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > $$dir/job.yaml; \
	echo $(2) > $$dir/netlist.txt; \
	status=0; (cd $$dir && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	echo $$status > $$dir/status; \
	python3 tools/equiv.py summary $$dir/report.json --name $(1); \
	grep -h "Verdict" $$dir/eqcheck.out | sed -n 's/^.*Verdict: [^:]*: /equiv: $(1): claim: /p' | cut -c1-800 || true

.PHONY: equiv equiv-synth equiv-selftest

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or setup
equiv:
	@$(equiv_rtl_current)
	@$(equiv_last_netlist); \
	if [ $$netlist = $(BUILD)/1_synth.v ]; then echo "equiv: no layout netlist in $(BUILD), see equiv-synth"; exit 1; fi; \
	echo "equiv: $$netlist"; \
	$(call equiv_check,layout,$$netlist,); exit $$status

equiv-synth:
	@$(equiv_rtl_current)
	@$(call equiv_check,synth,$(BUILD)/1_synth.v,); exit $$status

# The check has to find one changed gate in the netlist that equiv has just proved, and passes on exit 1 alone
equiv-selftest: equiv
	@netlist=$$(cat $(EQUIV_DIR)/layout/netlist.txt); \
	$(call equiv_check,selftest,$$netlist,--break-gate); \
	if [ $$status -eq 1 ]; then echo "equiv: selftest passed, the changed gate gave a difference"; \
	else echo "equiv: selftest FAILED with exit $$status where 1 was expected"; exit 1; fi
