# PLACE AND ROUTE
# PNR names the place-and-route program (tools/tools.mk); any program that takes OpenROAD's
# command line and Tcl will do.
PNR ?= openroad
PNR_ARGS ?= -exit -no_init
IMAGE_TOOL ?= openroad
# Routed wires are extracted by the open extractor, which sign-off runs too (flow/timing.tcl).
EXTRACT_TOOL ?= openroad
# Settings of the place-and-route program's own, beyond OpenROAD's commands (tools/tools.mk); none by default.
PNR_SETTINGS ?=
# The router's report of overflow within the layer adjustment's reserve (tools/tools.mk); none by default.
PNR_GATE ?=
PYTHON ?= python3
FLOW_BUILD ?= build
FLOW_THREADS ?= $(or $(THREADS),4)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LEVELS := lock_bank txn_table lock_tile
FLOW_STAGES := floorplan pdn scan place
ROUTE_STAGES := cts grt route eco final gds

SDC_lock_bank ?= constraints/lock_bank.func.sdc
SDC_txn_table ?= constraints/txn_table.func.sdc
SDC_lock_tile ?= constraints/lock_tile.func.sdc
# The flow's margins beyond the signed-off constraints, generated from a flat timing run by
# scripts/flow_margins.py (make flow-margins); sign-off and the hand-off never read them.
FLOW_MARGINS_lock_tile ?= constraints/lock_tile.flow_margins.sdc

# Partition views that the top reads. They are written from the routed partitions; with
# ABSTRACT_SOURCE=5_place they come from the placed ones, a fallback for a partition that doesn't route.
ABSTRACT_SOURCE ?= 8_final
EXTRA_LEFS_lock_tile = $(FLOW_BUILD)/lock_bank/lock_bank.lef $(FLOW_BUILD)/txn_table/txn_table.lef
EXTRA_LIBS_lock_tile = $(FLOW_BUILD)/lock_bank/lock_bank_ss.lib $(FLOW_BUILD)/txn_table/txn_table_ss.lib
EXTRA_LIBS_FF_lock_tile = $(FLOW_BUILD)/lock_bank/lock_bank_ff.lib $(FLOW_BUILD)/txn_table/txn_table_ff.lib

# The transaction partition's outline follows from the bank's.
FLOORPLAN_DEPS_txn_table = $(FLOW_BUILD)/lock_bank/2_floorplan.def

