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
PROJECT_CHECKS := check-floorplan-routed check-scan check-xprop check-slvt flat-timing budget-table check-clock check-spares

signoff: gds abstract-lock_bank abstract-txn_table $(SIGNOFF_VIEWS)
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || failed="$$failed $$level"; done; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "signoff: failed at$$failed"; exit 1; }; \
	echo "signoff: every level and check ran; see each level's last line for its verdict"

include scripts/handoff.mk

.PHONY: signoff
