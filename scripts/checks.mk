# PROJECT CHECKS
# Scan shift, four-state reset, flat timing across the levels, the bank budget table, the clock
# window, the SLVT share and the spare cells. Every result goes to build/checks; other levels' folders are only read.
CHECKS_BUILD := build/checks
CHECK_THREADS := 4
CHECK_CPUS ?= 8-11
CHECK_PIN = taskset -c $(CHECK_CPUS)
CHECK_PYTHON ?= python3
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_MACRO_MODEL := tb/models/fakeregfile_128x64.sv
CHECK_LEVELS := lock_bank txn_table lock_tile
CHECK_CONTEXTS := u_bank_nw:lock_bank u_bank_sw:lock_bank u_bank_ne:lock_bank u_bank_se:lock_bank u_txn:txn_table

# Limits of the requirements: clock insertion and skew across the hierarchy, and the SLVT share.
CLOCK_LATENCY_LIMIT_PS := 650
CLOCK_SKEW_LIMIT_PS := 120
SLVT_LIMIT_PCT := 25

# Simulator and router commands come from tools/tools.mk.
check_tool = $(if $(strip $($(1))),,$(error $(1) is not set, so $(2) can't run))

# LATEST STAGES
# The latest database of each level from placement on, which carries the scan chains. From the
# detailed route on it is extracted; earlier stages get the router's estimate from placement.
check_stage = $(lastword $(sort $(wildcard build/$(1)/[5-9]_*.odb)))
check_early = $(filter 5_% 6_% 7_grt,$(basename $(notdir $(1))))
check_parasitics = $(if $(call check_early,$(1)),placement,extracted)
check_parasitics_name = $(if $(call check_early,$(1)),estimated,extracted)
CHECK_TOP_TREE = $(if $(filter 5_%,$(basename $(notdir $(CHECK_STAGE_lock_tile)))),0,1)

CHECK_LEFS_lock_tile := build/lock_bank/lock_bank.lef build/txn_table/txn_table.lef

define check_export_rules
CHECK_STAGE_$(1) := $$(call check_stage,$(1))
check-export-$(1):
	$$(call check_tool,PNR,check-export-$(1))$$(call check_tool,PNR_ARGS,check-export-$(1))
	@test -n "$$(CHECK_STAGE_$(1))" || { echo "check-export-$(1): no placed database in build/$(1)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/$(1)
	STAGE_DB=$$(CHECK_STAGE_$(1)) OUT_PREFIX=$(CHECKS_BUILD)/$(1)/final PARASITICS=$$(call check_parasitics,$$(CHECK_STAGE_$(1))) \
	  EXTRACT_TOOL=$(EXTRACT_TOOL) EXTRA_LEFS="$$(CHECK_LEFS_$(1))" PLATFORM_DIR=$(CHECK_PLATFORM) THREADS=$(CHECK_THREADS) $(CHECK_PIN) $(PNR) $(PNR_ARGS) scripts/export_level.tcl \
	  > $(CHECKS_BUILD)/$(1)/export.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/$(1)/export.log; exit 1; }
	echo "$(1) $$(basename $$(notdir $$(CHECK_STAGE_$(1)))) $$(call check_parasitics,$$(CHECK_STAGE_$(1)))" \
	  > $(CHECKS_BUILD)/$(1)/final.source
	$(CHECK_PYTHON) scripts/boundary_pins.py $(CHECKS_BUILD)/$(1)/final.v $(CHECKS_BUILD)/$(1)/boundary.tcl
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_export_rules,$(level))))

check-export: $(addprefix check-export-,$(CHECK_LEVELS))

# The tile is simulated and timed with its partitions' netlists, so its chains run through them.
CHECK_NETLISTS_lock_bank := $(CHECKS_BUILD)/lock_bank/final.v
CHECK_NETLISTS_txn_table := $(CHECKS_BUILD)/txn_table/final.v
CHECK_NETLISTS_lock_tile := $(CHECKS_BUILD)/lock_tile/final.v $(CHECK_NETLISTS_lock_bank) $(CHECK_NETLISTS_txn_table)
CHECK_EXPORTS_lock_bank := check-export-lock_bank
CHECK_EXPORTS_txn_table := check-export-txn_table
CHECK_EXPORTS_lock_tile := $(addprefix check-export-,$(CHECK_LEVELS))

