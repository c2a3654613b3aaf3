# Tool command lines of the hand-off views of bae and their read-back checks.
# laypnr writes the abstract, the netlists and the timing models. OpenROAD
# extracts the parasitics and resolves the constraints, as sign-off does,
# because laypnr's extraction gave 6% more capacitance than sign-off's on this
# layout and its port budgets count from another register. OpenSTA reads the
# views back.

HANDOFF := $(BUILD)/handoff
HANDOFF_STAGE ?= 7_eco
HANDOFF_SDC_DIR ?= constraints
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
HANDOFF_LOGS := $(LOGS)/handoff
HANDOFF_CHECKS := $(CHECKS)/handoff
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad

# A few ports of each interface for the model comparison, and the largest
# difference allowed between model and flat timing
HANDOFF_PORTS := emu_req_valid emu_req_index[0] emu_req_wdata[62] emu_req_ready emu_rsp_valid emu_rsp_rdata[0] \
	host_req_valid host_req_data[0] host_rsp_ready host_req_ready host_rsp_valid host_rsp_data[0] \
	ring_in_valid ring_in_data[0] ring_out_ready ring_in_ready ring_out_valid ring_out_data[0]
HANDOFF_PORT_LIMIT := 10

HANDOFF_ENV := PLATFORM_DIR=$(CHECK_PLATFORM) RESULTS=$(abspath $(BUILD)) REPORTS=$(abspath $(REPORTS)) \
	HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR)
HANDOFF_PNR := $(HANDOFF_ENV) laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_OPENROAD := $(HANDOFF_ENV) openroad -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_STA := $(HANDOFF_ENV) sta -threads $(HANDOFF_THREADS) -no_splash -exit

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_ABSTRACT := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v
HANDOFF_REPORTS := $(HANDOFF)/hold_buffers.log $(HANDOFF)/power_ratio.log
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF_ABSTRACT) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_REPORTS)

.PHONY: handoff handoff-check handoff-selftest

# Views
# The final layout is read, never remade: its files are summed into a stamp
# instead of being prerequisites, so that a change in the flow's inputs cannot
# start the layout stages from here.
HANDOFF_LAYOUT := $(BUILD)/$(HANDOFF_STAGE).odb $(BUILD)/$(HANDOFF_STAGE).def $(BUILD)/$(HANDOFF_STAGE).v $(BUILD)/$(HANDOFF_STAGE).gds
$(STAMPS)/handoff.sha: FORCE
	@for file in $(HANDOFF_LAYOUT); do test -f $$file || { echo "handoff: no $$file, make gds first"; exit 1; }; done
	$(call stamp,$(HANDOFF_LAYOUT),)

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) --design $(DESIGN) --layout $(BUILD)/$(HANDOFF_STAGE).odb \
		--expect $(notdir $(HANDOFF_VIEWS))

$(HANDOFF)/$(DESIGN).gds: $(STAMPS)/handoff.sha
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/$(HANDOFF_STAGE).gds $@

$(HANDOFF_ABSTRACT) &: $(STAMPS)/handoff.sha scripts/handoff_abstract.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(HANDOFF_PNR) -log $(HANDOFF_LOGS)/abstract.log scripts/handoff_abstract.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_LOGS)/abstract.log

$(HANDOFF_SPEFS) &: $(STAMPS)/handoff.sha scripts/handoff_extract.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/extract.log scripts/handoff_extract.tcl \
		> /dev/null || { tail -20 $(HANDOFF_LOGS)/extract.log; exit 1; }
	@grep -h "RCX-0045" $(HANDOFF_LOGS)/extract.log

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF_SDC_DIR)/func.sdc scripts/handoff_model.tcl flow/settings.tcl
	HANDOFF_CORNER=$* $(HANDOFF_PNR) -log $(HANDOFF_LOGS)/model_$*.log scripts/handoff_model.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }
	@grep -h "LPN-0006" $(HANDOFF_LOGS)/model_$*.log

# Constraints session: mode, corner
handoff_sdc = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_$(1)_$(2).log \
	scripts/handoff_sdc.tcl > /dev/null || { tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }

