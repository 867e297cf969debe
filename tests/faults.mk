# Faults for the own checks

FAULT_DIR := $(BUILD)/faults
FAULT_CASES :=
FAULT_CASES_AFTER_SIGNOFF :=

# Run one check on one fault: case, command
# The case passes only when the check exits with an error and its log matches the case's expected message.
define fault_run
	@mkdir -p $(FAULT_DIR)
	@$(2) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -- '$(fault_message_$(1))' $(FAULT_DIR)/$(1).log; then \
	    echo "fault $(1): check failed as expected"; \
	  else \
	    echo "fault $(1): NOT DETECTED (exit $$status, see $(FAULT_DIR)/$(1).log)"; exit 1; \
	  fi
endef

# Placed design gate on the partition
PLACED_DB := $(PART_DIR)/5_scan_stitch.odb
placed_run = $(call check_env,l2re_part,$(PLACED_DB)) $(1) $(pnr_run) scripts/check_placed.tcl

FAULT_CASES += placed_unconstrained_output
fault_message_placed_unconstrained_output := FAIL timing setup: Warning: There is 1 unconstrained endpoint
fault-placed_unconstrained_output: $(PLACED_DB)
	$(call fault_run,placed_unconstrained_output,$(call placed_run,CHECK_SDC=tests/cases/placed_unconstrained_output.sdc))

FAULT_CASES += placed_unmatched_port
fault_message_placed_unmatched_port := FAIL constraint matches nothing: get_ports rel_valid
fault-placed_unmatched_port: $(PLACED_DB)
	$(call fault_run,placed_unmatched_port,$(call placed_run,CHECK_SDC=tests/cases/placed_unmatched_port.sdc))

FAULT_CASES += placed_macro_rotated
fault_message_placed_macro_rotated := FAIL macro u_tag_sram.u_macro is rotated (R90)
fault-placed_macro_rotated: $(PLACED_DB)
	$(call fault_run,placed_macro_rotated,$(call placed_run,CHECK_EDIT=tests/cases/placed_macro_rotated.tcl))

FAULT_CASES += placed_macro_overlap
fault_message_placed_macro_overlap := FAIL macros u_bitmap_sram.u_macro and u_tag_sram.u_macro overlap
fault-placed_macro_overlap: $(PLACED_DB)
	$(call fault_run,placed_macro_overlap,$(call placed_run,CHECK_EDIT=tests/cases/placed_macro_overlap.tcl))

FAULT_CASES += placed_supply_open
fault_message_placed_supply_open := FAIL supply pin .*/VDD is unconnected
fault-placed_supply_open: $(PLACED_DB)
	$(call fault_run,placed_supply_open,$(call placed_run,CHECK_EDIT=tests/cases/placed_supply_open.tcl))

# Floorplan and scan check
floorplan_run = $(call check_env,$(1),$(2)) CHECK_EDIT=tests/cases/$(3).tcl $(pnr_run) scripts/check_floorplan.tcl

FAULT_CASES += floorplan_sram_mirrored
fault_message_floorplan_sram_mirrored := FAIL bitmap SRAM is R0, not MY
fault-floorplan_sram_mirrored: $(PLACED_DB)
	$(call fault_run,floorplan_sram_mirrored,$(call floorplan_run,l2re_part,$(PLACED_DB),floorplan_sram_mirrored))

FAULT_CASES += floorplan_pin_north
fault_message_floorplan_pin_north := FAIL pin st_valid is on the north edge, not south
fault-floorplan_pin_north: $(PLACED_DB)
	$(call fault_run,floorplan_pin_north,$(call floorplan_run,l2re_part,$(PLACED_DB),floorplan_pin_north))

FAULT_CASES += floorplan_chain_open
fault_message_floorplan_chain_open := FAIL chain . does not end in a lock-up latch
fault-floorplan_chain_open: $(PLACED_DB)
	$(call fault_run,floorplan_chain_open,$(call floorplan_run,l2re_part,$(PLACED_DB),floorplan_chain_open))

TOP_PLACED_DB := $(BUILD)/l2re_top/6_detail_place.odb

FAULT_CASES += floorplan_partition_lowered
fault_message_floorplan_partition_lowered := FAIL u_part2 is not .* um above the south edge
fault-floorplan_partition_lowered: $(TOP_PLACED_DB)
	$(call fault_run,floorplan_partition_lowered,$(call floorplan_run,l2re_top,$(TOP_PLACED_DB),floorplan_partition_lowered))

FAULT_CASES += floorplan_channel_wide
fault_message_floorplan_channel_wide := FAIL channel of .* um before u_part2
fault-floorplan_channel_wide: $(TOP_PLACED_DB)
	$(call fault_run,floorplan_channel_wide,$(call floorplan_run,l2re_top,$(TOP_PLACED_DB),partition_shifted_east))

# Utilisation, channels and SLVT share
figures_run = $(call check_env,$(1),$(2)) CHECK_EDIT=tests/cases/$(3).tcl $(pnr_run) scripts/layout_figures.tcl
PART_FINAL_DB := $(PART_DIR)/final/l2re_part.odb
TOP_FINAL_DB := $(BUILD)/l2re_top/final/l2re_top.odb

