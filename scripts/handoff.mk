# HAND-OFF VIEWS
# The views are taken from the databases in build/ as they stand. The target never builds a layout,
# and a missing database fails it. The tile's own LEF and timing views are written where they are
# missing, with every layout database and partition view taken as old (make -o), so that no date can
# start synthesis or layout again.
HANDOFF := build/handoff
HANDOFF_CHECK := build/handoff_check
HANDOFF_LEVELS := lock_bank txn_table lock_tile
HANDOFF_PARTITIONS := lock_bank txn_table
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CPUS ?= 8-11
HANDOFF_PIN = taskset -c $(HANDOFF_CPUS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

HANDOFF_DATABASES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix build/$(level)/8_final,.odb .v .spef .gds))
HANDOFF_PARTITION_VIEWS := $(foreach level,$(HANDOFF_PARTITIONS),$(addprefix build/$(level)/$(level),.lef _ss.lib _tt.lib _ff.lib))
HANDOFF_TILE_VIEWS := $(addprefix build/lock_tile/lock_tile,.lef _ss.lib _tt.lib _ff.lib)

lc = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# A session passes only if nothing between its begin and end markers is a warning or an error. The
# router's warning of a pin without a timing group (PNR_UNTIMED_PIN) is left to the views' read-back,
# which holds such pins to a list.
handoff_quiet = awk '/^handoff-read: begin/ {on = 1; next} /^handoff-read: end/ {on = 0; done = 1} \
  on && /WARNING|ERROR|[Ee]rror/ && !/$(or $(3),^$$)/ {print "$(2): " $$0; bad = 1} \
  END {if (!done) print "$(2): the session stopped early"; exit (bad || !done)}' $(1)

handoff-inputs:
	@missing=""; for file in $(HANDOFF_DATABASES) $(HANDOFF_PARTITION_VIEWS) doc/budget_table.rst; do \
	  test -s $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "handoff: FAIL, missing$$missing"; exit 1; }

handoff-tile-views: handoff-inputs
	$(MAKE) --no-print-directory $(HANDOFF_TILE_VIEWS) \
	  $(addprefix -o ,$(HANDOFF_DATABASES) build/lock_tile/8_final.v $(HANDOFF_PARTITION_VIEWS))

# COPIES
handoff-copy: handoff-tile-views
	rm -rf $(HANDOFF) $(HANDOFF_CHECK)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc) $(HANDOFF_CHECK)
	cp build/lock_tile/8_final.gds $(HANDOFF)/gds/lock_tile.gds
	for level in $(HANDOFF_LEVELS); do \
	  cp build/$$level/$$level.lef $(HANDOFF)/lef/ && \
	  cp build/$$level/$${level}_ss.lib build/$$level/$${level}_tt.lib build/$$level/$${level}_ff.lib $(HANDOFF)/lib/ && \
	  cp build/$$level/8_final.v $(HANDOFF)/netlist/$$level.v && \
	  cp build/$$level/8_final.spef $(HANDOFF)/spef/$$level.spef || exit 1; done
	cp doc/budget_table.rst $(HANDOFF)/

# CONSTRAINTS
# One plain file for each level, mode and corner, since the port budgets count from the mean clock
# arrival, which differs by corner.
handoff-sdc: handoff-copy
	@mkdir -p $(HANDOFF_CHECK)/sdc
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=$$level.$$mode.$$(echo $$corner | tr A-Z a-z); \
	  echo "handoff-sdc: $$name"; \
	  LEVEL=$$level LEVEL_BUILD=build/$$level PLATFORM_DIR=$(HANDOFF_PLATFORM) THREADS=$(FLOW_THREADS) \
	    EXTRA_LEFS="$(EXTRA_LEFS_lock_tile)" EXTRA_LIBS="$$(test $$level = lock_tile && echo $(EXTRA_LIBS_lock_tile))" \
	    CORNER=$$corner SDC_SOURCE=constraints/$$level.$$mode.sdc OUT=$(HANDOFF)/sdc/$$name.sdc \
	    SLACKS=$(HANDOFF_CHECK)/sdc/$$name.slack $(HANDOFF_PIN) $(PNR) $(PNR_ARGS) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_CHECK)/sdc/$$name.generate.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK)/sdc/$$name.generate.log; exit 1; }; \
	  grep "^handoff-sdc: clk\|^handoff-sdc: ring_clk" $(HANDOFF_CHECK)/sdc/$$name.generate.log; \
	done; done; done