# SCAN SHIFT AND RESET
define check_sim_rules
check-scan-$(1): $$(CHECK_EXPORTS_$(1))
	$$(call check_tool,SIM_GATES,check-scan-$(1))
	$(CHECK_PIN) $(CHECK_PYTHON) scripts/scan_shift.py $(1) $$(addprefix --netlist ,$$(CHECK_NETLISTS_$(1))) \
	  --chains build/$(1)/4_scan.chains --macro-model $(CHECK_MACRO_MODEL) --sim "$$(SIM_GATES)" --out $(CHECKS_BUILD)/scan/$(1)

check-xprop-$(1): $$(CHECK_EXPORTS_$(1))
	$$(call check_tool,SIM_GATES,check-xprop-$(1))
	$(CHECK_PIN) $(CHECK_PYTHON) scripts/reset_x.py $(1) $$(addprefix --netlist ,$$(CHECK_NETLISTS_$(1))) \
	  --macro-model $(CHECK_MACRO_MODEL) --sim "$$(SIM_GATES)" --out $(CHECKS_BUILD)/xprop/$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_sim_rules,$(level))))

check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))
check-xprop: $(addprefix check-xprop-,$(CHECK_LEVELS))

# FLAT TIMING
# One session for each mode and corner: setup at SS, hold at FF.
CHECK_FLAT := $(CHECKS_BUILD)/flat
# Paths reported stage by stage in both the flat and the tile's own session (scripts/port_groups.tcl):
# the worst of each class that missed in the runs of record of release 1.0.
PORT_PATHS ?= max:-to:rsp0_data[30] min:-from:req0_data[16] min:-through:u_bank_se/evt_data[19]
define flat_rules
flat-timing-$(1)-$(2): $$(CHECK_EXPORTS_lock_tile)
	$$(call check_tool,PNR,flat-timing)
	@mkdir -p $(CHECK_FLAT)/$(1)_$(2)
	NETLISTS="$$(CHECK_NETLISTS_lock_tile)" TOP_SPEF=$(CHECKS_BUILD)/lock_tile/final.spef \
	  PARTITIONS="$$(foreach context,$(CHECK_CONTEXTS),$$(subst :, $(CHECKS_BUILD)/,$$(context)))" \
	  TOP_TREE=$$(CHECK_TOP_TREE) MODE=$(1) CORNER=$(2) OUT_DIR=$(CHECK_FLAT)/$(1)_$(2) PLATFORM_DIR=$(CHECK_PLATFORM) \
	  PORT_PATHS="$(PORT_PATHS)" \
	  THREADS=$(CHECK_THREADS) $(CHECK_PIN) $(PNR) $(PNR_ARGS) scripts/flat_timing.tcl > $(CHECK_FLAT)/$(1)_$(2)/session.log 2>&1 \
	  || { tail -n 20 $(CHECK_FLAT)/$(1)_$(2)/session.log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_rules,$(mode),$(corner)))))