flow_env = BANK_DEF=$(FLOW_BUILD)/lock_bank/2_floorplan.def TXN_DEF=$(FLOW_BUILD)/txn_table/2_floorplan.def \
  LEVEL=$(1) LEVEL_BUILD=$(FLOW_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(FLOW_THREADS) EXTRACT_TOOL=$(EXTRACT_TOOL) SDC_FILE=$(SDC_$(1)) FLOW_MARGINS=$(FLOW_MARGINS_$(1)) PNR_SETTINGS=$(PNR_SETTINGS) PNR_GATE=$(PNR_GATE) \
  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$(EXTRA_LIBS_$(1))"
flow_run = $(call flow_env,$(1)) $(PNR) $(PNR_ARGS) flow/$(2).tcl > $(FLOW_BUILD)/$(1)/$(3).log 2>&1 \
  || { tail -20 $(FLOW_BUILD)/$(1)/$(3).log; exit 1; }
flow_settings = flow/common.tcl flow/settings/$(1).tcl

.PHONY: place route gds $(foreach s,$(FLOW_STAGES) $(ROUTE_STAGES) abstract,$(addprefix $(s)-,$(FLOW_LEVELS))) layout-images \
  check-floorplan $(addprefix check-floorplan-,$(FLOW_LEVELS)) check-floorplan-selftest \
  check-floorplan-routed $(addprefix check-floorplan-routed-,$(FLOW_LEVELS)) \
  $(addprefix early-placed-,$(FLOW_LEVELS))

# STAGES
define level_rules
$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/1_synth.v $(SDC_$(1)) $(FLOW_MARGINS_$(1)) $(EXTRA_LEFS_$(1)) $(EXTRA_LIBS_$(1)) \
    $(FLOORPLAN_DEPS_$(1)) flow/floorplan.tcl flow/floorplan_$(1).tcl flow/pins.tcl flow/revision_ties.tcl $(call flow_settings,$(1)) $(PNR_SETTINGS)
	$$(call flow_run,$(1),floorplan,2_floorplan)
$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl $(call flow_settings,$(1))
	$$(call flow_run,$(1),pdn,3_pdn)
$(FLOW_BUILD)/$(1)/4_scan.odb: $(FLOW_BUILD)/$(1)/3_pdn.odb flow/scan.tcl $(call flow_settings,$(1))
	$$(call flow_run,$(1),scan,4_scan)
$(FLOW_BUILD)/$(1)/5_place.odb: $(FLOW_BUILD)/$(1)/4_scan.odb flow/place.tcl flow/revision_ties_place.tcl flow/spares.tcl \
    $(call flow_settings,$(1))
	$$(call flow_run,$(1),place,5_place)
# One session writes both files of each grouped rule; as plain targets, make -j ran it twice at once.
$(FLOW_BUILD)/$(1)/$(1).lef $(FLOW_BUILD)/$(1)/$(1)_ss.lib &: $(FLOW_BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/timing.tcl flow/extract.tcl
	ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) SDC_SCAN_FREE=1 $$(call flow_run,$(1),abstract,abstract_ss)
$(FLOW_BUILD)/$(1)/$(1)_tt.lib: $(FLOW_BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/timing.tcl flow/extract.tcl $(EXTRA_LIBS_$(1):_ss.lib=_tt.lib)
	ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) SDC_SCAN_FREE=1 CORNER=TT $$(call flow_run,$(1),abstract,abstract_tt)
$(FLOW_BUILD)/$(1)/$(1)_ff.lib: $(FLOW_BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/timing.tcl flow/extract.tcl $(EXTRA_LIBS_$(1):_ss.lib=_ff.lib)
	ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) SDC_SCAN_FREE=1 CORNER=FF $$(call flow_run,$(1),abstract,abstract_ff)
abstract-$(1): $(addprefix $(FLOW_BUILD)/$(1)/$(1),.lef _ss.lib _tt.lib _ff.lib)
floorplan-$(1): $(FLOW_BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(FLOW_BUILD)/$(1)/3_pdn.odb
scan-$(1): $(FLOW_BUILD)/$(1)/4_scan.odb
place-$(1): $(FLOW_BUILD)/$(1)/5_place.odb
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

place: $(addprefix place-,$(FLOW_LEVELS))

# CLOCK TREE, ROUTING AND GDS
# These stages run on a pinned thread count, so that a run repeats exactly, and read the constraints
# with the scan enable free, so that hold repair covers the shift paths too.
ROUTE_THREADS ?= 8
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_ALLOW_EMPTY ?= fakeregfile_.*
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_lock_tile = $(FLOW_BUILD)/lock_bank/8_final.gds $(FLOW_BUILD)/txn_table/8_final.gds
route_run = $(call flow_env,$(1)) THREADS=$(ROUTE_THREADS) SDC_SCAN_FREE=1 EXTRA_LIBS_FF="$(EXTRA_LIBS_FF_$(1))" \
  $(PNR) $(PNR_ARGS) flow/$(2).tcl > $(FLOW_BUILD)/$(1)/$(3).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/$(3).log; exit 1; }
route_deps = flow/timing.tcl flow/extract.tcl $(call flow_settings,$(1))
# The final stage takes the routed database, or that of the ECO stage where routing left markers. At the
# tile the upper power mesh is filled in on the routed database, ahead of the ECO.
FINAL_SOURCE_lock_bank ?= 9_eco
FINAL_SOURCE_txn_table ?= 7_route
FINAL_SOURCE_lock_tile ?= 9_eco
ECO_SOURCE_lock_bank ?= 7_route
ECO_SOURCE_txn_table ?= 7_route
ECO_SOURCE_lock_tile ?= 7_route_mesh
# Margins that only the ECO stage reads, for the last misses of flat timing on the routed tile.
ECO_MARGINS_lock_tile ?= constraints/lock_tile.eco_margins.sdc

define route_rules
$(FLOW_BUILD)/$(1)/6_cts.odb: $(FLOW_BUILD)/$(1)/5_place.odb flow/cts.tcl $(call route_deps,$(1)) $(EXTRA_LIBS_FF_$(1))
	$$(call route_run,$(1),cts,6_cts)
$(FLOW_BUILD)/$(1)/7_grt.odb: $(FLOW_BUILD)/$(1)/6_cts.odb flow/route.tcl $(call route_deps,$(1))
	ROUTE_STEP=global $$(call route_run,$(1),route,7_grt)
$(FLOW_BUILD)/$(1)/7_route.odb: $(FLOW_BUILD)/$(1)/7_grt.odb
	ROUTE_STEP=detailed $$(call route_run,$(1),route,7_route)
$(FLOW_BUILD)/$(1)/9_eco.odb: $(FLOW_BUILD)/$(1)/$(ECO_SOURCE_$(1)).odb flow/eco.tcl $(call route_deps,$(1)) $(ECO_MARGINS_$(1))
	ECO_SOURCE=$(ECO_SOURCE_$(1)) ECO_MARGINS=$(ECO_MARGINS_$(1)) $$(call route_run,$(1),eco,9_eco)
$(FLOW_BUILD)/$(1)/7_route_mesh.odb: $(FLOW_BUILD)/$(1)/7_route.odb flow/mesh_$(1).tcl
	$$(call route_run,$(1),mesh_$(1),7_route_mesh)
$(FLOW_BUILD)/$(1)/8_final.odb $(FLOW_BUILD)/$(1)/8_final.v &: $(FLOW_BUILD)/$(1)/$(FINAL_SOURCE_$(1)).odb flow/final.tcl $(call route_deps,$(1))
	FINAL_SOURCE=$(FINAL_SOURCE_$(1)) $$(call route_run,$(1),final,8_final)
# Sign-off's configuration names the final layout 6_final.
$(FLOW_BUILD)/$(1)/8_final.gds: $(FLOW_BUILD)/$(1)/8_final.def flow/gds.py $(GDS_BLOCKS_$(1))
	$(GDS_PYTHON) flow/gds.py $$< $$(@:.gds=.part.gds) --tech $(GDS_TECH) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  $$(addprefix --lef ,$(GDS_LEFS) $(EXTRA_LEFS_$(1))) $$(addprefix --gds ,$(GDS_CELLS) $(GDS_BLOCKS_$(1))) \
	  > $(FLOW_BUILD)/$(1)/8_final_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/8_final_gds.log; exit 1; }
	mv $$(@:.gds=.part.gds) $$@
	ln -sf 8_final.def $(FLOW_BUILD)/$(1)/6_final.def
	ln -sf 8_final.gds $(FLOW_BUILD)/$(1)/6_final.gds
