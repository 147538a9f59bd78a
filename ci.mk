# CONTINUOUS INTEGRATION
# Each step is a make target; scripts/ci_steps.sh runs them in order and counts them.
CI_LEVELS := lock_bank txn_table lock_tile
CI_FUNCTION := $(addprefix function-,lock_tile lock_bank txn_table)
CI_EARLY := $(addprefix early-placed-,$(CI_LEVELS))
CI_ROUTE := route-lock_bank route-txn_table gds-lock_bank gds-txn_table route-lock_tile gds-lock_tile
CI_ROUTED := $(addprefix routed-,$(CI_LEVELS))
CI_STEPS := test-reference check-floorplan-selftest check-assertions-selftest function place check-floorplan $(CI_ROUTE) routed \
  check-scan-selftest check-xprop-selftest check-slvt-selftest check-scan check-xprop check-slvt \
  check-revision-ties-selftest check-revision-ties check-spares-selftest check-spares \
  early-placed equivalence equivalence-final-selftest equivalence-final

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# The three levels' benches, coverage and mutants run side by side.
function:
	$(MAKE) -j 3 --output-sync=target $(CI_FUNCTION)

test-reference:
	python3 -m pytest -q tests

# Lock, design, bench, coverage and mutants of one level, in a folder of its own.
define function_rule
function-$(1): $(SIGNOFF_VIEWS)
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/ci/function_$(1)
endef
$(foreach level,lock_tile lock_bank txn_table,$(eval $(call function_rule,$(level))))

# ROUTED LEVELS
# The sign-off command's layout and timing groups on each routed level. A failure that signoff/pending
# doesn't list (an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply, an unrouted net, a routing violation or negative slack) fails the step.
ROUTED_CHECKS := placement,macros,grid,parasitics,corners,slack,clocks,electrical,constrained,sdc,exceptions,routing
# The top's configuration reads the partitions' views at every corner (EARLY_DEPS_lock_tile).
define routed_rule
routed-$(1): build/$(1)/8_final.gds $(EARLY_DEPS_$(1)) $(SIGNOFF_VIEWS)
	signoff run signoff/$(1).toml --only $(ROUTED_CHECKS) --out build/ci/routed_$(1)
endef
$(foreach level,$(CI_LEVELS),$(eval $(call routed_rule,$(level))))

# The levels' routed checks, and their early checks, run side by side.
routed:
	$(MAKE) -j 3 --output-sync=target $(CI_ROUTED)

early-placed:
	$(MAKE) -j 3 --output-sync=target $(CI_EARLY)

.PHONY: ci function routed early-placed test-reference $(CI_FUNCTION) $(CI_ROUTED)