# READ-BACK
# Each constraint file on the final netlist of its level with the hand-off Liberty, then its port
# slacks against those of the committed constraints on the same parasitics. Arguments: level, corner,
# constraint file, slacks of the committed set, log, partition views.
HANDOFF_CREDIT_PS := 15
handoff_read_sdc = ( LEVEL=$(strip $(1)) LEVEL_BUILD=$(HANDOFF_CHECK) PLATFORM_DIR=$(HANDOFF_PLATFORM) THREADS=$(FLOW_THREADS) \
  EXTRA_LEFS="$(addprefix $(HANDOFF)/lef/,lock_bank.lef txn_table.lef)" EXTRA_LIBS="$(strip $(6))" CORNER=$(strip $(2)) \
  NETLIST=$(HANDOFF)/netlist/$(strip $(1)).v SPEF=$(HANDOFF)/spef/$(strip $(1)).spef SDC=$(strip $(3)) \
  REFERENCE_SLACKS=$(strip $(4)) \
  READBACK_SLACKS=$(basename $(strip $(5))).slack CREDIT_PS=$(HANDOFF_CREDIT_PS) \
  $(HANDOFF_PIN) $(PNR) $(PNR_ARGS) scripts/handoff_read_sdc.tcl > $(strip $(5)) 2>&1; \
  status=$$?; grep "^handoff-read-sdc:" $(strip $(5)); test $$status -eq 0 || { tail -5 $(strip $(5)); exit 1; }; \
  $(call handoff_quiet,$(strip $(5)),handoff-read-sdc) )
HANDOFF_VIEWS_lock_tile := $(addprefix $(HANDOFF)/lib/,lock_bank_ss.lib txn_table_ss.lib)

handoff-read-sdc: handoff-sdc
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_read_sdc,$(level),$(corner),$(HANDOFF)/sdc/$(level).$(mode).$(call lc,$(corner)).sdc,\
	    $(HANDOFF_CHECK)/sdc/$(level).$(mode).$(call lc,$(corner)).slack,$(HANDOFF_CHECK)/sdc/$(level).$(mode).$(call lc,$(corner)).read.log,\
	    $(HANDOFF_VIEWS_$(level))) || exit 1;)))
	@echo "handoff-read-sdc: every constraint file read without a warning"

# The tile's LEF and Liberty with both partitions' views, one corner a session, then the corners
# against each other: every reported arc must be slower at SS than at TT, and at TT than at FF.
handoff_read_views = ( HANDOFF_DIR=$(1) CORNER=$(2) OUT=$(3)/views_$(2).txt PLATFORM_DIR=$(HANDOFF_PLATFORM) \
  $(HANDOFF_PIN) $(PNR) $(PNR_ARGS) scripts/handoff_read_views.tcl > $(3)/views_$(2).log 2>&1; \
  status=$$?; grep "^handoff-read-views:" $(3)/views_$(2).log; \
  test $$status -eq 0 || { tail -5 $(3)/views_$(2).log; exit 1; }; \
  $(call handoff_quiet,$(3)/views_$(2).log,handoff-read-views $(2),$(PNR_UNTIMED_PIN)) )

handoff-read-views: handoff-copy
	@mkdir -p $(HANDOFF_CHECK)/views
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_read_views,$(HANDOFF),$(corner),$(HANDOFF_CHECK)/views) || exit 1;)
	$(PYTHON) scripts/handoff_corners.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/views/views_$(corner).txt) \
	  > $(HANDOFF_CHECK)/views/corners.log; status=$$?; cat $(HANDOFF_CHECK)/views/corners.log; exit $$status

handoff-read-gds: handoff-copy
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF)/gds/lock_tile.gds --lef $(HANDOFF)/lef/lock_tile.lef --top lock_tile \
	  --block lock_bank=4:2 --block txn_table=1:0 > $(HANDOFF_CHECK)/gds.log 2>&1; status=$$?; cat $(HANDOFF_CHECK)/gds.log; exit $$status

handoff: handoff-read-sdc handoff-read-views handoff-read-gds
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF), every view read back"