cts-$(1): $(FLOW_BUILD)/$(1)/6_cts.odb
grt-$(1): $(FLOW_BUILD)/$(1)/7_grt.odb
route-$(1): $(FLOW_BUILD)/$(1)/7_route.odb
final-$(1): $(FLOW_BUILD)/$(1)/8_final.odb
eco-$(1): $(FLOW_BUILD)/$(1)/9_eco.odb
gds-$(1): $(FLOW_BUILD)/$(1)/8_final.gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call route_rules,$(level))))

route: $(addprefix route-,$(FLOW_LEVELS))
gds: $(addprefix gds-,$(FLOW_LEVELS))

# PICTURES
IMAGE_WIDTH_lock_bank = 1200
IMAGE_WIDTH_txn_table = 1200
IMAGE_WIDTH_lock_tile = 2400
# The router's own databases can't be read by the open-source tool, so the picture comes from the DEF.
.SECONDEXPANSION:
doc/layout/%.png: $(FLOW_BUILD)/%/5_place.def flow/image.tcl scripts/layout_image.py $$(EXTRA_LEFS_$$*)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/layout_image.py $< $@ --width $(IMAGE_WIDTH_$*) \
	  --tool $(IMAGE_TOOL) --log $(FLOW_BUILD)/$*/image.log $(addprefix --lef ,$(EXTRA_LEFS_$*))

