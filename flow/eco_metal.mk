# METAL-ONLY ECO OF THE TILE
# Outside the release flow. The tile's routed database and the partitions' layouts are read, never
# built or written: a missing one fails the target. Every output goes to ECO_BUILD.
ECO_BUILD ?= $(FLOW_BUILD)/lock_tile_eco
ECO_SOURCE ?= $(FLOW_BUILD)/lock_tile/8_final.odb
ECO_SETTINGS ?= flow/settings/lock_tile_eco.tcl
ECO_REVISION = $(shell sed -n 's/^set ::env(ECO_REVISION) *//p' $(ECO_SETTINGS))
ECO_PACKAGE = $(ECO_BUILD)/rtl/ltm_pkg.sv
ECO_REVISION_HEX = $(patsubst 0x%,%,$(ECO_REVISION))
ECO_PACKAGE_SOURCE ?= rtl/ltm_pkg.sv
ECO_CANDIDATE_REVISION ?= $(shell sed -n "s/.*ID_REVISION *= *8'h\([0-9a-fA-F]*\).*/0x\1/p" $(ECO_PACKAGE_SOURCE))

.PHONY: eco-metal
eco-metal: $(ECO_BUILD)/8_final.gds $(ECO_BUILD)/1_synth.v

# LAYOUT
# A file of the source's folder newer than the run's start fails the target.
eco_inputs = for file in $(1); do test -f $$file || { echo "eco-metal: no $$file"; exit 1; }; done

$(ECO_BUILD)/8_final.odb $(ECO_BUILD)/8_final.def $(ECO_BUILD)/8_final.v: flow/eco_metal.tcl $(ECO_SETTINGS) \
    $(call route_deps,lock_tile) flow/common.tcl
	@$(call eco_inputs,$(ECO_SOURCE) $(EXTRA_LEFS_lock_tile) $(EXTRA_LIBS_lock_tile) $(EXTRA_LIBS_FF_lock_tile))
	@mkdir -p $(ECO_BUILD)
	touch $(ECO_BUILD)/eco.start
	$(call flow_env,lock_tile) LEVEL_BUILD=$(ECO_BUILD) THREADS=$(ROUTE_THREADS) SDC_SCAN_FREE=1 \
	  EXTRA_LIBS_FF="$(EXTRA_LIBS_FF_lock_tile)" ECO_SOURCE=$(ECO_SOURCE) ECO_SETTINGS=$(ECO_SETTINGS) \
	  CANDIDATE_REVISION=$(ECO_CANDIDATE_REVISION) \
	  $(PNR) $(PNR_ARGS) flow/eco_metal.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@changed=$$(find $(dir $(ECO_SOURCE)) -newer $(ECO_BUILD)/eco.start); \
	  test -z "$$changed" || { echo "eco-metal: the run wrote into the source's folder: $$changed"; exit 1; }
	grep "^eco: " $(ECO_BUILD)/eco.log

$(ECO_BUILD)/8_final.gds: $(ECO_BUILD)/8_final.def flow/gds.py
	@$(call eco_inputs,$(GDS_BLOCKS_lock_tile))
	$(GDS_PYTHON) flow/gds.py $< $(@:.gds=.part.gds) --tech $(GDS_TECH) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  $(addprefix --lef ,$(GDS_LEFS) $(EXTRA_LEFS_lock_tile)) $(addprefix --gds ,$(GDS_CELLS) $(GDS_BLOCKS_lock_tile)) \
	  > $(ECO_BUILD)/8_final_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/8_final_gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@

# RTL OF THE NEW REVISION
# The package with the revision constant of the settings; the other sources are read in place.
$(ECO_PACKAGE): $(ECO_PACKAGE_SOURCE) $(ECO_SETTINGS)
	@mkdir -p $(@D)
	@echo "$(ECO_REVISION)" | grep -qx "0x[0-9a-fA-F][0-9a-fA-F]" \
	  || { echo "eco-metal: ECO_REVISION '$(ECO_REVISION)' is not two hex digits after 0x"; exit 1; }
	sed "s/\(ID_REVISION *= *8'h\)[0-9a-fA-F]*/\1$(ECO_REVISION_HEX)/" $< > $@.part
	@test "$$(grep -c "ID_REVISION *= *8'h$(ECO_REVISION_HEX)\b" $@.part)" = 1 \
	  || { echo "eco-metal: no single ID_REVISION of 8'h$(ECO_REVISION_HEX) in $@"; rm -f $@.part; exit 1; }
	mv $@.part $@

ECO_SYNTH_SOURCES = $(ECO_PACKAGE) $(filter-out $(ECO_PACKAGE_SOURCE),$(SYNTH_SOURCES_lock_tile))
-include tools/eco_synth.mk
