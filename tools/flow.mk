# Tool command lines of the flow. Synthesis is gatesyn, layout is laypnr.

SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL

PNR := laypnr -threads $(THREADS) -no_splash -exit

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(REPORTS) $(LOGS)
	rm -rf $(BUILD)/1_synth_stages $(BUILD)/1_synth_hints
	MACROS="fakeram_256x64 fakeregfile_64x64" DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(abspath $(RTL_FILES))" \
		gatesyn tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	$(PNR) -log $(LOGS)/1_synth_units.log scripts/unit_report.tcl > /dev/null || { tail -20 $(LOGS)/1_synth_units.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(LOGS)/1_synth.log
	@cat $(REPORTS)/synth_totals.txt $(REPORTS)/synth_units.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(REPORTS) $(LOGS)
	$(PNR) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:.*swapped" $(LOGS)/2_floorplan.log

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.sha
	$(PNR) -log $(LOGS)/2_pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(LOGS)/2_pdn.log; exit 1; }

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	$(PNR) -log $(LOGS)/3_place.log flow/place.tcl > /dev/null || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@grep -h "^place:" $(LOGS)/3_place.log

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	$(PNR) -log $(LOGS)/4_cts.log flow/cts.tcl > /dev/null || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	@grep -h "^cts:" $(LOGS)/4_cts.log

$(BUILD)/5_route.odb: $(STAMPS)/route.sha
	$(PNR) -log $(LOGS)/5_route.log flow/route.tcl > /dev/null || { tail -20 $(LOGS)/5_route.log; exit 1; }
	@grep -h "^route:" $(LOGS)/5_route.log

$(BUILD)/6_final.odb: $(STAMPS)/finish.sha
	$(PNR) -log $(LOGS)/6_finish.log flow/finish.tcl > /dev/null || { tail -20 $(LOGS)/6_finish.log; exit 1; }

$(BUILD)/7_clock.odb: $(STAMPS)/eco_clock.sha
	SDC=$(FUNC_SDC) ECO_EDITS=$(CLOCK_EDITS) ECO_FROM=6_final ECO_TO=7_clock ECO_SLEW=0 \
		$(PNR) -log $(LOGS)/7_clock.log flow/eco.tcl > /dev/null || { tail -20 $(LOGS)/7_clock.log; exit 1; }
	@grep -h "^eco:" $(LOGS)/7_clock.log

$(BUILD)/7_eco.odb: $(STAMPS)/eco.sha
	SDC=$(ECO_SDC) ECO_FROM=7_clock ECO_TO=7_eco $(PNR) -log $(LOGS)/7_eco.log flow/eco.tcl > /dev/null || { tail -20 $(LOGS)/7_eco.log; exit 1; }
	@grep -h "^eco:" $(LOGS)/7_eco.log

$(BUILD)/%.def: $(BUILD)/%.odb ;

# Floorplan and scan targets on a saved stage: database, stage name
check_floorplan = CHECK_DB=$(1) CHECK_STAGE=$(2) $(PNR) -log $(LOGS)/check_$(2).log scripts/check_floorplan.tcl > /dev/null \
	|| { grep -h "^check" $(LOGS)/check_$(2).log; exit 1; }; grep -h "^check" $(LOGS)/check_$(2).log