doc/layout/%_routed.png: $(FLOW_BUILD)/%/8_final.def flow/image.tcl scripts/layout_image.py $$(EXTRA_LEFS_$$*)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/layout_image.py $< $@ --width $(IMAGE_WIDTH_$*) \
	  --tool $(IMAGE_TOOL) --log $(FLOW_BUILD)/$*/image_routed.log $(addprefix --lef ,$(EXTRA_LEFS_$*))

layout-images: $(addprefix doc/layout/,$(addsuffix .png,$(FLOW_LEVELS)) $(addsuffix _routed.png,$(FLOW_LEVELS)))

# EARLY SIGN-OFF OF THE PLACED LEVELS
# The top's configuration reads the partitions' views at every corner.
EARLY_DEPS_lock_tile = $(foreach level,lock_bank txn_table,$(addprefix $(FLOW_BUILD)/$(level)/$(level),.lef _ss.lib _tt.lib _ff.lib))

define early_rules
early-placed-$(1): $(FLOW_BUILD)/$(1)/5_place.def $(EARLY_DEPS_$(1)) $(SIGNOFF_VIEWS)
	signoff run signoff/$(1).toml --early $$< --out $(FLOW_BUILD)/$(1)/early
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call early_rules,$(level))))

# FLOORPLAN CHECK
define check_rules
check-floorplan-$(1): $(FLOW_BUILD)/$(1)/5_place.def $(EXTRA_LEFS_$(1))
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py $(1) $$< $(addprefix --lef ,$(EXTRA_LEFS_$(1)))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call check_rules,$(level))))

check-floorplan: $(addprefix check-floorplan-,$(FLOW_LEVELS))

# The same targets on the routed layouts, with each partition's utilization as it stands.
define check_routed_rules
check-floorplan-routed-$(1): $(FLOW_BUILD)/$(1)/8_final.def $(EXTRA_LEFS_$(1))
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py $(1) $$< --routed $(addprefix --lef ,$(EXTRA_LEFS_$(1)))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call check_routed_rules,$(level))))

check-floorplan-routed: $(addprefix check-floorplan-routed-,$(FLOW_LEVELS))

# The bad bank must fail on each planted fault, and on nothing it can't read.
FLOORPLAN_BAD_ITEMS := utilization "macro keep-outs" "row coverage" "row segments" "pin sides" "macro orientation" \
  "signal layers" "supply layers" "scan flops" "chain scan_in\[1\]" "scan chains"
check-floorplan-selftest:
	@mkdir -p $(FLOW_BUILD)/pnr_scratch
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py lock_bank tests/cases/floorplan_bad_bank.def \
	  > $(FLOW_BUILD)/pnr_scratch/floorplan_selftest.log; test $$? -eq 1
	@cat $(FLOW_BUILD)/pnr_scratch/floorplan_selftest.log
	@for item in $(FLOORPLAN_BAD_ITEMS); do \
	  grep -q "^FAIL $$item:" $(FLOW_BUILD)/pnr_scratch/floorplan_selftest.log \
	    || { echo "check-floorplan-selftest: no failure on $$item"; exit 1; }; done
	@! grep -q "^FAIL read:" $(FLOW_BUILD)/pnr_scratch/floorplan_selftest.log
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py lock_bank tests/cases/floorplan_bad_bank.def --routed \
	  > $(FLOW_BUILD)/pnr_scratch/floorplan_selftest_routed.log; test $$? -eq 1
	@grep "utilization" $(FLOW_BUILD)/pnr_scratch/floorplan_selftest_routed.log
	@grep -q "^FAIL utilization:" $(FLOW_BUILD)/pnr_scratch/floorplan_selftest_routed.log \
	  || { echo "check-floorplan-selftest: no failure on the routed utilization"; exit 1; }
	@! grep -q "^FAIL read:" $(FLOW_BUILD)/pnr_scratch/floorplan_selftest_routed.log
	@echo "check-floorplan-selftest: the bad bank failed on every planted fault"

# Each stage writes its DEF beside its database.
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

# The metal-only ECO of the tile, outside the release flow.
-include flow/eco_metal.mk