FAULT_CASES += figures_slvt_swap
fault_message_figures_slvt_swap := FAIL SLVT share .* is over 28%
fault-figures_slvt_swap: $(PART_FINAL_DB)
	$(call fault_run,figures_slvt_swap,$(call figures_run,l2re_part,$(PART_FINAL_DB),figures_slvt_swap))

FAULT_CASES += figures_cells_added
fault_message_figures_cells_added := FAIL utilisation .* is not within 2 points of 56%
fault-figures_cells_added: $(PART_FINAL_DB)
	$(call fault_run,figures_cells_added,$(call figures_run,l2re_part,$(PART_FINAL_DB),figures_cells_added))

FAULT_CASES += figures_channel_wide
fault_message_figures_channel_wide := FAIL channel between u_part1 and u_part2 is .* um
fault-figures_channel_wide: $(TOP_FINAL_DB)
	$(call fault_run,figures_channel_wide,$(call figures_run,l2re_top,$(TOP_FINAL_DB),partition_shifted_east))

# Spare cells
FAULT_CASES += spare_input_open
fault_message_spare_input_open := FAIL spare_g00_nand2_0/A is open
fault-spare_input_open: $(PART_FINAL_DB)
	$(call fault_run,spare_input_open,$(call check_env,l2re_part,$(PART_FINAL_DB)) CHECK_EDIT=tests/cases/spare_input_open.tcl \
	  SPARE_LIST=$(FAULT_DIR)/spare_input_open.tsv $(pnr_run) scripts/check_spares.tcl)

# Flat timing
flat_fault_run = $(call flat_env,func,slow) FLAT_SDC=tests/cases/$(1).sdc FLAT_REPORTS=$(FAULT_DIR)/$(1) \
  $(pnr_run) scripts/flat_timing.tcl

FAULT_CASES += flat_period_cut
fault_message_flat_period_cut := flat: FAIL setup
fault-flat_period_cut: $(FLAT_INPUTS)
	$(call fault_run,flat_period_cut,$(call flat_fault_run,flat_period_cut))

FAULT_CASES += flat_clock_late
fault_message_flat_clock_late := flat: FAIL u_sequencer.cmp_valid.* arrives .* from the mean of clk
fault-flat_clock_late: $(FLAT_INPUTS)
	$(call fault_run,flat_clock_late,$(call flat_fault_run,flat_clock_late))

# Netlist simulations
# Each edit is applied with sed to a copy of a routed netlist, and the simulation reads the copy.
$(FAULT_DIR)/scan_link_open_part/l2re_part.v: $(PART_NETLIST) tests/cases/scan_link_open.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/scan_link_open.sed $< > $@

$(FAULT_DIR)/scan_link_open_top/l2re_top.v: $(TOP_NETLIST) tests/cases/scan_link_open.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/scan_link_open.sed $< > $@

$(FAULT_DIR)/reset_cmp_valid_lost/l2re_top.v: $(TOP_NETLIST) tests/cases/reset_cmp_valid_lost.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/reset_cmp_valid_lost.sed $< > $@

FAULT_CASES += scan_link_open_part
fault_message_scan_link_open_part := chain . FAIL, the pattern never came out
fault-scan_link_open_part: $(SIM_MODELS) $(FAULT_DIR)/scan_link_open_part/l2re_part.v
	@printf '%s\n' $^ scripts/scan_shift_tb.sv > $(FAULT_DIR)/scan_link_open_part/files.f
	$(call fault_run,scan_link_open_part,$(call netlist_sim,$(FAULT_DIR)/scan_link_open_part/files.f,scan_shift_tb,-DDUT=l2re_part +flops=$(call scan_flops,$(PART_NETLIST))))

FAULT_CASES += scan_link_open_top
fault_message_scan_link_open_top := chain . FAIL, the pattern never came out
fault-scan_link_open_top: $(SIM_MODELS) $(PART_NETLIST) $(FAULT_DIR)/scan_link_open_top/l2re_top.v
	@printf '%s\n' $^ scripts/scan_shift_tb.sv > $(FAULT_DIR)/scan_link_open_top/files.f
	$(call fault_run,scan_link_open_top,$(call netlist_sim,$(FAULT_DIR)/scan_link_open_top/files.f,scan_shift_tb,-DDUT=l2re_top \
	  +flops=$$(( $(call scan_flops,$(TOP_NETLIST)) + 4 * $(call scan_flops,$(PART_NETLIST)) ))))

FAULT_CASES += reset_cmp_valid_lost
fault_message_reset_cmp_valid_lost := reset: FAIL .* cmp_valid x
fault-reset_cmp_valid_lost: $(SIM_MODELS) $(PART_NETLIST) $(FAULT_DIR)/reset_cmp_valid_lost/l2re_top.v
	@printf '%s\n' $^ scripts/reset_tb.sv > $(FAULT_DIR)/reset_cmp_valid_lost/files.f
	$(call fault_run,reset_cmp_valid_lost,$(call netlist_sim,$(FAULT_DIR)/reset_cmp_valid_lost/files.f,reset_tb,))

