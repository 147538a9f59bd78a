# CONSTRAINTS
SDC_lock_bank := constraints/lock_bank.func.sdc
SDC_txn_table := constraints/txn_table.func.sdc
SDC_lock_tile := constraints/lock_tile.func.sdc

.DEFAULT_GOAL := synth

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

# EARLY SIGN-OFF
# Constraints and taps of each level against its synthesized netlist.
LEVELS := lock_bank txn_table lock_tile

early-%: build/%/1_synth.v
	signoff run signoff/$*.toml --early build/$*/1_synth.v --out build/synth_scratch/early_$*

early: $(addprefix early-,$(LEVELS))

.PHONY: early $(addprefix early-,$(LEVELS))
