# Tool commands

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# Synthesis
# The synthesis script reads its settings from the environment (SYNTH_*).
synth_script := tools/synth.tcl
synth_run = $(SYNTH) $(synth_script)

# Layout
# A stage script reads its settings from the environment (FLOW_*).
pnr_run = $(PNR) -exit
# Settings of the router's own repair for the partition's timing ECO, sourced by eco/repair.tcl
eco_repair_hook_l2re_part := tools/eco_repair_hook.tcl
eco_repair_hook_l2re_top :=

# Equivalence
# The checker refuses inputs in its working folder and paths through links, so each job runs in the real
# folder with its inputs one folder below. Scan is held off and the scan outputs are left out of both
# designs, and with two clocks the pulse rule is off, so glitches and crossings stay unchecked here.
define equiv_job
	@rm -rf $(2) && mkdir -p $(2)/in
	@cp $(3) $(2)/in/net.v
	@cp -r $(4) $(2)/in/stages
	@$(SYNTH) ref --top $(1) --threads $(THREADS) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(6) > $(2)/ref.log 2>&1 || { tail $(2)/ref.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'ring_clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; } > $(2)/job.yaml
	@cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1) failed (exit $$status)"; exit 1; fi
endef
EQUIV_BUDGET_S := 1200
comma := ,
space := $(subst ,, )

# Netlist simulation
# Four-state simulation of a netlist, with timing checks and cell delays off.
netlist_sim = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) -f $(1) --top $(2) $(3)

# Open tools
SIGNOFF := signoff
KLAYOUT := klayout
YOSYS := yosys
stream_run = $(KLAYOUT) -zz -r flow/scripts/stream.py
# Cell models from Liberty, for netlist simulation
cell_models = $(YOSYS) -q -p "$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)"
picture_run = $(KLAYOUT) -zz -r flow/scripts/picture.py