$(HANDOFF)/$(DESIGN)_func_%.sdc: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF_SDC_DIR)/func.sdc scripts/handoff_sdc.tcl flow/settings.tcl
	$(call handoff_sdc,func,$*)

$(HANDOFF)/$(DESIGN)_shift_%.sdc: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF_SDC_DIR)/shift.sdc scripts/handoff_sdc.tcl flow/settings.tcl
	$(call handoff_sdc,shift,$*)

# Own checks on the same layout, copied in as their logs
$(HANDOFF)/hold_buffers.log: $(STAMPS)/handoff.sha scripts/hold_buffers.tcl
	@mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory check-hold CHECK_STAGES=$(HANDOFF_STAGE)
	cp $(CHECKS)/hold/check.log $@

$(HANDOFF)/power_ratio.log: $(STAMPS)/handoff.sha scripts/power_ratio.tcl
	@mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory check-power CHECK_STAGES=$(HANDOFF_STAGE)
	cp $(CHECKS)/power/ratio.log $@

# Read-back checks
$(HANDOFF_CHECKS)/wrapper.v: $(HANDOFF)/$(DESIGN).v scripts/handoff_wrapper.py
	@mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/handoff_wrapper.py $< $@ --module $(DESIGN) --wrapper $(DESIGN)_wrapper

# Abstract and model on the wrapper: corner, LEF, Liberty, log
handoff_block = HANDOFF_CORNER=$(1) HANDOFF_LEF=$(2) HANDOFF_LIB=$(3) HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/wrapper.v \
		HANDOFF_DEF=$(BUILD)/$(HANDOFF_STAGE).def $(HANDOFF_PNR) scripts/handoff_check_block.tcl > $(4) 2>&1; \
	$(LOG_CHECK) $(4) --status $$? --expect lef_size_error_dbu lef_missing_pins lef_misplaced_pins \
		lef_supply_layers_missing lef_signal_layers_unobstructed \
		$(foreach name,lib_link_warnings lib_missing_pins lib_missing_arcs lib_untimed_ports,$(name)_$(1))

# Parasitics on the netlist: corner, SPEF, log
handoff_spef = HANDOFF_CORNER=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v HANDOFF_SPEF=$(2) \
		$(HANDOFF_STA) scripts/handoff_check_spef.tcl > $(3) 2>&1; \
	$(LOG_CHECK) $(3) --status $$? --expect $(foreach name,spef_read_warnings spef_unannotated_nets spef_partial_nets,$(name)_$(1))

# Constraints on the netlist: mode, corner, SDC, log
handoff_constraints = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v HANDOFF_SDC=$(3) \
		$(HANDOFF_STA) scripts/handoff_check_sdc.tcl > $(4) 2>&1; \
	$(LOG_CHECK) $(4) --status $$? --expect sdc_sourced_files_$(1)_$(2) sdc_warnings_$(1)_$(2)

# Port timing of one view at one corner: view, corner, Liberty, log
handoff_ports = HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF)/$(DESIGN)_func_$(2).sdc \
	HANDOFF_PORTS="$(HANDOFF_PORTS)" HANDOFF_WORK=$(dir $(4)) HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v \
	HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef HANDOFF_LIB=$(3) HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/wrapper.v \
	$(HANDOFF_STA) scripts/handoff_ports.tcl > $(4) 2>&1

handoff-check: $(HANDOFF)/MANIFEST.txt $(HANDOFF_CHECKS)/wrapper.v
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_block,$${corner},$(HANDOFF)/$(DESIGN).lef,$(HANDOFF)/$(DESIGN)_$${corner}.lib,$(HANDOFF_CHECKS)/block_$${corner}.log) \
			|| status=1; \
		$(call handoff_spef,$${corner},$(HANDOFF)/$(DESIGN)_$${corner}.spef,$(HANDOFF_CHECKS)/spef_$${corner}.log) || status=1; \
		for mode in $(HANDOFF_MODES); do \
			$(call handoff_constraints,$${mode},$${corner},$(HANDOFF)/$(DESIGN)_$${mode}_$${corner}.sdc,$(HANDOFF_CHECKS)/sdc_$${mode}_$${corner}.log) \
				|| status=1; \
		done; \
		$(call handoff_ports,flat,$${corner},,$(HANDOFF_CHECKS)/flat_$${corner}.log); \
		$(call handoff_ports,model,$${corner},$(HANDOFF)/$(DESIGN)_$${corner}.lib,$(HANDOFF_CHECKS)/model_$${corner}.log); \
	done; \
	python3 scripts/handoff_compare.py $(HANDOFF_CHECKS) $(HANDOFF)/ports.txt --corners $(HANDOFF_CORNERS) \
		--limit $(HANDOFF_PORT_LIMIT) || status=1; \
	python3 scripts/handoff_manifest.py $(HANDOFF) --design $(DESIGN) --layout $(BUILD)/$(HANDOFF_STAGE).odb \
		--expect $(notdir $(HANDOFF_VIEWS)) ports.txt || status=1; \
	test $$status = 0

