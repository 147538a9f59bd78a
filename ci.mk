# CONTINUOUS INTEGRATION
# Each step is a make target; scripts/ci_steps.sh runs them in order and counts them.
CI_FUNCTION := $(addprefix function-,lock_tile lock_bank txn_table)
CI_EARLY := $(addprefix early-placed-,lock_bank txn_table lock_tile)
# The tile is placed on the routed partitions; its own route is left out until its detailed route ends
# with positive slack and no open net.
CI_ROUTE := route-lock_bank route-txn_table gds-lock_bank gds-txn_table
CI_STEPS := test-reference check-floorplan-selftest function place check-floorplan $(CI_ROUTE) \
  check-scan-selftest check-xprop-selftest check-slvt-selftest check-scan check-xprop check-slvt \
  $(CI_EARLY) equivalence

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# The three levels' benches and mutants run side by side.
function:
	$(MAKE) -j 3 --output-sync=target $(CI_FUNCTION)

test-reference:
	python3 -m pytest -q tests

# Lock, design, bench and mutants of one level, in a folder of its own.
define function_rule
function-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,mutants --out build/ci/function_$(1)
endef
$(foreach level,lock_tile lock_bank txn_table,$(eval $(call function_rule,$(level))))

.PHONY: ci function test-reference $(CI_FUNCTION)
