SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# the constraints source signoff's clock-arrival helper, which synthesis may read from there
SYNTH_SDC_DIR := /opt/signoff

# $(call synthesize,top,netlist,constraints,black boxes,sources,stages folder,cell counts,log)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
  SYNTH_BLACKBOX='$(4)' SYNTH_RTL='$(5)' SYNTH_STAGES=$(6) SYNTH_COUNTS=$(7) \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_THREADS=$(THREADS) \
  $(SYNTH) tools/synth.tcl > $(8) 2>&1

# $(call place_and_route,stage script,log)
place_and_route = $(PNR) -exit $(1) > $(2) 2>&1

# $(call count_cells,level=counts ...,output)
count_cells = python3 tools/cell_counts.py $(1) > $(2)

# the lines of a log that tell its outcome, for the summary after each stage
SYNTH_SUMMARY := '^cells|^registers|^area|FLOW-04[0-2]'
PNR_SUMMARY := 'wns max|tns max|worst slack|SCAN-SKIPPED|Design area|GRT-9010|global route: |route violations|ANT-0002|clk tap|eco:'

# $(call simulate,file list,bench top,log,plusargs): four-state simulation of a bench
simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1

# own checks

# $(call time_flat,settings,log): flat timing of the top and its quadrants at one corner
time_flat = $(1) $(PNR) -exit scripts/flat_timing.tcl > $(2) 2>&1

# $(call verilate,bench top,build folder,files,log): two-state build of a netlist bench
verilate = $(SIM) verilate --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --timescale 1ns/1ps -j 4 --Mdir $(2) --top-module $(1) -o bench \
  $(3) > $(4) 2>&1

# $(call run_verilated,build folder,plusargs,log)
run_verilated = $(1)/bench +verilator+rand+reset+2 $(2) > $(3) 2>&1

# $(call simulate_netlist,file list,bench top,log,plusargs): four-state run of a netlist with the kit's cell models
simulate_netlist = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify $(4) > $(3) 2>&1

# $(call reference,top,black boxes,removed ports,output,sources,log): the RTL as the equivalence reference
reference = $(SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach box,$(2),--blackbox $(box)) \
  $(foreach port,$(3),--remove-port $(port)) -o $(4) --findings $(4).findings $(5) > $(6) 2>&1

# $(call equivalence_job,top,clocks,golden_x,job file): inputs and hints lie in in/ beside the job
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call yaml_list,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(3)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(2))"; \
	  $(if $(word 2,$(2)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: 4"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(4)
endef
comma := ,
space := $(subst x, ,x)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# $(call check_equivalence,folder,log): run in the folder itself, which must be a real path
check_equivalence = (cd $(1) && $(EQCHECK) --config job.yaml > $(2) 2>&1)
