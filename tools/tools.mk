# PROGRAMS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
# Settings that only the place-and-route program takes, sourced once the design is linked.
PNR_SETTINGS := tools/pnr_settings.tcl
# The router's own report of overflow that lies only in the layer adjustment's reserve, for the gate
# before detailed routing.
PNR_GATE := tools/pnr_gate.tcl
THREADS ?= 4

# laypnr warns of every Liberty pin without a timing group (STA-9716) when it reads the views. The
# hand-off read-back holds those pins to its own list of reserved bits, so the warning is let through.
PNR_UNTIMED_PIN := STA-9716

# Netlist simulation in four states, kit cells without timing; the caller appends the bench top, -f LIST and plusargs.
SIM_GATES = $(SIM) sim -nospecify --threads $(THREADS) --top

# LIBRARIES
# The slow corner's Liberty is unpacked into the build folder at run time. The first
# flavour gives the flops and sets the time unit, and the register file comes last.
SYNTH_VTS ?= RVT LVT
SYNTH_LIB_SRC := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_SCRATCH := build/synth_scratch
SYNTH_LIB_DIR := $(SYNTH_SCRATCH)/lib
synth_lib_names = asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib \
  asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib \
  asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib \
  asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib
SYNTH_LIBS := $(addprefix $(SYNTH_LIB_DIR)/,$(foreach vt,$(SYNTH_VTS),$(call synth_lib_names,$(vt))) \
  fakeregfile_128x64.lib)
# Repair after placement may use every flavour, so the equivalence job reads all three.
EQ_LIBS := $(addprefix $(SYNTH_LIB_DIR)/,$(foreach vt,RVT LVT SLVT,$(call synth_lib_names,$(vt))) \
  fakeregfile_128x64.lib)

$(SYNTH_LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(SYNTH_LIB_SRC)/$*.lib.gz ]; then gunzip -c $(SYNTH_LIB_SRC)/$*.lib.gz > $@.part; \
	else cp $(SYNTH_LIB_SRC)/$*.lib $@.part; fi
	mv $@.part $@

