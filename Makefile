# CONSTRAINTS
SDC_lock_bank := constraints/lock_bank.func.sdc
SDC_txn_table := constraints/txn_table.func.sdc
SDC_lock_tile := constraints/lock_tile.func.sdc

.DEFAULT_GOAL := synth

# SIGN-OFF VIEWS
# Every sign-off run reads the register file's power view, so each target that runs the command needs it.
SIGNOFF_VIEWS := build/power_views/fakeregfile_128x64.lib

build/power_views/fakeregfile_128x64.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib scripts/macro_power_view.py
	mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
include scripts/checks.mk
include ci.mk

# EARLY SIGN-OFF
# Constraints of each level against its synthesized netlist.
LEVELS := lock_bank txn_table lock_tile

define early_synth_rules
early-$(1): build/$(1)/1_synth.v $(SIGNOFF_VIEWS)
	signoff run signoff/$(1).toml --early build/$(1)/1_synth.v --out build/synth_scratch/early_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_synth_rules,$(level))))

early: $(addprefix early-,$(LEVELS))

.PHONY: early $(addprefix early-,$(LEVELS))

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each level in turn (a whole run takes up to
# 36 GB, so runs never overlap), then the project's own checks. Every step runs, and the target fails if
# any did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
PROJECT_CHECKS := check-floorplan-routed check-scan check-xprop check-slvt flat-timing budget-table check-clock

signoff: gds abstract-lock_bank abstract-txn_table $(SIGNOFF_VIEWS)
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || failed="$$failed $$level"; done; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "signoff: failed at$$failed"; exit 1; }; \
	echo "signoff: every level and check ran; see each level's last line for its verdict"

# HAND-OFF VIEWS
# The tile's GDS (partitions merged), the abstracts and timing views at each corner of the tile and both
# partitions, the final netlists and parasitics of every level, the constraint sets and the budget table.
HANDOFF := build/handoff

handoff: gds abstract-lock_tile
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp build/lock_tile/8_final.gds $(HANDOFF)/gds/lock_tile.gds
	cp build/lock_tile/lock_tile.lef $(HANDOFF)/lef/
	cp build/lock_tile/lock_tile_ss.lib build/lock_tile/lock_tile_tt.lib build/lock_tile/lock_tile_ff.lib $(HANDOFF)/lib/
	cp build/lock_bank/lock_bank.lef build/txn_table/txn_table.lef $(HANDOFF)/lef/
	cp build/lock_bank/lock_bank_*.lib build/txn_table/txn_table_*.lib $(HANDOFF)/lib/
	for level in $(LEVELS); do \
	  cp build/$$level/8_final.v $(HANDOFF)/netlist/$$level.v; \
	  cp build/$$level/8_final.spef $(HANDOFF)/spef/$$level.spef; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/sdc/; done
	cp doc/budget_table.rst $(HANDOFF)/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

.PHONY: signoff handoff
