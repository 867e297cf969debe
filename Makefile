# PARAGONITE-L2RE build

include flow/kit.mk
include tools/tools.mk

# A recipe that fails removes its target, so that a stage which wrote its database before it stopped is
# redone by the next make.
.DELETE_ON_ERROR:

BUILD ?= build
THREADS := 4
PART_RTL_DIR ?= rtl/part
TOP_RTL_DIR ?= rtl/top

# Sources
RTL_COMMON := rtl/common/l2re_pkg.sv $(filter-out rtl/common/l2re_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SOURCES_l2re_part := $(RTL_COMMON) $(sort $(wildcard $(PART_RTL_DIR)/*.sv))
SOURCES_l2re_top := $(RTL_COMMON) $(sort $(wildcard $(TOP_RTL_DIR)/*.sv)) $(PART_RTL_DIR)/l2re_part.sv
BLACKBOX_l2re_part :=
BLACKBOX_l2re_top := l2re_part

# Partition views for the top
PART_DIR := $(BUILD)/l2re_part
PART_VIEWS := $(PART_DIR)/views
PART_LEF := $(PART_VIEWS)/l2re_part.lef
PART_SLOW_LIB := $(PART_VIEWS)/l2re_part_slow.lib
PART_FAST_LIB := $(PART_VIEWS)/l2re_part_fast.lib
PART_TYPICAL_LIB := $(PART_VIEWS)/l2re_part_typical.lib
PART_GDS := $(PART_DIR)/final/l2re_part.gds
LEFS_l2re_part := $(CELL_LEFS) $(MACRO_LEFS)
LEFS_l2re_top := $(CELL_LEFS) $(MACRO_LEFS) $(PART_LEF)
LIBS_l2re_part := $(SLOW_LIBS)
LIBS_l2re_top := $(SLOW_LIBS) $(PART_SLOW_LIB)
FAST_LIBS_l2re_part := $(FAST_LIBS)
FAST_LIBS_l2re_top := $(FAST_LIBS) $(PART_FAST_LIB)
GDS_l2re_part := $(CELL_GDS)
GDS_l2re_top := $(CELL_GDS) $(PART_GDS)

.PHONY: all FORCE
all: gds-l2re_top views-l2re_part power-l2re_top

# Content stamps
# A stamp changes only when the content of its file changes, so stages are redone on new content, not on
# new dates.
STAMP := $(BUILD)/stamp
stamp = $(patsubst %,$(STAMP)/%.sha256,$(1))
$(STAMP)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Stage environment
stage_env = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_REPORTS=$(BUILD)/$(1)/reports \
  FLOW_SDC=flow/sdc/$(1).sdc FLOW_THREADS=$(THREADS) \
  TECH_LEF=$(TECH_LEF) LEF_FILES="$(LEFS_$(1))" LIB_FILES="$(LIBS_$(1))" KIT_RC=$(KIT_RC) KIT_TRACKS=$(KIT_TRACKS) \
  KIT_RCX=$(KIT_RCX)
# Stages behind the clock tree time against it, and repair hold with the fast corner loaded too
tree_env = FLOW_TREE_BUILT=1 FAST_LIB_FILES="$(FAST_LIBS_$(1))"
STAGE_COMMON := flow/scripts/setup.tcl flow/kit.mk tools/tools.mk

# Run one layout stage: level, stage, script, input
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(1) $(2)"
	@$(call stage_env,$(1)) $(4) $(pnr_run) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@grep -h "^spares:\|^placed:\|^legalised:\|^scan flops\|^scan order\|^chain\|^macro\|^die\|^tree:\|^cts:\|^clock \|^sram \|^gate \|^grt\|^route:\|^antenna:\|^wiring:\|^final:\|^view:\|^Total overflow\|^power:\|^balance:" $(BUILD)/$(1)/logs/$(2).log || true
endef

# Rules of one level
define level_rules
$(1)_DIR := $(BUILD)/$(1)

# Synthesis
$$($(1)_DIR)/synth.v: $(call stamp,$(SOURCES_$(1)) flow/sdc/$(1).sdc $(synth_script) tools/tools.mk flow/kit.mk)
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	@rm -rf $$($(1)_DIR)/stages
	@echo "== $(1) synthesis"
	@SYNTH_TOP=$(1) SYNTH_SOURCES="$(SOURCES_$(1))" SYNTH_BLACKBOX="$(BLACKBOX_$(1))" \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SDC=flow/sdc/$(1).sdc SYNTH_NETLIST=$$@ \
	  SYNTH_STAGES=$$($(1)_DIR)/stages SYNTH_REPORTS=$$($(1)_DIR)/reports FLOW_THREADS=$(THREADS) \
	  $(synth_run) > $$($(1)_DIR)/logs/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/synth.log; exit 1; }
	@head -4 $$($(1)_DIR)/reports/synth_results.rpt | tail -3

# Floorplan
$$($(1)_DIR)/1_floorplan.odb: $(call stamp,$$($(1)_DIR)/synth.v flow/scripts/floorplan_$(subst l2re_,,$(1)).tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON) $(EXTRA_DEPS_$(1)))
	$(call run_stage,$(1),1_floorplan,flow/scripts/floorplan_$(subst l2re_,,$(1)).tcl,FLOW_NETLIST=$$($(1)_DIR)/synth.v)

# Taps and power grid
$$($(1)_DIR)/2_pdn.odb: $(call stamp,$$($(1)_DIR)/1_floorplan.odb flow/scripts/pdn.tcl flow/$(1).tcl $(STAGE_COMMON))
	$(call run_stage,$(1),2_pdn,flow/scripts/pdn.tcl,FLOW_INPUT=$$($(1)_DIR)/1_floorplan.odb)

# Scan flop swap
$$($(1)_DIR)/3_scan_swap.odb: $(call stamp,$$($(1)_DIR)/2_pdn.odb flow/scripts/scan_swap.tcl flow/$(1).tcl $(STAGE_COMMON))
	$(call run_stage,$(1),3_scan_swap,flow/scripts/scan_swap.tcl,FLOW_INPUT=$$($(1)_DIR)/2_pdn.odb)

# Global placement
$$($(1)_DIR)/4_global_place.odb: $(call stamp,$$($(1)_DIR)/3_scan_swap.odb flow/scripts/global_place.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON))
	$(call run_stage,$(1),4_global_place,flow/scripts/global_place.tcl,FLOW_INPUT=$$($(1)_DIR)/3_scan_swap.odb)

# Scan stitch
$$($(1)_DIR)/5_scan_stitch.odb: $(call stamp,$$($(1)_DIR)/4_global_place.odb flow/scripts/scan_stitch.tcl flow/$(1).tcl $(STAGE_COMMON))
	$(call run_stage,$(1),5_scan_stitch,flow/scripts/scan_stitch.tcl,FLOW_INPUT=$$($(1)_DIR)/4_global_place.odb)

# Detailed placement and placed timing
$$($(1)_DIR)/6_detail_place.odb: $(call stamp,$$($(1)_DIR)/5_scan_stitch.odb flow/scripts/detail_place.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON))
	$(call run_stage,$(1),6_detail_place,flow/scripts/detail_place.tcl,FLOW_INPUT=$$($(1)_DIR)/5_scan_stitch.odb)


# Clock tree
$$($(1)_DIR)/7_clock_tree.odb: $(call stamp,$$($(1)_DIR)/6_detail_place.odb flow/scripts/clock_tree.tcl flow/scripts/scan_order.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON))
	$(call run_stage,$(1),7_clock_tree,flow/scripts/clock_tree.tcl,FLOW_INPUT=$$($(1)_DIR)/6_detail_place.odb FAST_LIB_FILES="$(FAST_LIBS_$(1))")

# Global route
$$($(1)_DIR)/8_global_route.odb: $(call stamp,$$($(1)_DIR)/7_clock_tree.odb flow/scripts/global_route.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON))
	$(call run_stage,$(1),8_global_route,flow/scripts/global_route.tcl,FLOW_INPUT=$$($(1)_DIR)/7_clock_tree.odb $(call tree_env,$(1)))

# Spare cells
$$($(1)_DIR)/8_spares.odb: $(call stamp,$$($(1)_DIR)/8_global_route.odb flow/scripts/spares.tcl flow/scripts/spare_sites.py flow/$(1).tcl flow/$(1).spares.tcl flow/sdc/$(1).sdc $(STAGE_COMMON))
	$(call run_stage,$(1),8_spares,flow/scripts/spares.tcl,FLOW_INPUT=$$($(1)_DIR)/8_global_route.odb $(call tree_env,$(1)))

# Detailed route
$$($(1)_DIR)/9_detail_route.odb: $(call stamp,$$($(1)_DIR)/8_spares.odb flow/scripts/detail_route.tcl flow/$(1).tcl $(STAGE_COMMON))
	$(call run_stage,$(1),9_detail_route,flow/scripts/detail_route.tcl,FLOW_INPUT=$$($(1)_DIR)/8_spares.odb $(call tree_env,$(1)))

# Fill, final database and extraction
$$($(1)_DIR)/final/$(1).def $$($(1)_DIR)/final/$(1).odb $$($(1)_DIR)/final/$(1).spef $$($(1)_DIR)/final/$(1).v &: $(call stamp,$$($(1)_DIR)/9_detail_route.odb flow/scripts/final.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON))
	$(call run_stage,$(1),10_final,flow/scripts/final.tcl,FLOW_INPUT=$$($(1)_DIR)/9_detail_route.odb $(call tree_env,$(1)))

# Layout stream
$$($(1)_DIR)/final/$(1).gds: $(call stamp,$$($(1)_DIR)/final/$(1).def flow/scripts/stream.py $(GDS_$(1)))
	@echo "== $(1) stream"
	@$(stream_run) -rd design=$(1) -rd def_file=$$($(1)_DIR)/final/$(1).def \
	  -rd lefs="$(TECH_LEF) $(LEFS_$(1))" -rd gds="$(GDS_$(1))" -rd tech=$(KIT_LYT) -rd out=$$@ \
	  > $$($(1)_DIR)/logs/11_stream.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/11_stream.log; exit 1; }
	@grep -h "^stream" $$($(1)_DIR)/logs/11_stream.log || true

# Layout picture
$$($(1)_DIR)/final/$(1).png: $$($(1)_DIR)/final/$(1).gds flow/scripts/picture.py
	@$(picture_run) -rd gds=$$< -rd layers=$(KIT_LYP) -rd out=$$@ -rd metals="$(PICTURE_METALS_$(1))" \
	  -rd width=$(word 1,$(PICTURE_SIZE_$(1))) -rd height=$(word 2,$(PICTURE_SIZE_$(1))) > $$($(1)_DIR)/logs/14_picture.log 2>&1 || \
	  { tail -5 $$($(1)_DIR)/logs/14_picture.log; exit 1; }
	@grep -h "^picture" $$($(1)_DIR)/logs/14_picture.log

.PHONY: synth-$(1) floorplan-$(1) spares-$(1) place-$(1) global-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) picture-$(1)
synth-$(1): $$($(1)_DIR)/synth.v
floorplan-$(1): $$($(1)_DIR)/2_pdn.odb
global-$(1): $$($(1)_DIR)/5_scan_stitch.odb
spares-$(1): $$($(1)_DIR)/8_spares.odb
place-$(1): $$($(1)_DIR)/6_detail_place.odb
cts-$(1): $$($(1)_DIR)/7_clock_tree.odb
grt-$(1): $$($(1)_DIR)/8_global_route.odb
route-$(1): $$($(1)_DIR)/9_detail_route.odb
final-$(1): $$($(1)_DIR)/final/$(1).def
gds-$(1): $$($(1)_DIR)/final/$(1).gds
picture-$(1): $$($(1)_DIR)/final/$(1).png
endef

# Show the cells' M1 with the level's top layer, so that the floorplan stays readable
PICTURE_METALS_l2re_part := 19 60
PICTURE_METALS_l2re_top := 19 70
PICTURE_SIZE_l2re_part := 300 600
PICTURE_SIZE_l2re_top := 600 400
EXTRA_DEPS_l2re_top := $(PART_LEF) $(PART_SLOW_LIB) $(PART_FAST_LIB)
$(eval $(call level_rules,l2re_part))
$(eval $(call level_rules,l2re_top))

# Overview picture of the top, with its partitions, SRAMs, own logic and M7 straps
OVERVIEW_GDS := $(BUILD)/l2re_top/final/l2re_top.gds
TOP_OVERVIEW := $(BUILD)/l2re_top/final/l2re_top_overview.png
$(TOP_OVERVIEW): $(OVERVIEW_GDS) flow/scripts/overview.py spares-check-l2re_part-a0 spares-check-l2re_top-a0
	@$(KLAYOUT) -zz -r flow/scripts/overview.py -rd gds=$< -rd macros="$(MACRO_LEFS)" -rd partition=l2re_part \
	  -rd spares_top=$(call spare_list,l2re_top,a0) -rd spares_part=$(call spare_list,l2re_part,a0) \
	  -rd strap_layer=70 -rd out=$@ -rd width=600 -rd height=440 > $(BUILD)/l2re_top/logs/14_overview.log 2>&1 || \
	  { tail -5 $(BUILD)/l2re_top/logs/14_overview.log; exit 1; }
	@grep -h "^overview" $(BUILD)/l2re_top/logs/14_overview.log
.PHONY: overview-l2re_top
overview-l2re_top: $(TOP_OVERVIEW)

# Cell area of the partition by unit and kind
# The table reads the stage databases beside the final one, to tell which step added each cell.
PART_AREA := $(PART_DIR)/area
$(PART_AREA)/instances.tsv: $(call stamp,$(PART_DIR)/final/l2re_part.odb scripts/area_table.tcl)
	@echo "== l2re_part area by unit and kind"
	@mkdir -p $(PART_DIR)/logs $(PART_AREA)
	@$(call check_env,l2re_part,$(PART_DIR)/final/l2re_part.odb) AREA_OUT=$(PART_AREA) $(pnr_run) scripts/area_table.tcl \
	  > $(PART_DIR)/logs/area_table.log 2>&1; status=$$?; \
	  grep "^area:\|^FAIL\|^Error" $(PART_DIR)/logs/area_table.log; exit $$status
.PHONY: area-l2re_part area-diff-l2re_part
area-l2re_part: $(PART_AREA)/instances.tsv

# Area change against the table of an earlier layout, in AREA_BASE
area-diff-l2re_part: $(PART_AREA)/instances.tsv
	@test -f "$(AREA_BASE)/instances.tsv" || { echo "AREA_BASE must name a folder with instances.tsv"; exit 1; }
	@python3 scripts/area_table.py --names base new $(AREA_BASE)/instances.tsv $(PART_AREA)/instances.tsv

# Overview picture of the partition, with its SRAMs, cells by unit, M5 and M6 straps and pins
PART_OVERVIEW := $(PART_DIR)/final/l2re_part_overview.png
$(PART_OVERVIEW): $(PART_GDS) $(PART_AREA)/instances.tsv flow/scripts/part_overview.py
	@$(KLAYOUT) -zz -r flow/scripts/part_overview.py -rd gds=$< -rd units=$(PART_AREA)/instances.tsv \
	  -rd cells="$(CELL_LEFS)" -rd macros="$(MACRO_LEFS)" -rd layers=$(KIT_LYP) -rd straps="M5 M6" \
	  -rd out=$@ -rd width=760 -rd height=1080 > $(PART_DIR)/logs/14_overview.log 2>&1 || \
	  { tail -5 $(PART_DIR)/logs/14_overview.log; exit 1; }
	@grep -h "^part_overview" $(PART_DIR)/logs/14_overview.log
.PHONY: overview-l2re_part
overview-l2re_part: $(PART_OVERVIEW)

# Supply feed points and drop of the top
TOP_SOURCES := $(BUILD)/l2re_top/final/power_sources.txt
$(TOP_SOURCES): $(call stamp,$(BUILD)/l2re_top/final/l2re_top.odb flow/scripts/power.tcl flow/l2re_top.tcl $(STAGE_COMMON))
	$(call run_stage,l2re_top,13_power,flow/scripts/power.tcl,FLOW_INPUT=$(BUILD)/l2re_top/final/l2re_top.odb $(call tree_env,l2re_top))
	@grep -h "Percentage drop" $(BUILD)/l2re_top/logs/13_power.log
.PHONY: power-l2re_top
power-l2re_top: $(TOP_SOURCES)

# Partition views
# Each corner's timing view is written in a session of its own, from the routed partition's extracted wires and
# from the constraints without input drivers.
VIEW_DEPS := $(call stamp,$(PART_DIR)/final/l2re_part.odb $(PART_DIR)/final/l2re_part.spef flow/scripts/views.tcl flow/sdc/l2re_part.view.sdc flow/sdc/l2re_part.sdc $(STAGE_COMMON))
view_env = FLOW_INPUT=$(PART_DIR)/final/l2re_part.odb FLOW_SPEF=$(PART_DIR)/final/l2re_part.spef FLOW_VIEWS=$(PART_VIEWS) \
  FLOW_SDC=flow/sdc/l2re_part.view.sdc FLOW_TREE_BUILT=1 FLOW_CORNER=$(1) LIB_FILES="$(2)"
$(PART_LEF) $(PART_SLOW_LIB) &: $(VIEW_DEPS)
	$(call run_stage,l2re_part,12_views_slow,flow/scripts/views.tcl,$(call view_env,slow,$(SLOW_LIBS)))
$(PART_FAST_LIB): $(VIEW_DEPS)
	$(call run_stage,l2re_part,12_views_fast,flow/scripts/views.tcl,$(call view_env,fast,$(FAST_LIBS)))
$(PART_TYPICAL_LIB): $(VIEW_DEPS)
	$(call run_stage,l2re_part,12_views_typical,flow/scripts/views.tcl,$(call view_env,typical,$(TYP_LIBS)))

.PHONY: views-l2re_part
views-l2re_part: $(PART_LEF) $(PART_SLOW_LIB) $(PART_FAST_LIB) $(PART_TYPICAL_LIB)

# Protocol models
.PHONY: model
model:
	$(MAKE) -C model

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/l2re_part $(BUILD)/l2re_top $(STAMP)

# Equivalence of the flow's last netlist
.PHONY: eqcheck
eqcheck: $(PART_DIR)/5_scan_stitch.odb
	@echo "== l2re_part equivalence"
	$(call equiv_job,l2re_part,$(PART_DIR)/eqcheck,$(PART_DIR)/5_scan_stitch.no_scan_out.v,$(PART_DIR)/stages,$(SLOW_LIBS),$(SOURCES_l2re_part))

# Equivalence of the routed partition, whose scan chains are ordered by clock leaf after the tree
PART_FINAL_NO_SCAN := $(PART_DIR)/final/l2re_part.no_scan_out.v
$(PART_FINAL_NO_SCAN): $(call stamp,$(PART_DIR)/final/l2re_part.odb scripts/no_scan_out.tcl)
	@TECH_LEF=$(TECH_LEF) LEF_FILES="$(LEFS_l2re_part)" CHECK_DB=$(PART_DIR)/final/l2re_part.odb CHECK_NETLIST=$@ \
	  $(pnr_run) scripts/no_scan_out.tcl > $(PART_DIR)/logs/no_scan_out.log 2>&1 || { tail -5 $(PART_DIR)/logs/no_scan_out.log; exit 1; }
	@grep "^netlist:" $(PART_DIR)/logs/no_scan_out.log
.PHONY: equiv-final
equiv-final: $(PART_FINAL_NO_SCAN)
	@echo "== l2re_part equivalence of the routed netlist"
	$(call equiv_job,l2re_part,$(PART_DIR)/equiv_final,$(PART_FINAL_NO_SCAN),$(PART_DIR)/stages,$(SLOW_LIBS),$(SOURCES_l2re_part))

# Own checks
check_env = TECH_LEF=$(TECH_LEF) LEF_FILES="$(LEFS_$(1))" LIB_FILES="$(LIBS_$(1))" CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SDC=flow/sdc/$(1).sdc
define run_check
	@echo "== $(1) $(3)"
	@mkdir -p $(BUILD)/$(1)/logs
	@$(call check_env,$(1),$(2)) $(pnr_run) scripts/$(3).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1; status=$$?; \
	  grep "^check:\|^  \|^FAIL\|gate:\|check:\|^figures:" $(BUILD)/$(1)/logs/$(3).log | grep -v "^  *\[" ; exit $$status
endef

.PHONY: check-placed-l2re_part check-placed-l2re_top check-floorplan-l2re_part check-floorplan-l2re_top
check-placed-l2re_part: $(PART_DIR)/5_scan_stitch.odb
	$(call run_check,l2re_part,$<,check_placed)
check-placed-l2re_top: $(BUILD)/l2re_top/5_scan_stitch.odb
	$(call run_check,l2re_top,$<,check_placed)
check-floorplan-l2re_part: $(PART_DIR)/6_detail_place.odb
	$(call run_check,l2re_part,$<,check_floorplan)
check-floorplan-l2re_top: $(BUILD)/l2re_top/6_detail_place.odb
	$(call run_check,l2re_top,$<,check_floorplan)

# Flow gate for CI
# The partition runs through global placement and scan stitching, and the placed design must keep every
# endpoint constrained, every constraint matched, every macro legal and every supply pin connected.
.PHONY: ci-flow
ci-flow: $(PART_DIR)/5_scan_stitch.odb
	$(call run_check,l2re_part,$<,check_placed)
	$(call run_check,l2re_part,$<,check_floorplan)

# Own checks of the routed design

# Cell models for netlist simulation
SIM_DIR := $(BUILD)/sim
SIM_CELLS := $(SIM_DIR)/cells.v
$(SIM_CELLS): $(call stamp,flow/kit.mk tools/tools.mk)
	@mkdir -p $(@D)
	@$(call cell_models,$(TYP_CELL_LIBS),$@)
SIM_MODELS := $(SIM_CELLS) scripts/clock_gate_cells.sv rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv
PART_NETLIST := $(PART_DIR)/final/l2re_part.v
TOP_NETLIST := $(BUILD)/l2re_top/final/l2re_top.v
# Every scan flop but the spares lies on one chain, so the chains' lengths add up to the other scan flops in
# the netlist.
SPARE_PREFIX := spare_
scan_flops = $(shell grep -E '^ *SDFH' $(1) 2>/dev/null | grep -vc ' $(SPARE_PREFIX)')

# Scan shift through every chain of the partition
.PHONY: scan-shift-l2re_part scan-shift-l2re_top
scan-shift-l2re_part: $(SIM_MODELS) $(PART_NETLIST)
	@echo "== l2re_part scan shift"
	@mkdir -p $(SIM_DIR)/scan_l2re_part
	@printf '%s\n' $^ scripts/scan_shift_tb.sv > $(SIM_DIR)/scan_l2re_part/files.f
	@$(call netlist_sim,$(SIM_DIR)/scan_l2re_part/files.f,scan_shift_tb,-DDUT=l2re_part +flops=$(call scan_flops,$(PART_NETLIST))) \
	  > $(SIM_DIR)/scan_l2re_part/sim.log 2>&1; status=$$?; grep "^scan:" $(SIM_DIR)/scan_l2re_part/sim.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(SIM_DIR)/scan_l2re_part/sim.log; echo "scan shift of l2re_part failed"; exit 1; fi

# Scan shift through the top and the four partitions
scan-shift-l2re_top: $(SIM_MODELS) $(PART_NETLIST) $(TOP_NETLIST)
	@echo "== l2re_top scan shift"
	@mkdir -p $(SIM_DIR)/scan_l2re_top
	@printf '%s\n' $^ scripts/scan_shift_tb.sv > $(SIM_DIR)/scan_l2re_top/files.f
	@$(call netlist_sim,$(SIM_DIR)/scan_l2re_top/files.f,scan_shift_tb,-DDUT=l2re_top \
	  +flops=$$(( $(call scan_flops,$(TOP_NETLIST)) + 4 * $(call scan_flops,$(PART_NETLIST)) ))) \
	  > $(SIM_DIR)/scan_l2re_top/sim.log 2>&1; status=$$?; grep "^scan:" $(SIM_DIR)/scan_l2re_top/sim.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(SIM_DIR)/scan_l2re_top/sim.log; echo "scan shift of l2re_top failed"; exit 1; fi

# Reset of the top netlist in four states
.PHONY: reset-sim
reset-sim: $(SIM_MODELS) $(PART_NETLIST) $(TOP_NETLIST)
	@echo "== l2re_top reset in four states"
	@mkdir -p $(SIM_DIR)/reset
	@printf '%s\n' $^ scripts/reset_tb.sv > $(SIM_DIR)/reset/files.f
	@$(call netlist_sim,$(SIM_DIR)/reset/files.f,reset_tb,) > $(SIM_DIR)/reset/sim.log 2>&1; status=$$?; \
	  grep "^reset:" $(SIM_DIR)/reset/sim.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(SIM_DIR)/reset/sim.log; echo "reset simulation failed"; exit 1; fi

# Flat timing of the top with its four partitions, in each mode at the slow and fast corners
FLAT_DIR := $(BUILD)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS := $(PART_NETLIST) $(PART_DIR)/final/l2re_part.spef $(TOP_NETLIST) $(BUILD)/l2re_top/final/l2re_top.spef
flat_env = FLAT_TOP=l2re_top FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(BUILD)/l2re_top/final/l2re_top.spef \
  FLAT_PART=l2re_part FLAT_PART_NETLIST=$(PART_NETLIST) FLAT_PART_SPEF=$(PART_DIR)/final/l2re_part.spef \
  FLAT_SDC=flow/sdc/l2re_top.sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(FLAT_DIR)/$(1)_$(2) \
  TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" LIB_FILES="$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS))"
.PHONY: flat-timing $(addprefix flat-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-,$(FLAT_RUNS))
$(addprefix flat-,$(FLAT_RUNS)): flat-%: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) $(pnr_run) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$*.log 2>&1; status=$$?; grep "^flat:" $(FLAT_DIR)/$*.log; \
	  if [ $$status -ne 0 ]; then grep -v "^flat:" $(FLAT_DIR)/$*.log | tail -3; exit 1; fi

# Utilisation, channels and SLVT share
.PHONY: figures-l2re_part figures-l2re_top
figures-l2re_part: $(PART_DIR)/final/l2re_part.odb
	$(call run_check,l2re_part,$<,layout_figures)
figures-l2re_top: $(BUILD)/l2re_top/final/l2re_top.odb
	$(call run_check,l2re_top,$<,layout_figures)

# Spare cells of each revision
# A0's check writes each level's list of spares, which the B0 and C0 checks compare with their own.
SPARE_DIR := $(BUILD)/spares
spare_list = $(SPARE_DIR)/$(1)_$(2).tsv
define spare_check
.PHONY: spares-check-$(1)-$(2)
spares-check-$(1)-$(2): $(3) $(if $(4),spares-check-$(1)-a0) $(6)
	@echo "== $(1) $(2) spare cells"
	@mkdir -p $(SPARE_DIR)
	@$$(call $(or $(5),check_env),$(1),$(3)) SPARE_LIST=$(call spare_list,$(1),$(2)) $(if $(4),SPARE_BASE=$(call spare_list,$(1),a0)) \
	  $(if $(6),SPARE_LIBS="$(6)") \
	  $$(pnr_run) scripts/check_spares.tcl > $(SPARE_DIR)/$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep "^spares:\|^FAIL\|^  \|^Error" $(SPARE_DIR)/$(1)_$(2).log | head -40; exit $$$$status
endef
# A0's check sums the spares' leakage too; those of B0 and C0 are the same cells.
$(eval $(call spare_check,l2re_part,a0,$(PART_DIR)/final/l2re_part.odb,,,$(TYP_LIBS)))
$(eval $(call spare_check,l2re_top,a0,$(BUILD)/l2re_top/final/l2re_top.odb,,,$(TYP_LIBS) $(PART_TYPICAL_LIB)))

.PHONY: own-checks
own-checks: scan-shift-l2re_part scan-shift-l2re_top reset-sim flat-timing figures-l2re_part figures-l2re_top \
  spares-check-l2re_part-a0 spares-check-l2re_top-a0

# Sign-off
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff-logs
# The three revisions are built to their streams first. The partition of each revision is judged before its
# top, whose configuration reads the partition's report, and the revisions run side by side. The own checks
# of every revision run even where the command fails, and any failure fails the target. SIGNOFF_FLAGS adds
# options such as --record to all six runs.
signoff_job = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1
.PHONY: signoff signoff-early
signoff: $(PART_GDS) $(BUILD)/l2re_top/final/l2re_top.gds views-l2re_part $(TOP_SOURCES) b0 c0
	@cmp -s $(BUILD)/l2re_top/final/power_sources.toml signoff/l2re_top.power.toml || \
	  { echo "signoff/l2re_top.power.toml differs from the layout's feed points: copy $(BUILD)/l2re_top/final/power_sources.toml"; exit 1; }
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	  echo "== sign-off of l2re_part, l2re_part_b0 and l2re_part_c0"; \
	  $(call signoff_job,l2re_part,) & a0=$$!; \
	  $(call signoff_job,l2re_part_b0,$(B0_SIGNOFF_ARGS) --out $(BUILD)/signoff/l2re_part_b0) & b0=$$!; \
	  $(call signoff_job,l2re_part_c0,$(C0_SIGNOFF_ARGS) --out $(BUILD)/signoff/l2re_part_c0) & c0=$$!; \
	  wait $$a0 || status=1; wait $$b0 || status=1; wait $$c0 || status=1; \
	  echo "== sign-off of l2re_top, l2re_top_b0 and l2re_top_c0"; \
	  $(call signoff_job,l2re_top,) & a0=$$!; \
	  $(call signoff_job,l2re_top_b0,$(B0_SIGNOFF_ARGS) $(B0_TOP_SIGNOFF_ARGS) --out $(BUILD)/signoff/l2re_top_b0) & b0=$$!; \
	  $(call signoff_job,l2re_top_c0,$(C0_SIGNOFF_ARGS) $(C0_TOP_SIGNOFF_ARGS) --out $(BUILD)/signoff/l2re_top_c0) & c0=$$!; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; \
	  $(MAKE) --no-print-directory own-check-faults || status=1; \
	  $(MAKE) --no-print-directory -k own-checks-b0 || status=1; \
	  $(MAKE) --no-print-directory -k own-checks-c0 || status=1; \
	  wait $$a0 || status=1; wait $$b0 || status=1; wait $$c0 || status=1; \
	  $(MAKE) --no-print-directory report-faults || status=1; \
	  for name in l2re_part l2re_top l2re_part_b0 l2re_top_b0 l2re_part_c0 l2re_top_c0; do \
	    echo "$$name: $$(tail -1 $(SIGNOFF_LOGS)/$$name.log)"; \
	  done; \
	  exit $$status

# Figures of the targets table from the six sign-off reports, with RELEASE_RUN naming the run
RELEASE_RUN ?= build
.PHONY: release-figures
release-figures:
	@python3 scripts/release_figures.py \
	  --report l2re_part=$(BUILD)/signoff/l2re_part/report.json:$(RELEASE_RUN) \
	  --report l2re_top=$(BUILD)/signoff/l2re_top/report.json:$(RELEASE_RUN) \
	  --report l2re_part_b0=$(BUILD)/signoff/l2re_part_b0/report.json:$(RELEASE_RUN) \
	  --report l2re_top_b0=$(BUILD)/signoff/l2re_top_b0/report.json:$(RELEASE_RUN) \
	  --report l2re_part_c0=$(BUILD)/signoff/l2re_part_c0/report.json:$(RELEASE_RUN) \
	  --report l2re_top_c0=$(BUILD)/signoff/l2re_top_c0/report.json:$(RELEASE_RUN)

# Early sign-off of each level on its placed design
signoff-early: $(PART_DIR)/6_detail_place.odb $(BUILD)/l2re_top/6_detail_place.odb
	@status=0; \
	  $(SIGNOFF) run signoff/l2re_part.toml -j $(SIGNOFF_JOBS) --early $(PART_DIR)/6_detail_place.def \
	    --out $(BUILD)/signoff-early/l2re_part || status=1; \
	  $(SIGNOFF) run signoff/l2re_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/l2re_top/6_detail_place.def \
	    --out $(BUILD)/signoff-early/l2re_top || status=1; \
	  exit $$status

# Continuous integration
# Function checks on the sources, the partition through placement with its floorplan and scan checks,
# equivalence of that netlist, and the early sign-off of both levels (the top on its netlist, since only
# the partition is placed here).
CI_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: ci ci-function ci-early
ci: ci-function ci-flow ci-faults eqcheck ci-early
	@echo "CI: all stages passed"

ci-function:
	@echo "== sign-off function checks ($(CI_CHECKS))"
	$(SIGNOFF) run signoff/l2re_top.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/l2re_top
	$(SIGNOFF) run signoff/l2re_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD)/ci/l2re_part

ci-early: $(PART_DIR)/5_scan_stitch.odb $(BUILD)/l2re_top/synth.v
	@echo "== early sign-off of both levels"
	$(SIGNOFF) run signoff/l2re_part.toml -j $(SIGNOFF_JOBS) --early $(PART_DIR)/5_scan_stitch.def --out $(BUILD)/ci/early_l2re_part
	$(SIGNOFF) run signoff/l2re_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/l2re_top/synth.v --out $(BUILD)/ci/early_l2re_top

include tests/faults.mk
include eco/eco.mk
include eco/c0.mk
include handoff/handoff.mk
