# Link test ECO of release 1.2, on the routed database of the release 1.1 top, whose RTL, testbench
# and scripts stay as they are. The patches in eco/ are applied to a copy of the sources, which is
# synthesized for the equivalence checks, and a scripted stage adds the change to the routed top.
ECO := $(TOP)_eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_VIEWS := $(ECO_BUILD)/views

.PHONY: eco eco-sources synth-eco route-eco views-eco signoff-eco

eco: views-eco $(ECO_BUILD)/final/synth.v $(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/final.gds \
  runs/$(ECO)_routed.png runs/$(ECO)_cells.png
eco-sources: $(ECO_SRC)/applied
synth-eco: $(ECO_BUILD)/synth.v
route-eco: $(ECO_BUILD)/11_eco.odb
views-eco: $(addprefix $(ECO_VIEWS)/$(TOP),.gds .lef .v .sdc _func.sdc _shift.sdc .upf $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))

$(ECO_BUILD)/sources.inputs: FORCE
	$(call inputs,$(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv tests/cases/*.hex)) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_BUILD)/sources.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@echo "eco: applied $(notdir $(ECO_PATCHES))"
	@touch $@

$(ECO_RTL): $(ECO_SRC)/applied

$(ECO_BUILD)/synth.inputs: $(ECO_SRC)/applied FORCE
	$(call inputs,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(THREADS))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs
	@mkdir -p $(@D)/logs
	@echo "$(ECO): synthesis of the patched RTL"
	@$(call synthesize,$(TOP),$@,$(TOP_SDC),$(QUADRANT),$(ECO_RTL),$(@D)/synth_stages,$(@D)/synth_counts.txt,$(@D)/logs/synth.log) || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E $(SYNTH_SUMMARY) $(@D)/logs/synth.log | sed 's/^/  /' || true

eco_env = FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(TOP) FLOW_RESULTS=$(CURDIR)/$(ECO_BUILD) FLOW_THREADS=$(THREADS) \
  FLOW_NETLIST=$(CURDIR)/$(ECO_BUILD)/synth.v FLOW_SDC=$(CURDIR)/$(TOP_SDC) FLOW_BLOCK_VIEWS=$(CURDIR)/$(VIEWS) \
  FLOW_START=$(CURDIR)/$(BUILD)/$(TOP)/11_eco.odb FLOW_START_REPORTS=$(CURDIR)/$(BUILD)/$(TOP)/reports

# $(call run_eco_stage,script,log name,extra settings)
define run_eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "$(ECO): $(2)"
	@start=$$(date +%s); $(eco_env) $(3) $(call place_and_route,$(1),$(ECO_BUILD)/logs/$(2).log) \
	  || { tail -20 $(ECO_BUILD)/logs/$(2).log; exit 1; }; \
	  echo "  $$(( $$(date +%s) - start )) s"; grep -E $(PNR_SUMMARY) $(ECO_BUILD)/logs/$(2).log | sed 's/^/  /' || true
endef

# the stage saves its database as 11_eco, the name that the final and view scripts load
$(ECO_BUILD)/11_eco.inputs: $(BUILD)/$(TOP)/11_eco.odb FORCE
	$(call inputs,$(BUILD)/$(TOP)/11_eco.def $(BUILD)/$(TOP)/reports/scan_chains.tsv $(TOP_SDC) flow/common.tcl \
	  flow/$(TOP)/link_test.tcl,$(THREADS))

$(ECO_BUILD)/11_eco.odb: $(ECO_BUILD)/11_eco.inputs
	$(call run_eco_stage,flow/$(TOP)/link_test.tcl,11_eco_link_test)

$(ECO_BUILD)/12_final.inputs: $(ECO_BUILD)/11_eco.odb FORCE
	$(call inputs,$(ECO_BUILD)/11_eco.def $(TOP_SDC) flow/common.tcl flow/final.tcl,$(THREADS))

$(ECO_VIEWS)/$(TOP).v: $(ECO_BUILD)/12_final.inputs
	$(call run_eco_stage,flow/final.tcl,12_final,FLOW_VIEWS=$(CURDIR)/$(ECO_VIEWS))

$(ECO_VIEWS)/$(TOP).sdc: $(ECO_VIEWS)/$(TOP).v

$(ECO_VIEWS)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(TOP).upf: upf/$(TOP).upf
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(TOP)_%.inputs: $(ECO_BUILD)/11_eco.odb $(BUILD)/$(TOP)/model.sdc FORCE
	$(call inputs,$(ECO_BUILD)/11_eco.def $(BUILD)/$(TOP)/model.sdc flow/common.tcl flow/views.tcl,$(THREADS))

$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_VIEWS)/$(TOP)_%.inputs
	$(call run_eco_stage,flow/views.tcl,views_$*,FLOW_CORNER=$* FLOW_VIEWS=$(CURDIR)/$(ECO_VIEWS) FLOW_SDC=$(CURDIR)/$(BUILD)/$(TOP)/model.sdc)

$(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_VIEWS)/$(TOP)_%.lib
	@test -f $@

$(ECO_VIEWS)/$(TOP).lef: $(ECO_VIEWS)/$(TOP)_slow.lib
	@test -f $@

$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/11_eco.odb flow/gds.py $(VIEWS)/$(QUADRANT).gds
	@mkdir -p $(@D)
	@echo "$(ECO): gds"
	$(call merge_gds,$(ECO_BUILD)/11_eco.def,$(CELL_LEFS) $(CURDIR)/$(VIEWS)/$(QUADRANT).lef,$(CELL_GDS) $(CURDIR)/$(VIEWS)/$(QUADRANT).gds,$@,$(ECO_BUILD)/logs/gds.log)

$(ECO_VIEWS)/$(TOP).gds: $(ECO_BUILD)/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/final/final.def: $(ECO_BUILD)/11_eco.odb
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/11_eco.def $@

$(ECO_BUILD)/final/synth.v: $(ECO_BUILD)/synth.v
	@mkdir -p $(@D)
	cp $< $@

# global route overflow of the release 1.1 top and of its ECO, measured alike
$(ECO_BUILD)/reports/overflow_%.rpt: flow/$(TOP)/overflow.tcl FORCE
	@mkdir -p $(@D)
	@$(eco_env) FLOW_OVERFLOW_DB=$(CURDIR)/$(if $(filter release_1_1,$*),$(BUILD)/$(TOP),$(ECO_BUILD))/11_eco.odb \
	  FLOW_OVERFLOW_REPORT=$(CURDIR)/$(@D)/overflow_$*_edges.rpt \
	  $(call place_and_route,flow/$(TOP)/overflow.tcl,$(ECO_BUILD)/logs/overflow_$*.log) \
	  || { tail -5 $(ECO_BUILD)/logs/overflow_$*.log; exit 1; }
	@{ grep -E 'GRT-9010' $(ECO_BUILD)/logs/overflow_$*.log \
	  || { grep -q 'stored no congestion markers' $(ECO_BUILD)/logs/overflow_$*.log && echo "no gcell edge over capacity"; }; } > $@ \
	  || { echo "no overflow figure in overflow_$*.log"; exit 1; }
	@echo "global route, $*: $$(cat $@)"

runs/$(ECO)_routed.png: $(ECO_BUILD)/11_eco.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(ECO_BUILD)/11_eco.def,$(CURDIR)/$(VIEWS)/$(QUADRANT).lef,2400,$@,$(ECO_BUILD)/logs/picture_routed.log,-rd wires=1)

# the ECO's cells in the center, against the cells of release 1.1
runs/$(ECO)_cells.png: $(ECO_BUILD)/11_eco.odb flow/$(TOP)/eco_picture.py
	@mkdir -p runs
	klayout -zz -r flow/$(TOP)/eco_picture.py -rd def_file=$(ECO_BUILD)/11_eco.def -rd start_def=$(BUILD)/$(TOP)/11_eco.def \
	  -rd lef_files='$(CELL_LEFS) $(CURDIR)/$(VIEWS)/$(QUADRANT).lef' -rd window=6820:0:7720:520 -rd width_px=1400 \
	  -rd picture=$@ > $(ECO_BUILD)/logs/picture_cells.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/picture_cells.log; exit 1; }