# Each check on a damaged copy of one view must fail with a measured figure.
# The damaged copies are made from the slow corner's views.
handoff-selftest: $(HANDOFF)/MANIFEST.txt $(HANDOFF_CHECKS)/wrapper.v
	@mkdir -p $(HANDOFF_BAD)
	@echo "selftest: abstract without the pin emu_req_valid"
	@python3 tests/handoff/damage.py lef-pin $(HANDOFF)/$(DESIGN).lef $(HANDOFF_BAD)/$(DESIGN).lef
	@$(call selftest,abstract,$(call handoff_block,SS,$(HANDOFF_BAD)/$(DESIGN).lef,$(HANDOFF)/$(DESIGN)_SS.lib,$(HANDOFF_BAD)/lef_run.log),$(HANDOFF_BAD)/lef.log)

	@echo "selftest: model without the setup arc of emu_req_valid"
	@python3 tests/handoff/damage.py lib-arc $(HANDOFF)/$(DESIGN)_SS.lib $(HANDOFF_BAD)/$(DESIGN)_SS.lib
	@$(call selftest,timing model,$(call handoff_block,SS,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_BAD)/$(DESIGN)_SS.lib,$(HANDOFF_BAD)/lib_run.log),$(HANDOFF_BAD)/lib.log)

	@echo "selftest: parasitics without one loaded net"
	@python3 tests/handoff/damage.py spef-net $(HANDOFF)/$(DESIGN)_SS.spef $(HANDOFF_BAD)/$(DESIGN)_SS.spef
	@$(call selftest,parasitics,$(call handoff_spef,SS,$(HANDOFF_BAD)/$(DESIGN)_SS.spef,$(HANDOFF_BAD)/spef_run.log),$(HANDOFF_BAD)/spef.log)
	@rm -f $(HANDOFF_BAD)/$(DESIGN)_SS.spef

	@echo "selftest: functional constraints with the port emu_req_valid renamed"
	@python3 tests/handoff/damage.py sdc-port $(HANDOFF)/$(DESIGN)_func_SS.sdc $(HANDOFF_BAD)/$(DESIGN)_func_SS.sdc
	@$(call selftest,constraints,$(call handoff_constraints,func,SS,$(HANDOFF_BAD)/$(DESIGN)_func_SS.sdc,$(HANDOFF_BAD)/sdc_run.log),$(HANDOFF_BAD)/sdc.log)

	@echo "selftest: model comparison with the setup arc of emu_req_valid 50 ps longer"
	@python3 tests/handoff/damage.py lib-slower $(HANDOFF)/$(DESIGN)_SS.lib $(HANDOFF_BAD)/$(DESIGN)_SS_slower.lib
	@test -f $(HANDOFF_CHECKS)/flat_SS.log || { echo "selftest: no flat timing at SS, make handoff-check first"; exit 1; }
	@cp $(HANDOFF_CHECKS)/flat_SS.log $(HANDOFF_BAD)/flat_SS.log
	@$(call selftest,model comparison,$(call handoff_ports,model,SS,$(HANDOFF_BAD)/$(DESIGN)_SS_slower.lib,$(HANDOFF_BAD)/model_SS.log); \
		python3 scripts/handoff_compare.py $(HANDOFF_BAD) $(HANDOFF_BAD)/ports.txt --corners SS --limit $(HANDOFF_PORT_LIMIT),$(HANDOFF_BAD)/compare.log)