# Area table, partition overview and release figures
FAULT_CASES += area_stray_buffer
fault_message_area_stray_buffer := no kind for rebuffer999999
fault-area_stray_buffer: $(PART_FINAL_DB)
	$(call fault_run,area_stray_buffer,$(call check_env,l2re_part,$(PART_FINAL_DB)) CHECK_EDIT=tests/cases/area_stray_buffer.tcl \
	  AREA_STAGES=$(PART_DIR) AREA_OUT=$(FAULT_DIR)/area_stray_buffer $(pnr_run) scripts/area_table.tcl)

$(FAULT_DIR)/overview_unknown_unit/instances.tsv: $(PART_AREA)/instances.tsv tests/cases/overview_unknown_unit.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/overview_unknown_unit.sed $< > $@

FAULT_CASES += overview_unknown_unit
fault_message_overview_unknown_unit := unit .record_queue. of .* has no colour
fault-overview_unknown_unit: $(PART_GDS) $(FAULT_DIR)/overview_unknown_unit/instances.tsv
	$(call fault_run,overview_unknown_unit,$(KLAYOUT) -zz -r flow/scripts/part_overview.py -rd gds=$(PART_GDS) \
	  -rd units=$(FAULT_DIR)/overview_unknown_unit/instances.tsv -rd cells="$(CELL_LEFS)" -rd macros="$(MACRO_LEFS)" \
	  -rd layers=$(KIT_LYP) -rd straps="M5 M6" -rd out=$(FAULT_DIR)/overview_unknown_unit/picture.png -rd width=760 -rd height=1080)

# The release figures read the sign-off reports of every revision, so these cases run after sign-off.
RELEASE_REPORTS = --report l2re_part=$(1):part --report l2re_top=$(BUILD)/signoff/l2re_top/report.json:top \
  --report l2re_part_b0=$(BUILD)/signoff/l2re_part_b0/report.json:part_b0 \
  --report l2re_top_b0=$(BUILD)/signoff/l2re_top_b0/report.json:top_b0 \
  --report l2re_part_c0=$(BUILD)/signoff/l2re_part_c0/report.json:part_c0 \
  --report l2re_top_c0=$(BUILD)/signoff/l2re_top_c0/report.json:top_c0
FAULT_CASES_AFTER_SIGNOFF += release_figures_no_ir
fault_message_release_figures_no_ir := FAIL: l2re_part .*: no check ir
fault-release_figures_no_ir:
	@mkdir -p $(FAULT_DIR)
	@python3 tests/cases/report_without_ir.py $(BUILD)/signoff/l2re_part/report.json $(FAULT_DIR)/report_without_ir.json
	$(call fault_run,release_figures_no_ir,python3 scripts/release_figures.py $(call RELEASE_REPORTS,$(FAULT_DIR)/report_without_ir.json))
FAULT_CASES_AFTER_SIGNOFF += release_figures_no_leakage
fault_message_release_figures_no_leakage := FAIL: l2re_part .*: power check has no figure leakage_power_mw
fault-release_figures_no_leakage:
	@mkdir -p $(FAULT_DIR)
	@python3 tests/cases/report_without_leakage.py $(BUILD)/signoff/l2re_part/report.json $(FAULT_DIR)/report_without_leakage.json
	$(call fault_run,release_figures_no_leakage,python3 scripts/release_figures.py $(call RELEASE_REPORTS,$(FAULT_DIR)/report_without_leakage.json))

# Every fault in turn
# Each case runs even where an earlier one is missed, and any miss fails the target.
.PHONY: own-check-faults $(addprefix fault-,$(FAULT_CASES))
own-check-faults:
	@$(MAKE) --no-print-directory -k $(addprefix fault-,$(FAULT_CASES)) || \
	  { echo "own-check faults: a fault was not detected"; exit 1; }
	@echo "own-check faults: all $(words $(FAULT_CASES)) faults detected"

# Faults of checks that read the sign-off reports
.PHONY: report-faults
report-faults:
	@$(MAKE) --no-print-directory -k $(addprefix fault-,$(FAULT_CASES_AFTER_SIGNOFF)) || \
	  { echo "own-check faults: a fault was not detected"; exit 1; }
	@echo "own-check faults: all $(words $(FAULT_CASES_AFTER_SIGNOFF)) faults of the report checks detected"

# Faults that need only the partition through scan stitching, for CI
CI_FAULT_CASES := $(filter placed_% floorplan_sram_mirrored floorplan_pin_north floorplan_chain_open,$(FAULT_CASES))
.PHONY: ci-faults
ci-faults:
	@$(MAKE) --no-print-directory -k $(addprefix fault-,$(CI_FAULT_CASES)) || \
	  { echo "own-check faults: a fault was not detected"; exit 1; }
	@echo "own-check faults: all $(words $(CI_FAULT_CASES)) faults of the placed partition detected"