# SELF-TEST
# Each read-back must fail on one bad view, and for that fault: a truncated tile LEF, a fast view
# that carries the slow delays, a GDS whose top cell has another name, and constraint files with an
# unmatched port, an unknown command and a missing output budget.
HANDOFF_SELFTEST := $(HANDOFF_CHECK)/selftest
handoff_must_fail = { $(1) > $(HANDOFF_SELFTEST)/$(2).log 2>&1; status=$$?; cat $(HANDOFF_SELFTEST)/$(2).log; \
  test $$status -ne 0 || { echo "$(2): the check passed a bad input"; exit 1; }; \
  grep -q "$(3)" $(HANDOFF_SELFTEST)/$(2).log || { echo "$(2): the check failed, but not on the planted fault"; exit 1; }; \
  echo "$(2): failed as it must"; }
HANDOFF_BAD_SDC := $(HANDOFF_SELFTEST)/sdc

handoff-selftest:
	@test -f $(HANDOFF)/MANIFEST.sha256 || { echo "handoff-selftest: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/views/lef $(HANDOFF_SELFTEST)/views/lib $(HANDOFF_BAD_SDC)
	cp $(HANDOFF)/lib/* $(HANDOFF_SELFTEST)/views/lib/
	cp $(HANDOFF)/lef/lock_bank.lef $(HANDOFF)/lef/txn_table.lef $(HANDOFF_SELFTEST)/views/lef/
	$(PYTHON) tests/cases/handoff_faults.py truncate $(HANDOFF)/lef/lock_tile.lef $(HANDOFF_SELFTEST)/views/lef/lock_tile.lef
	@$(call handoff_must_fail,$(call handoff_read_views,$(HANDOFF_SELFTEST)/views,SS,$(HANDOFF_SELFTEST)),handoff-views-selftest,lock_tile.lef is discarded)
	cp $(HANDOFF_CHECK)/views/views_SS.txt $(HANDOFF_CHECK)/views/views_TT.txt $(HANDOFF_SELFTEST)/
	cp $(HANDOFF_CHECK)/views/views_SS.txt $(HANDOFF_SELFTEST)/views_FF.txt
	@$(call handoff_must_fail,$(PYTHON) scripts/handoff_corners.py $(addprefix $(HANDOFF_SELFTEST)/views_,SS.txt TT.txt FF.txt),handoff-corners-selftest,not faster at FF)
	$(HANDOFF_PYTHON) tests/cases/handoff_faults.py rename $(HANDOFF)/gds/lock_tile.gds $(HANDOFF_SELFTEST)/renamed.gds lock_tile_old
	@$(call handoff_must_fail,$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_SELFTEST)/renamed.gds --lef $(HANDOFF)/lef/lock_tile.lef \
	  --top lock_tile --block lock_bank=4:2 --block txn_table=1:0,handoff-gds-selftest,top cells are)
	for fault in unmatched unknown no_output; do \
	  $(PYTHON) tests/cases/handoff_faults.py sdc-$$fault $(HANDOFF)/sdc/lock_bank.func.ss.sdc $(HANDOFF_BAD_SDC)/$$fault.sdc || exit 1; done
	@$(call handoff_must_fail,$(call handoff_read_sdc,lock_bank,SS,$(HANDOFF_BAD_SDC)/unmatched.sdc,\
	  $(HANDOFF_CHECK)/sdc/lock_bank.func.ss.slack,$(HANDOFF_BAD_SDC)/unmatched.log),handoff-sdc-unmatched-selftest,no_such_port)
	@$(call handoff_must_fail,$(call handoff_read_sdc,lock_bank,SS,$(HANDOFF_BAD_SDC)/unknown.sdc,\
	  $(HANDOFF_CHECK)/sdc/lock_bank.func.ss.slack,$(HANDOFF_BAD_SDC)/unknown.log),handoff-sdc-unknown-selftest,invalid command name)
	@$(call handoff_must_fail,$(call handoff_read_sdc,lock_bank,SS,$(HANDOFF_BAD_SDC)/no_output.sdc,\
	  $(HANDOFF_CHECK)/sdc/lock_bank.func.ss.slack,$(HANDOFF_BAD_SDC)/no_output.log),handoff-sdc-budget-selftest,FAIL max out)
	@echo "handoff-selftest: every read-back failed on its bad input"

.PHONY: handoff handoff-inputs handoff-tile-views handoff-copy handoff-sdc handoff-read-sdc handoff-read-views \
  handoff-read-gds handoff-selftest
