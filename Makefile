include tools/tools.mk

THREADS := 8
BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
CORNERS := slow typ fast

RTL := $(sort $(wildcard rtl/*.sv))
QUADRANT := eoc_quadrant
TOP := recife_eoc
QUADRANT_RTL := $(filter-out rtl/$(TOP).sv,$(RTL))
QUADRANT_SDC := constraints/$(QUADRANT)_func.sdc
TOP_SDC := constraints/$(TOP)_func.sdc
VIEWS := $(BUILD)/$(QUADRANT)/views

.PHONY: flow synth-quadrant place-quadrant views-quadrant synth-top place-top pictures cell-counts clean FORCE
.DELETE_ON_ERROR:
.SECONDARY: $(foreach corner,$(CORNERS),$(VIEWS)/$(QUADRANT)_$(corner).inputs)

flow: place-quadrant views-quadrant place-top pictures cell-counts

synth-quadrant: $(BUILD)/$(QUADRANT)/synth.v
place-quadrant: $(BUILD)/$(QUADRANT)/reports/6_detail_place_timing.rpt
views-quadrant: $(foreach corner,$(CORNERS),$(VIEWS)/$(QUADRANT)_$(corner).lib)
synth-top: $(BUILD)/$(TOP)/synth.v
place-top: $(BUILD)/$(TOP)/reports/6_detail_place_timing.rpt
pictures: runs/$(QUADRANT)_placed.png runs/$(TOP)_placed.png
cell-counts: runs/cell_counts.rst

# A stage reruns when the content of its inputs changes, not their dates: its .inputs file
# holds a hash of every input and of the settings, and is rewritten only when that differs.
# $(call inputs,files,settings)
define inputs
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; for file in $(1); do echo "$$file"; sha256sum < "$$file"; done; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# synthesis
$(BUILD)/%/synth.inputs: FORCE
	$(call inputs,$(if $(filter $(TOP),$*),$(RTL) $(TOP_SDC),$(QUADRANT_RTL) $(QUADRANT_SDC)) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(THREADS))

$(BUILD)/$(QUADRANT)/synth.v: $(BUILD)/$(QUADRANT)/synth.inputs
	@mkdir -p $(@D)/logs
	@echo "$(QUADRANT): synthesis"
	@$(call synthesize,$(QUADRANT),$@,$(QUADRANT_SDC),,$(QUADRANT_RTL),$(@D)/synth_stages,$(@D)/synth_counts.txt,$(@D)/logs/synth.log) || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E $(SYNTH_SUMMARY) $(@D)/logs/synth.log | sed 's/^/  /' || true

$(BUILD)/$(TOP)/synth.v: $(BUILD)/$(TOP)/synth.inputs
	@mkdir -p $(@D)/logs
	@echo "$(TOP): synthesis"
	@$(call synthesize,$(TOP),$@,$(TOP_SDC),$(QUADRANT),$(RTL),$(@D)/synth_stages,$(@D)/synth_counts.txt,$(@D)/logs/synth.log) || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E $(SYNTH_SUMMARY) $(@D)/logs/synth.log | sed 's/^/  /' || true

# layout stages, each a session of the router on the database of the stage before
flow_env = FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(CURDIR)/$(BUILD)/$(1) FLOW_THREADS=$(THREADS) \
  FLOW_NETLIST=$(CURDIR)/$(BUILD)/$(1)/synth.v FLOW_SDC=$(CURDIR)/$(if $(filter $(TOP),$(1)),$(TOP_SDC),$(QUADRANT_SDC)) \
  $(if $(filter $(TOP),$(1)),FLOW_BLOCK_VIEWS=$(CURDIR)/$(VIEWS))

define layout_level
$(BUILD)/$(1)/1_floorplan.inputs: $(BUILD)/$(1)/synth.v $(3) FORCE
	$$(call inputs,$$< $(2) flow/common.tcl flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl $(3),$(THREADS))

$(BUILD)/$(1)/2_scan_replace.inputs: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/1_floorplan.def $(2) flow/common.tcl flow/replace.tcl $$(wildcard flow/scan_replace.tcl),$(THREADS))

$(BUILD)/$(1)/3_pdn.inputs: $(BUILD)/$(1)/2_scan_replace.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/2_scan_replace.def $(2) flow/common.tcl flow/$(1)/pdn.tcl,$(THREADS))

$(BUILD)/$(1)/4_global_place.inputs: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/3_pdn.def $(2) flow/common.tcl flow/$(1)/place.tcl,$(THREADS))

$(BUILD)/$(1)/5_scan_stitch.inputs: $(BUILD)/$(1)/4_global_place.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/4_global_place.def $(2) flow/common.tcl flow/stitch.tcl $$(wildcard flow/scan_stitch.tcl),$(THREADS))

$(BUILD)/$(1)/6_detail_place.inputs: $(BUILD)/$(1)/5_scan_stitch.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/5_scan_stitch.def $(2) flow/common.tcl flow/detail_place.tcl,$(THREADS))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.inputs
	$$(call run_stage,$(1),flow/$(1)/floorplan.tcl,1_floorplan)
$(BUILD)/$(1)/2_scan_replace.odb: $(BUILD)/$(1)/2_scan_replace.inputs
	$$(call run_stage,$(1),flow/replace.tcl,2_scan_replace)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.inputs
	$$(call run_stage,$(1),flow/$(1)/pdn.tcl,3_pdn)
$(BUILD)/$(1)/4_global_place.odb: $(BUILD)/$(1)/4_global_place.inputs
	$$(call run_stage,$(1),flow/$(1)/place.tcl,4_global_place)
$(BUILD)/$(1)/5_scan_stitch.odb: $(BUILD)/$(1)/5_scan_stitch.inputs
	$$(call run_stage,$(1),flow/stitch.tcl,5_scan_stitch)
$(BUILD)/$(1)/6_detail_place.odb: $(BUILD)/$(1)/6_detail_place.inputs
	$$(call run_stage,$(1),flow/detail_place.tcl,6_detail_place)

$(BUILD)/$(1)/reports/6_detail_place_timing.inputs: $(BUILD)/$(1)/6_detail_place.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/6_detail_place.def $(2) flow/common.tcl flow/report_timing.tcl,$(THREADS))

$(BUILD)/$(1)/reports/6_detail_place_timing.rpt: $(BUILD)/$(1)/reports/6_detail_place_timing.inputs
	$$(call run_stage,$(1),flow/report_timing.tcl,6_detail_place_timing,FLOW_STAGE=6_detail_place)
endef

# $(call run_stage,level,script,log name,extra settings)
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(3)"
	@start=$$(date +%s); $(call flow_env,$(1)) $(4) $(call place_and_route,$(2),$(BUILD)/$(1)/logs/$(3).log) \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }; \
	  echo "  $$(( $$(date +%s) - start )) s"; grep -E $(PNR_SUMMARY) $(BUILD)/$(1)/logs/$(3).log | sed 's/^/  /' || true
endef

$(eval $(call layout_level,$(QUADRANT),$(QUADRANT_SDC)))
$(eval $(call layout_level,$(TOP),$(TOP_SDC),$(VIEWS)/$(QUADRANT).lef $(VIEWS)/$(QUADRANT)_slow.lib))

# views of the placed quadrant for the top, one corner a session, from constraints without
# driving cells, which would otherwise add the slow corner's input buffer to every arc
$(VIEWS)/$(QUADRANT).sdc: $(QUADRANT_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/%.inputs: $(BUILD)/$(QUADRANT)/6_detail_place.odb $(VIEWS)/$(QUADRANT).sdc FORCE
	$(call inputs,$(BUILD)/$(QUADRANT)/6_detail_place.def $(VIEWS)/$(QUADRANT).sdc flow/common.tcl flow/$(QUADRANT)/views.tcl,$(THREADS))

$(VIEWS)/$(QUADRANT)_%.lib: $(VIEWS)/$(QUADRANT)_%.inputs
	$(call run_stage,$(QUADRANT),flow/$(QUADRANT)/views.tcl,views_$*,FLOW_CORNER=$* FLOW_VIEWS=$(CURDIR)/$(VIEWS) FLOW_SDC=$(CURDIR)/$(VIEWS)/$(QUADRANT).sdc)

$(VIEWS)/$(QUADRANT).lef: $(VIEWS)/$(QUADRANT)_slow.lib

# pictures and records
runs/$(QUADRANT)_placed.png: $(BUILD)/$(QUADRANT)/6_detail_place.odb flow/picture.py
	@mkdir -p runs
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/$(QUADRANT)/6_detail_place.def \
	  -rd block_lefs= -rd width=1500 -rd picture=$@ > $(BUILD)/$(QUADRANT)/logs/picture.log 2>&1

runs/$(TOP)_placed.png: $(BUILD)/$(TOP)/6_detail_place.odb flow/picture.py
	@mkdir -p runs
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/$(TOP)/6_detail_place.def \
	  -rd block_lefs=$(CURDIR)/$(VIEWS)/$(QUADRANT).lef -rd width=2400 -rd picture=$@ > $(BUILD)/$(TOP)/logs/picture.log 2>&1

runs/cell_counts.rst: $(BUILD)/$(QUADRANT)/synth.v $(BUILD)/$(TOP)/synth.v tools/cell_counts.py
	@mkdir -p runs
	$(call count_cells,$(QUADRANT)=$(BUILD)/$(QUADRANT)/synth_counts.txt $(TOP)=$(BUILD)/$(TOP)/synth_counts.txt,$@)

FORCE:

clean:
	rm -rf $(BUILD)/$(QUADRANT) $(BUILD)/$(TOP)