flat-timing: $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
	cat $(CHECKS_BUILD)/*/final.source
	$(CHECK_PYTHON) scripts/flat_report.py timing $(CHECK_FLAT) > $(CHECK_FLAT)/report.txt; status=$$?; \
	  cat $(CHECK_FLAT)/report.txt; exit $$status

# BUDGET TABLE
# doc/budget_table.rst is committed; the run is named by date and by the stage each level came from.
CHECK_RUN = of $(shell date -u '+%F %H:%M UTC') ($(foreach level,$(CHECK_LEVELS),$(level) $(basename $(notdir $(CHECK_STAGE_$(level)))) $(call check_parasitics_name,$(CHECK_STAGE_$(level))),) tile tree $(if $(filter 1,$(CHECK_TOP_TREE)),built,absent))
budget-table: flat-timing-func-SS flat-timing-func-FF
	cp doc/budget_table.rst $(CHECK_FLAT)/budget_table_earlier.rst
	$(CHECK_PYTHON) scripts/flat_report.py budget $(CHECK_FLAT) --sdc constraints/lock_bank.func.sdc \
	  --out doc/budget_table.rst --run "$(CHECK_RUN)" --before $(CHECK_FLAT)/budget_table_earlier.rst

# FLOW MARGINS
# The tile's own timing of its final layout on the partitions' views, set beside flat timing of the same
# layout, gives the flow's margins at the network ports and the relays (scripts/flow_margins.py). The
# file is committed, and renewed by hand from a flat run: make flow-margins.
CHECK_VIEWS := $(CHECKS_BUILD)/views
view-timing: $(FLOW_BUILD)/lock_tile/$(FINAL_SOURCE_lock_tile).odb check-export-lock_bank
	$(call check_tool,PNR,view-timing)
	@mkdir -p $(CHECK_VIEWS)
	$(call flow_env,lock_tile) EXTRA_LIBS_FF="$(EXTRA_LIBS_FF_lock_tile)" FINAL_SOURCE=$(FINAL_SOURCE_lock_tile) \
	  OUT_DIR=$(CHECK_VIEWS) PORT_PATHS="$(PORT_PATHS)" BANK_BOUNDARY=$(CHECKS_BUILD)/lock_bank/boundary.tcl $(CHECK_PIN) $(PNR) $(PNR_ARGS) \
	  scripts/view_timing.tcl > $(CHECK_VIEWS)/session.log 2>&1 || { tail -n 20 $(CHECK_VIEWS)/session.log; exit 1; }

flow-margins: flat-timing-func-SS flat-timing-func-FF view-timing
	$(CHECK_PYTHON) scripts/flow_margins.py --flat $(CHECK_FLAT) --views $(CHECK_VIEWS) --sdc constraints/lock_bank.func.sdc \
	  --tile-sdc constraints/lock_tile.func.sdc --out $(FLOW_MARGINS_lock_tile) \
	  --run "the flat timing run and the tile's timing on its views $(CHECK_RUN)"

# CLOCK WINDOW AND SLVT SHARE
check-clock: flat-timing-func-SS flat-timing-func-FF
	$(CHECK_PYTHON) scripts/flat_report.py clock $(CHECK_FLAT) --latency-limit $(CLOCK_LATENCY_LIMIT_PS) \
	  --skew-limit $(CLOCK_SKEW_LIMIT_PS) > $(CHECK_FLAT)/clock.txt; status=$$?; cat $(CHECK_FLAT)/clock.txt; exit $$status

check-slvt: $(addprefix check-export-,$(CHECK_LEVELS))
	$(CHECK_PYTHON) scripts/slvt_share.py $(foreach level,$(CHECK_LEVELS),$(level)=$(CHECKS_BUILD)/$(level)/final.v) \
	  --limit $(SLVT_LIMIT_PCT)

# REVISION TIES
# The tile's tie pairs in its final layout, against the revision that the RTL package names.
REVISION_TIES_DEF := build/lock_tile/8_final.def
REVISION_TIES_ARGS = --package rtl/ltm_pkg.sv --lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef

check-revision-ties:
	$(CHECK_PYTHON) scripts/revision_ties.py $(REVISION_TIES_DEF) $(REVISION_TIES_ARGS)

# SPARE CELLS
# The spare groups of each level's final DEF against the count and reach in its settings.
define check_spares_rules
check-spares-$(1): build/$(1)/8_final.def $(EXTRA_LEFS_$(1))
	PLATFORM_DIR=$(CHECK_PLATFORM) $(CHECK_PYTHON) scripts/check_spares.py $(1) $$< $$(addprefix --lef ,$(EXTRA_LEFS_$(1)))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_spares_rules,$(level))))

# Every level runs even after one has failed.
check-spares:
	@failed=""; for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory check-spares-$$level || failed="$$failed $$level"; done; \
	  test -z "$$failed" || { echo "check-spares: FAIL at$$failed"; exit 1; }

# SELF-TESTS
# Each check must fail on one planted fault, and fail for that fault and no other reason.
CHECK_SELFTEST := $(CHECKS_BUILD)/selftest
check_must_fail = { $(1) > $(CHECK_SELFTEST)/$(2).log 2>&1; status=$$?; cat $(CHECK_SELFTEST)/$(2).log; \
  test $$status -ne 0 || { echo "$(2): the check passed a bad input"; exit 1; }; \
  grep -q "$(3)" $(CHECK_SELFTEST)/$(2).log || { echo "$(2): the check failed, but not on the planted fault"; exit 1; }; \
  echo "$(2): failed as it must"; }

check-scan-selftest: check-export-lock_bank
	$(call check_tool,SIM_GATES,check-scan-selftest)
	@mkdir -p $(CHECK_SELFTEST)
	$(CHECK_PYTHON) tests/cases/netlist_faults.py $(CHECK_NETLISTS_lock_bank) $(CHECK_SELFTEST)/broken_chain.v --break-chain 2000
	@$(call check_must_fail,$(CHECK_PIN) $(CHECK_PYTHON) scripts/scan_shift.py lock_bank --netlist $(CHECK_SELFTEST)/broken_chain.v \
	  --chains build/lock_bank/4_scan.chains --macro-model $(CHECK_MACRO_MODEL) --sim "$(SIM_GATES)" \
	  --out $(CHECK_SELFTEST)/scan,check-scan-selftest,SCAN FAIL chain)

check-xprop-selftest: check-export-lock_bank
	$(call check_tool,SIM_GATES,check-xprop-selftest)
	@mkdir -p $(CHECK_SELFTEST)
	$(CHECK_PYTHON) tests/cases/netlist_faults.py $(CHECK_NETLISTS_lock_bank) $(CHECK_SELFTEST)/unreset.v --unreset evt_valid
	@$(call check_must_fail,$(CHECK_PIN) $(CHECK_PYTHON) scripts/reset_x.py lock_bank --netlist $(CHECK_SELFTEST)/unreset.v \
	  --macro-model $(CHECK_MACRO_MODEL) --sim "$(SIM_GATES)" --out $(CHECK_SELFTEST)/xprop,check-xprop-selftest,XPROP FAIL evt_valid)

# The flat report must refuse a session that stopped early, and the budget table an SDC without
# the bank's output budget.
check-flat-selftest: flat-timing-func-SS flat-timing-func-FF
	@mkdir -p $(CHECK_SELFTEST)/flat
	rm -rf $(CHECK_SELFTEST)/flat/*
	for session in func_SS func_FF shift_SS shift_FF; do mkdir -p $(CHECK_SELFTEST)/flat/$$session; \
	  grep -v "^end$$" $(CHECK_FLAT)/func_SS/summary.txt > $(CHECK_SELFTEST)/flat/$$session/summary.txt; done
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/flat_report.py timing $(CHECK_SELFTEST)/flat,flat-timing-selftest,incomplete)
	grep -v "set_output_delay" constraints/lock_bank.func.sdc > $(CHECK_SELFTEST)/no_output_budget.sdc
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/flat_report.py budget $(CHECK_FLAT) --sdc $(CHECK_SELFTEST)/no_output_budget.sdc \
	  --out $(CHECK_SELFTEST)/budget_table.rst --run selftest,budget-table-selftest,no output max found)
	sed 's/^\(set_input_delay {\*}$$outside -max\) [0-9.]*/\1 0/' constraints/lock_bank.func.sdc > $(CHECK_SELFTEST)/no_input_budget.sdc
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/flat_report.py budget $(CHECK_FLAT) --sdc $(CHECK_SELFTEST)/no_input_budget.sdc \
	  --out $(CHECK_SELFTEST)/budget_table.rst --run selftest,budget-miss-selftest,miss their budget)
	grep -v "req_data" doc/budget_table.rst > $(CHECK_SELFTEST)/budget_table_no_request.rst
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/flat_report.py budget $(CHECK_FLAT) --sdc constraints/lock_bank.func.sdc \
	  --out $(CHECK_SELFTEST)/budget_table.rst --run selftest --before $(CHECK_SELFTEST)/budget_table_no_request.rst,budget-before-selftest,no row for req_data)
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/flow_margins.py --flat $(CHECK_SELFTEST)/flat --views $(CHECK_SELFTEST)/flat \
	  --sdc constraints/lock_bank.func.sdc --tile-sdc constraints/lock_tile.func.sdc --out $(CHECK_SELFTEST)/margins.sdc \
	  --run selftest,flow-margins-selftest,missing)

