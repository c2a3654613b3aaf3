# Tool command lines of the ECO: gatesyn synthesizes the patched RTL, laypnr runs
# the functional, shift and hold rounds on the copy of 1.0's final database.

ECO_PNR := RESULTS=$(abspath $(ECO_BUILD)) REPORTS=$(abspath $(ECO_REPORTS)) laypnr -threads $(THREADS) -no_splash -exit

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	rm -rf $(ECO_BUILD)/1_synth_stages $(ECO_BUILD)/1_synth_hints
	RESULTS=$(abspath $(ECO_BUILD)) REPORTS=$(abspath $(ECO_REPORTS)) SDC=$(ECO_FUNC_SDC) \
		MACROS="fakeram_256x64 fakeregfile_64x64" DONT_USE="$(SYNTH_DONT_USE)" \
		RTL_FILES="$(abspath $(call eco_design_files,files))" \
		gatesyn tools/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }
	@cat $(ECO_REPORTS)/synth_totals.txt

$(ECO_BUILD)/8_edits.odb: $(ECO_STAMPS)/edits.sha
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	cp $(BUILD)/7_eco.odb $(ECO_BUILD)/7_start.odb
	SDC=$(ECO_FUNC_SDC) ECO_EDITS=flow/$(ECO)_edits.tcl ECO_PATCH=$(abspath $(ECO_BUILD))/eco_patch.tcl \
		ECO_FROM=7_start ECO_TO=8_edits ECO_SLEW=0 \
		$(ECO_PNR) -log $(ECO_LOGS)/8_edits.log flow/eco.tcl > /dev/null || { tail -20 $(ECO_LOGS)/8_edits.log; exit 1; }
	@grep -h "^eco:" $(ECO_LOGS)/8_edits.log | grep -v "swept\| to "

$(ECO_BUILD)/8_shift.odb: $(ECO_STAMPS)/shift.sha
	SDC=$(ECO_SHIFT_SDC) ECO_EDITS=flow/$(ECO)_hold.tcl ECO_FROM=8_edits ECO_TO=8_shift \
		$(ECO_PNR) -log $(ECO_LOGS)/8_shift.log flow/eco.tcl > /dev/null || { tail -20 $(ECO_LOGS)/8_shift.log; exit 1; }
	@grep -h "^eco:" $(ECO_LOGS)/8_shift.log | grep -v " to "

$(ECO_BUILD)/$(ECO_FINAL).odb: $(ECO_STAMPS)/final.sha
	SDC=$(ECO_FUNC_SDC) ECO_EDITS=flow/$(ECO)_hold.tcl ECO_FROM=8_shift ECO_TO=$(ECO_FINAL) \
		$(ECO_PNR) -log $(ECO_LOGS)/$(ECO_FINAL).log flow/eco.tcl > /dev/null || { tail -20 $(ECO_LOGS)/$(ECO_FINAL).log; exit 1; }
	@grep -h "^eco:" $(ECO_LOGS)/$(ECO_FINAL).log | grep -v " to "

$(ECO_BUILD)/$(ECO_FINAL).def $(ECO_BUILD)/$(ECO_FINAL).v: $(ECO_BUILD)/$(ECO_FINAL).odb ;