SYNTH_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LEFS := $(SYNTH_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VTS),$(SYNTH_LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(SYNTH_LEF_DIR)/fakeregfile_128x64.lef

# SOURCES BY LEVEL
SYNTH_COMMON := rtl/ltm_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
SYNTH_SOURCES_lock_bank := $(SYNTH_COMMON) $(sort $(wildcard rtl/bank/*.sv)) rtl/lock_bank.sv
SYNTH_SOURCES_txn_table := $(SYNTH_COMMON) $(sort $(wildcard rtl/txn/*.sv)) rtl/txn_table.sv
SYNTH_SOURCES_lock_tile := $(SYNTH_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/lock_tile.sv \
  rtl/lock_bank.sv rtl/txn_table.sv
SYNTH_BOXES_lock_tile := lock_bank txn_table
SYNTH_CLOCKS_lock_bank := clk
SYNTH_CLOCKS_txn_table := clk
SYNTH_CLOCKS_lock_tile := clk ring_clk
SYNTH_SCAN_OUTS_lock_bank := scan_out
SYNTH_SCAN_OUTS_txn_table := scan_out
SYNTH_SCAN_OUTS_lock_tile := scan_out scan_ring_out
SYNTH_LEVELS := lock_bank txn_table lock_tile

# SYNTHESIS
SYNTH_LATE_DERATE ?= 1.10
# The netlist goes to build/LEVEL, the stages for the equivalence job to the scratch folder.
# A constraint that synthesis could not apply (an SDC message) fails the run. The SDC's
# variants for the flow are switched off, so synthesis reads the sign-off constraints.
define synth_rules
build/$(1)/1_synth.v: $$(SYNTH_SOURCES_$(1)) constraints/$(1).func.sdc tools/synth.tcl $$(SYNTH_LIBS)
	@mkdir -p build/$(1) $(SYNTH_SCRATCH)/eq_$(1)/in
	SDC_VIEWS= SDC_SCAN_FREE= LEVEL=$(1) SOURCES="$$(SYNTH_SOURCES_$(1))" BOXES="$$(SYNTH_BOXES_$(1))" LIBS="$$(SYNTH_LIBS)" LEFS="$$(SYNTH_LEFS)" \
	  SDC=constraints/$(1).func.sdc OUT=build/$(1) STAGES=$(SYNTH_SCRATCH)/eq_$(1)/in/stages \
	  LATE_DERATE=$(SYNTH_LATE_DERATE) THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > build/$(1)/1_synth.log 2>&1 \
	  || { tail -30 build/$(1)/1_synth.log; exit 1; }
	@! grep "\[SDC-" build/$(1)/1_synth.log || { echo "synth-$(1): a constraint was not applied"; rm -f $$@; exit 1; }
	cp constraints/$(1).func.sdc build/$(1)/1_synth.sdc
	grep -h "FLOW-040" build/$(1)/1_synth.log || true

synth-$(1): build/$(1)/1_synth.v
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(addprefix synth-,$(SYNTH_LEVELS))

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# scratch folder with every input one folder below. Only exit 0 passes. A later netlist of
# the flow is checked with EQ_NETLIST_LEVEL=FILE, and after scan stitching with EQ_SCAN=1.
EQ_SCAN ?= 0
EQ_NETLIST_lock_bank ?= build/lock_bank/1_synth.v
EQ_NETLIST_txn_table ?= build/txn_table/1_synth.v
EQ_NETLIST_lock_tile ?= build/lock_tile/1_synth.v
EQ_WALL_S ?= 3600

# Reference of level $(1) from the RTL into folder $(2); with $(3) = 1 the scan outputs are left off.
eq_reference = mkdir -p $(2)/in && $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) \
  $(addprefix --blackbox ,$(SYNTH_BOXES_$(1))) --threads $(THREADS) --findings $(2)/in/ref.findings \
  $(if $(filter 1,$(3)),$(addprefix --remove-port ,$(SYNTH_SCAN_OUTS_$(1)))) \
  -o $(2)/in/ref.v $(SYNTH_SOURCES_$(1)) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
eq_job = TOP=$(1) BOXES="$(SYNTH_BOXES_$(1))" CLOCKS="$(SYNTH_CLOCKS_$(1))" SCAN_OUTS="$(SYNTH_SCAN_OUTS_$(1))" \
  LIBS="$(EQ_LIBS)" THREADS=$(THREADS) EQUIV=$(EQUIV)

define eq_rules
eqcheck-$(1): $$(EQ_NETLIST_$(1)) $$(EQ_LIBS) tools/eqcheck_job.sh tools/eq_netlist.py
	$$(call eq_reference,$(1),$(SYNTH_SCRATCH)/eq_$(1),$$(EQ_SCAN))
	cp $$(EQ_NETLIST_$(1)) $(SYNTH_SCRATCH)/eq_$(1)/in/net.v
	$$(call eq_job,$(1)) SCAN=$$(EQ_SCAN) WALL=$$(EQ_WALL_S) HINTS=in/stages bash tools/eqcheck_job.sh $(SYNTH_SCRATCH)/eq_$(1)
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eq_rules,$(level))))

eqcheck: $(addprefix eqcheck-,$(SYNTH_LEVELS))

# The flow and CI ask for the step by its own name.
equivalence: eqcheck

# FINAL NETLISTS
# The last netlist of the layout flow against the RTL, with scan_en held at 0. The target never
# builds a layout, and a missing netlist fails. The kit's physical-only cells (fill, tap and decap)
# are taken out of the copy, so that no_guess can refuse any other cell that has no model.
# The synthesis stages of the level are given as hints: they only guide the search, and the checker's
# certificate is checked as without them. Where they are missing the run fails. With the response
# lanes' pointer copies the tile found no relation between its registers without them (exit 2).
EQ_FINAL_DIR ?= build/equivalence_final
EQ_FINAL_NETLIST_lock_bank ?= build/lock_bank/8_final.v
EQ_FINAL_NETLIST_txn_table ?= build/txn_table/8_final.v
EQ_FINAL_NETLIST_lock_tile ?= build/lock_tile/8_final.v
EQ_FINAL_WALL_S ?= 900
EQ_PHYSICAL_CELLS := $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLER FILLERxp5 TAPCELL TAPCELL_WITH_FILLER \
  DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10))

# The synthesis stages of level $(1) from folder $(3) into the run's folder $(2).
eq_stages_copy = { test -d $(3) || { echo "equivalence: FAIL, no synthesis stages $(3) ($(1))"; exit 1; }; } && \
  cp -r $(3) $(2)/in/stages

# Level $(1) in folder $(2) on netlist $(3), with the synthesis stages in folder $(4) as hints if named.
eq_final_run = rm -rf $(2) && mkdir -p $(2)/in && \
  { test -f $(3) || { echo "equivalence: FAIL, no netlist $(3) ($(1))"; exit 1; }; } && \
  $(if $(4),$(call eq_stages_copy,$(1),$(2),$(4)) &&) \
  ls -l --time-style=+%F.%R $(3) > $(2)/source.txt && sha256sum $(3) >> $(2)/source.txt && \
  $(call eq_reference,$(1),$(2),1) && \
  cp $(3) $(2)/in/net.v && \
  $(call eq_job,$(1)) SCAN=1 WALL=$(EQ_FINAL_WALL_S) NO_GUESS=1 PHYSICAL="$(EQ_PHYSICAL_CELLS)" \
    $(if $(4),HINTS=in/stages) bash tools/eqcheck_job.sh $(2)

define eq_final_rules
equivalence-final-$(1): $$(EQ_LIBS) tools/eqcheck_job.sh tools/eq_netlist.py
	@echo "equivalence-final-$(1): $$(EQ_FINAL_NETLIST_$(1))"
	@start=$$$$(date +%s); $$(call eq_final_run,$(1),$(EQ_FINAL_DIR)/$(1),$$(EQ_FINAL_NETLIST_$(1)),$(SYNTH_SCRATCH)/eq_$(1)/in/stages); \
	  status=$$$$?; echo "equivalence-final-$(1): $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eq_final_rules,$(level))))

# Every level runs even after one has failed, so that CI lists them all.
equivalence-final:
	@failed=""; for level in $(SYNTH_LEVELS); do \
	  $(MAKE) --no-print-directory equivalence-final-$$level || failed="$$failed $$level"; done; \
	  test -z "$$failed" || { echo "equivalence-final: FAIL at$$failed"; exit 1; }; \
	  echo "equivalence-final: PASS at $(SYNTH_LEVELS)"

# SELF-TEST
# A small block with a partition (tests/cases/equivalence_case.*), whose generated netlists carry what
# the layout leaves in a final netlist. The good one must pass, and the one with an AND2 of the data
# path made an OR2 must end as not equivalent (exit 1), not as a refusal or a time-out.
SYNTH_SOURCES_equivalence_case := tests/cases/equivalence_case.sv
SYNTH_BOXES_equivalence_case := equivalence_part
SYNTH_CLOCKS_equivalence_case := clk
SYNTH_SCAN_OUTS_equivalence_case := scan_out
EQ_SELFTEST_DIR = $(EQ_FINAL_DIR)/selftest
EQ_SELFTEST_BAD ?= tests/cases/equivalence_case_bad.v

equivalence-final-selftest: $(EQ_LIBS) tools/eqcheck_job.sh tools/eq_netlist.py
	$(call eq_final_run,equivalence_case,$(EQ_SELFTEST_DIR)/good,tests/cases/equivalence_case_good.v)
	status=0; $(call eq_final_run,equivalence_case,$(EQ_SELFTEST_DIR)/bad,$(EQ_SELFTEST_BAD)) || status=$$?; \
	  test $$status = 1 || { echo "equivalence-final-selftest: the bad netlist ended with exit $$status"; exit 1; }
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQ_SELFTEST_DIR)/bad/run.log \
	  || { echo "equivalence-final-selftest: no verdict of a difference in the log"; exit 1; }
	@grep -q "suspect: _12_ (OR2x2_ASAP7_75t_R)" $(EQ_SELFTEST_DIR)/bad/run.log \
	  || { echo "equivalence-final-selftest: the diagnosis does not name the swapped gate _12_"; exit 1; }
	@echo "equivalence-final-selftest: the bad netlist failed as it must"

.PHONY: synth eqcheck equivalence equivalence-final equivalence-final-selftest $(addprefix synth-,$(SYNTH_LEVELS)) \
  $(addprefix eqcheck-,$(SYNTH_LEVELS)) $(addprefix equivalence-final-,$(SYNTH_LEVELS))

# RTL BENCH
# The tile's bench on its RTL in the simulator, each run as sign-off gives it: all of design.json's runs, or those
# of BENCH_RUNS ("+test=ring +test=reset_ring"). The kit's cell models give the clock gate and the tie cells. A run
# passes on exit 0 with BENCH PASS as its last line.
BENCH_DESIGN := designs/lock_tile.json
BENCH_OUT := build/bench_sim
BENCH_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_KIT_FILES := asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUNS ?=
# The tile's RTL bench in the simulator; the caller appends the sources and plusargs.
SIM_BENCH = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --top lock_tile_tb -I tb \
  $(addprefix -v $(BENCH_KIT_CELLS)/,$(BENCH_KIT_FILES))

bench-sim:
	@mkdir -p $(BENCH_OUT)
	@files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(BENCH_DESIGN)) \
	  || { echo "bench-sim: FAIL, cannot read $(BENCH_DESIGN)"; exit 1; }; \
	runs="$(BENCH_RUNS)"; \
	test -n "$$runs" || runs=$$(python3 -c 'import json, sys; print(" ".join(a.replace(" ", "%") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN)); \
	passed=0; failed=0; \
	for run in $$runs; do \
	  name=$$(echo "$$run" | tr -d '+' | tr '%=' ',='); args=$$(echo "$$run" | tr '%' ' '); \
	  status=0; $(SIM_BENCH) $$files $$args +period_ns=0.952 > $(BENCH_OUT)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -1 $(BENCH_OUT)/$$name.log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "bench-sim: $$name pass"; \
	  else failed=$$((failed + 1)); echo "bench-sim: $$name FAIL (exit $$status)"; grep -m 5 "ERROR\|BENCH FAIL" $(BENCH_OUT)/$$name.log; fi; \
	done; \
	echo "bench-sim: $$passed passed, $$failed failed"; test $$failed = 0 -a $$passed -gt 0

.PHONY: bench-sim
