# SYNTHESIS OF A METAL REVISION
# The tile from ECO_SYNTH_SOURCES (flow/eco_metal.mk) with the release's script and settings, into
# ECO_BUILD, as the reference netlist of the metal-only ECO's sign-off. Its stages go beside the
# release's, for the equivalence checker's hints.
$(ECO_BUILD)/1_synth.v: $(ECO_SYNTH_SOURCES) constraints/lock_tile.func.sdc tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(ECO_BUILD) $(SYNTH_SCRATCH)/eq_lock_tile_eco/in
	SDC_VIEWS= SDC_SCAN_FREE= LEVEL=lock_tile SOURCES="$(ECO_SYNTH_SOURCES)" BOXES="$(SYNTH_BOXES_lock_tile)" \
	  LIBS="$(SYNTH_LIBS)" LEFS="$(SYNTH_LEFS)" SDC=constraints/lock_tile.func.sdc OUT=$(ECO_BUILD) \
	  STAGES=$(SYNTH_SCRATCH)/eq_lock_tile_eco/in/stages LATE_DERATE=$(SYNTH_LATE_DERATE) THREADS=$(THREADS) \
	  $(SYNTH) tools/synth.tcl > $(ECO_BUILD)/1_synth.log 2>&1 || { tail -30 $(ECO_BUILD)/1_synth.log; exit 1; }
	@! grep "\[SDC-" $(ECO_BUILD)/1_synth.log || { echo "eco-metal: a constraint was not applied"; rm -f $@; exit 1; }
	cp constraints/lock_tile.func.sdc $(ECO_BUILD)/1_synth.sdc
	grep -h "FLOW-040" $(ECO_BUILD)/1_synth.log || true
