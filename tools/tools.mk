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
PNR_SUMMARY := 'wns max|tns max|worst slack|SCAN-SKIPPED|Design area|GRT-9010|route violations|ANT-0002|clk tap|eco:'

# $(call simulate,file list,bench top,log,plusargs): four-state simulation of a bench
simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1
