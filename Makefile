# CONSTRAINTS
SDC_lock_bank := constraints/lock_bank.func.sdc
SDC_txn_table := constraints/txn_table.func.sdc
SDC_lock_tile := constraints/lock_tile.func.sdc

.DEFAULT_GOAL := synth

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
include scripts/checks.mk
include ci.mk

# EARLY SIGN-OFF
# Constraints of each level against its synthesized netlist.
LEVELS := lock_bank txn_table lock_tile

define early_synth_rules
early-$(1): build/$(1)/1_synth.v
	signoff run signoff/$(1).toml --early build/$(1)/1_synth.v --out build/synth_scratch/early_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_synth_rules,$(level))))

early: $(addprefix early-,$(LEVELS))

.PHONY: early $(addprefix early-,$(LEVELS))