check-clock-selftest: flat-timing-func-SS flat-timing-func-FF
	@mkdir -p $(CHECK_SELFTEST)/clock
	rm -rf $(CHECK_SELFTEST)/clock/*
	for session in func_SS func_FF; do mkdir -p $(CHECK_SELFTEST)/clock/$$session; \
	  cp $(CHECK_FLAT)/$$session/clock_skew.rpt $(CHECK_SELFTEST)/clock/$$session/; \
	  grep -v "^latency .* u_txn " $(CHECK_FLAT)/$$session/summary.txt > $(CHECK_SELFTEST)/clock/$$session/summary.txt; done
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/flat_report.py clock $(CHECK_SELFTEST)/clock \
	  --latency-limit $(CLOCK_LATENCY_LIMIT_PS) --skew-limit $(CLOCK_SKEW_LIMIT_PS),check-clock-selftest,no latency for u_txn)
	for session in func_SS func_FF; do \
	  sed -E 's/^(latency .* u_txn clk .* late )[0-9.]+( mean .*)$$/\1999.9\2/' $(CHECK_FLAT)/$$session/summary.txt \
	    > $(CHECK_SELFTEST)/clock/$$session/summary.txt; done
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/flat_report.py clock $(CHECK_SELFTEST)/clock \
	  --latency-limit $(CLOCK_LATENCY_LIMIT_PS) --skew-limit $(CLOCK_SKEW_LIMIT_PS),check-clock-late-selftest,insertion 999.9 ps)

check-slvt-selftest: check-export-lock_bank
	@mkdir -p $(CHECK_SELFTEST)
	$(CHECK_PYTHON) tests/cases/netlist_faults.py $(CHECK_NETLISTS_lock_bank) $(CHECK_SELFTEST)/all_slvt.v --slvt
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/slvt_share.py lock_bank=$(CHECK_SELFTEST)/all_slvt.v \
	  --limit $(SLVT_LIMIT_PCT),check-slvt-selftest,check-slvt lock_bank: FAIL)

# Bit 0 read from the other tie of its pair, and a tie moved out of its pair.
check-revision-ties-selftest:
	@mkdir -p $(CHECK_SELFTEST)
	sed 's/( u_revision.u_tie_high_0 H )/@/; s/( u_revision.u_tie_low_0 L )/( u_revision.u_tie_high_0 H )/; s/@/( u_revision.u_tie_low_0 L )/' \
	  $(REVISION_TIES_DEF) > $(CHECK_SELFTEST)/tie_swapped.def
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/revision_ties.py $(CHECK_SELFTEST)/tie_swapped.def $(REVISION_TIES_ARGS),check-revision-ties-selftest,bit 0: the tie-[a-z]* should drive it)
	sed -E 's/^( *- u_revision\.u_tie_low_0 [^ ]+ \+ [A-Z]+ )\( [0-9]+ [0-9]+ \)/\1( 0 0 )/' $(REVISION_TIES_DEF) > $(CHECK_SELFTEST)/tie_moved.def
	@$(call check_must_fail,$(CHECK_PYTHON) scripts/revision_ties.py $(CHECK_SELFTEST)/tie_moved.def $(REVISION_TIES_ARGS),check-revision-ties-moved-selftest,bit 0: the pair does not abut)

# The bank without the group nearest its middle must fail on the count, and without the groups of its
# south-west quarter on the reach.
check-spares-selftest: build/lock_bank/8_final.def
	@mkdir -p $(CHECK_SELFTEST)
	$(CHECK_PYTHON) tests/cases/spare_faults.py $< $(CHECK_SELFTEST)/spares_one_less.def --drop-one
	@$(call check_must_fail,PLATFORM_DIR=$(CHECK_PLATFORM) $(CHECK_PYTHON) scripts/check_spares.py lock_bank \
	  $(CHECK_SELFTEST)/spares_one_less.def,check-spares-count-selftest,FAIL lock_bank groups)
	$(CHECK_PYTHON) tests/cases/spare_faults.py $< $(CHECK_SELFTEST)/spares_no_quarter.def --drop-quadrant
	@$(call check_must_fail,PLATFORM_DIR=$(CHECK_PLATFORM) $(CHECK_PYTHON) scripts/check_spares.py lock_bank \
	  $(CHECK_SELFTEST)/spares_no_quarter.def,check-spares-reach-selftest,FAIL lock_bank reach)

# Each design assertion, in a run of the tile's RTL bench with its bad state forced at one clock edge
# (tests/cases/assertion_faults.sv), must fail the run with its own message, once, and no other assertion
# may fire.
ASSERTION_LABELS := no_read_of_written_node walk_holds_resolve queue_within_depth no_take_on_release no_overrun no_extra_credit
ASSERTION_SELFTEST := $(CHECK_SELFTEST)/assertions

check-assertions-selftest:
	$(call check_tool,SIM_BENCH,check-assertions-selftest)
	@mkdir -p $(ASSERTION_SELFTEST)
	@files=$$($(CHECK_PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(BENCH_DESIGN)) \
	  || { echo "check-assertions-selftest: FAIL, cannot read $(BENCH_DESIGN)"; exit 1; }; \
	any=$$(echo $(ASSERTION_LABELS) | tr ' ' '|'); failed=""; \
	for label in $(ASSERTION_LABELS); do \
	  log=$(ASSERTION_SELFTEST)/$$label.log; status=0; \
	  $(SIM_BENCH) $$files tests/cases/assertion_faults.sv +test=workload +assertion_test=$$label +period_ns=0.952 \
	    > $$log 2>&1 || status=$$?; \
	  own=$$(grep -c "$$label: " $$log); all=$$(grep -c -E "($$any): " $$log); \
	  if [ $$status -ne 0 ] && [ $$own = 1 ] && [ $$all = 1 ]; then \
	    echo "check-assertions-selftest: $$label failed as it must (exit $$status): $$(grep -h "$$label: " $$log)"; \
	  else \
	    echo "check-assertions-selftest: FAIL at $$label (exit $$status, its message $$own times, any assertion $$all times)"; \
	    tail -n 5 $$log; failed="$$failed $$label"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "check-assertions-selftest: FAIL at$$failed"; exit 1; }; \
	echo "check-assertions-selftest: all $(words $(ASSERTION_LABELS)) assertions fired"

checks-selftest: check-revision-ties-selftest check-scan-selftest check-xprop-selftest check-flat-selftest check-clock-selftest \
  check-slvt-selftest check-spares-selftest check-assertions-selftest

.PHONY: check-export check-scan check-xprop flat-timing budget-table check-clock check-slvt checks-selftest \
  check-revision-ties check-revision-ties-selftest \
  check-spares check-spares-selftest $(addprefix check-spares-,$(CHECK_LEVELS)) \
  view-timing flow-margins \
  check-scan-selftest check-xprop-selftest check-flat-selftest check-clock-selftest check-slvt-selftest \
  check-assertions-selftest $(addprefix check-export-,$(CHECK_LEVELS)) $(addprefix check-scan-,$(CHECK_LEVELS)) \
  $(addprefix check-xprop-,$(CHECK_LEVELS)) $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
