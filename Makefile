include tools/tools.mk

THREADS := 8
BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow platform's LEFs, which sign-off reads too (the kit's name its via rules differently)
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
CORNERS := slow typ fast
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_LEFS := $(TECH_LEF) $(PLATFORM_LEF)/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds

RTL := $(sort $(wildcard rtl/*.sv))
QUADRANT := eoc_quadrant
TOP := recife_eoc
QUADRANT_RTL := $(filter-out rtl/$(TOP).sv,$(RTL))
QUADRANT_SDC := constraints/$(QUADRANT)_func.sdc
TOP_SDC := constraints/$(TOP)_func.sdc
VIEWS := $(BUILD)/$(QUADRANT)/views
TOP_VIEWS := $(BUILD)/$(TOP)/views
QUADRANT_VIEWS := $(VIEWS)/$(QUADRANT).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(QUADRANT)_$(corner).lib)

# hand-off views of a level: $(call handoff,level)
handoff = $(addprefix $(BUILD)/$(1)/views/$(1),.gds .lef .v .sdc $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
# what sign-off reads of a level: $(call signoff_files,level)
signoff_files = $(addprefix $(BUILD)/$(1)/final/,synth.v final.def final.gds)

.PHONY: flow synth-quadrant place-quadrant route-quadrant views-quadrant synth-top place-top route-top views-top \
  signoff-files pictures cell-counts clean FORCE
.DELETE_ON_ERROR:
.SECONDARY: $(foreach level,$(QUADRANT) $(TOP),$(foreach corner,$(CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).inputs))

flow: views-quadrant views-top signoff-files pictures cell-counts

synth-quadrant: $(BUILD)/$(QUADRANT)/synth.v
place-quadrant: $(BUILD)/$(QUADRANT)/reports/6_detail_place_timing.rpt
route-quadrant: $(BUILD)/$(QUADRANT)/views/$(QUADRANT).v
views-quadrant: $(call handoff,$(QUADRANT))
synth-top: $(BUILD)/$(TOP)/synth.v
place-top: $(BUILD)/$(TOP)/reports/6_detail_place_timing.rpt
route-top: $(BUILD)/$(TOP)/views/$(TOP).v
views-top: $(call handoff,$(TOP))
signoff-files: $(call signoff_files,$(QUADRANT)) $(call signoff_files,$(TOP))
pictures: $(foreach level,$(QUADRANT) $(TOP),runs/$(level)_placed.png runs/$(level)_routed.png) \
  runs/$(TOP)_bottom_strip.png runs/$(TOP)_top_strip.png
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

$(BUILD)/$(1)/7_cts.inputs: $(BUILD)/$(1)/6_detail_place.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/6_detail_place.def $(2) flow/common.tcl flow/cts.tcl flow/$(1)/clock.tcl,$(THREADS))

$(BUILD)/$(1)/8_global_route.inputs: $(BUILD)/$(1)/7_cts.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/7_cts.def $(2) flow/common.tcl flow/global_route.tcl $$(wildcard flow/$(1)/route.tcl),$(THREADS))

$(BUILD)/$(1)/9_detail_route.inputs: $(BUILD)/$(1)/8_global_route.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/8_global_route.def $(2) flow/common.tcl flow/detail_route.tcl,$(THREADS))

$(BUILD)/$(1)/10_fill.inputs: $(BUILD)/$(1)/9_detail_route.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/9_detail_route.def $(2) flow/common.tcl flow/fill.tcl,$(THREADS))

$(BUILD)/$(1)/11_eco.inputs: $(BUILD)/$(1)/10_fill.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/10_fill.def $(2) flow/common.tcl flow/eco.tcl,$(THREADS))

$(BUILD)/$(1)/7_cts.odb: $(BUILD)/$(1)/7_cts.inputs
	$$(call run_stage,$(1),flow/cts.tcl,7_cts)
$(BUILD)/$(1)/8_global_route.odb: $(BUILD)/$(1)/8_global_route.inputs
	$$(call run_stage,$(1),flow/global_route.tcl,8_global_route)
$(BUILD)/$(1)/9_detail_route.odb: $(BUILD)/$(1)/9_detail_route.inputs
	$$(call run_stage,$(1),flow/detail_route.tcl,9_detail_route)
$(BUILD)/$(1)/10_fill.odb: $(BUILD)/$(1)/10_fill.inputs
	$$(call run_stage,$(1),flow/fill.tcl,10_fill)
$(BUILD)/$(1)/11_eco.odb: $(BUILD)/$(1)/11_eco.inputs
	$$(call run_stage,$(1),flow/eco.tcl,11_eco)

# final timing, netlist and constraints of the routed level
$(BUILD)/$(1)/12_final.inputs: $(BUILD)/$(1)/11_eco.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/11_eco.def $(2) flow/common.tcl flow/final.tcl,$(THREADS))

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/12_final.inputs
	$$(call run_stage,$(1),flow/final.tcl,12_final,FLOW_VIEWS=$(CURDIR)/$(BUILD)/$(1)/views)

$(BUILD)/$(1)/views/$(1).sdc: $(BUILD)/$(1)/views/$(1).v

# timing views, one corner a session, from constraints without driving cells, which would
# otherwise add the slow corner's input buffer to every arc
$(BUILD)/$(1)/model.sdc: $(2)
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(BUILD)/$(1)/views/$(1)_%.inputs: $(BUILD)/$(1)/11_eco.odb $(BUILD)/$(1)/model.sdc FORCE
	$$(call inputs,$(BUILD)/$(1)/11_eco.def $(BUILD)/$(1)/model.sdc flow/common.tcl flow/views.tcl,$(THREADS))

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.inputs
	$$(call run_stage,$(1),flow/views.tcl,views_$$*,FLOW_CORNER=$$* FLOW_VIEWS=$(CURDIR)/$(BUILD)/$(1)/views FLOW_SDC=$(CURDIR)/$(BUILD)/$(1)/model.sdc)

$(BUILD)/$(1)/views/$(1)_%.spef: $(BUILD)/$(1)/views/$(1)_%.lib
	@test -f $$@

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_slow.lib
	@test -f $$@

# the layout merged with the cells' and macros' own GDS
$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/11_eco.odb flow/gds.py $(4)
	@mkdir -p $$(@D)
	@echo "$(1): gds"
	$$(call merge_gds,$(BUILD)/$(1)/11_eco.def,$(5),$(6),$$@,$(BUILD)/$(1)/logs/gds.log)

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final/final.gds
	cp $$< $$@

$(BUILD)/$(1)/final/final.def: $(BUILD)/$(1)/11_eco.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/11_eco.def $$@

$(BUILD)/$(1)/final/synth.v: $(BUILD)/$(1)/synth.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call run_stage,level,script,log name,extra settings)
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(3)"
	@start=$$(date +%s); $(call flow_env,$(1)) $(4) $(call place_and_route,$(2),$(BUILD)/$(1)/logs/$(3).log) \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }; \
	  echo "  $$(( $$(date +%s) - start )) s"; grep -E $(PNR_SUMMARY) $(BUILD)/$(1)/logs/$(3).log | sed 's/^/  /' || true
endef

$(eval $(call layout_level,$(QUADRANT),$(QUADRANT_SDC),,,$(CELL_LEFS),$(CELL_GDS)))
$(eval $(call layout_level,$(TOP),$(TOP_SDC),$(QUADRANT_VIEWS),$(VIEWS)/$(QUADRANT).gds,\
  $(CELL_LEFS) $(CURDIR)/$(VIEWS)/$(QUADRANT).lef,$(CELL_GDS) $(CURDIR)/$(VIEWS)/$(QUADRANT).gds))

# $(call merge_gds,def,lefs,gds files,output,log)
merge_gds = klayout -zz -r flow/gds.py -rd def_file=$(1) -rd lef_files='$(2)' -rd gds_files='$(3)' \
  -rd layer_map=$(LAYER_MAP) -rd output=$(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# pictures and records: $(call picture,def,block lefs,width,output,log,extra settings)
picture = klayout -zz -r flow/picture.py -rd def_file=$(1) -rd block_lefs='$(2)' -rd width=$(3) -rd picture=$(4) $(6) \
  > $(5) 2>&1 || { tail -20 $(5); exit 1; }

runs/$(QUADRANT)_placed.png: $(BUILD)/$(QUADRANT)/6_detail_place.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(QUADRANT)/6_detail_place.def,,1500,$@,$(BUILD)/$(QUADRANT)/logs/picture.log)

runs/$(TOP)_placed.png: $(BUILD)/$(TOP)/6_detail_place.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(TOP)/6_detail_place.def,$(CURDIR)/$(VIEWS)/$(QUADRANT).lef,2400,$@,$(BUILD)/$(TOP)/logs/picture.log)

runs/$(QUADRANT)_routed.png: $(BUILD)/$(QUADRANT)/11_eco.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(QUADRANT)/11_eco.def,,1500,$@,$(BUILD)/$(QUADRANT)/logs/picture_routed.log,-rd wires=1)

runs/$(TOP)_routed.png: $(BUILD)/$(TOP)/11_eco.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(TOP)/11_eco.def,$(CURDIR)/$(VIEWS)/$(QUADRANT).lef,2400,$@,$(BUILD)/$(TOP)/logs/picture_routed.log,-rd wires=1)

# crops at the center: the bottom strip with the clock trunk and the top strip with the matrix buses
runs/$(TOP)_bottom_strip.png: $(BUILD)/$(TOP)/11_eco.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(TOP)/11_eco.def,$(CURDIR)/$(VIEWS)/$(QUADRANT).lef,1200,$@,$(BUILD)/$(TOP)/logs/picture_bottom.log,-rd wires=1 -rd window=6955:0:7555:80)

runs/$(TOP)_top_strip.png: $(BUILD)/$(TOP)/11_eco.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(TOP)/11_eco.def,$(CURDIR)/$(VIEWS)/$(QUADRANT).lef,1200,$@,$(BUILD)/$(TOP)/logs/picture_top.log,-rd wires=1 -rd window=6955:560:7555:625)

runs/cell_counts.rst: $(BUILD)/$(QUADRANT)/synth.v $(BUILD)/$(TOP)/synth.v tools/cell_counts.py
	@mkdir -p runs
	$(call count_cells,$(QUADRANT)=$(BUILD)/$(QUADRANT)/synth_counts.txt $(TOP)=$(BUILD)/$(TOP)/synth_counts.txt,$@)

# checks that CI runs

CHECKS := $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XPROP_BENCHES := eoc_xprop_isolated_tb eoc_xprop_reset_tb

.PHONY: ci check-model check-function check-mutants check-early check-floorplan xprop

ci: check-model check-function flow check-early check-floorplan xprop

check-model:
	python3 model/gen_cases.py --check
	python3 -m pytest -q -p no:cacheprovider model/

check-function:
	signoff run signoff/$(QUADRANT).toml --only lock,design,bench --out $(CHECKS)/$(QUADRANT).function
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(CHECKS)/$(TOP).function

check-mutants:
	signoff run signoff/$(TOP).toml --only mutants --out $(CHECKS)/$(TOP).mutants

check-early: signoff-files
	signoff run signoff/$(QUADRANT).toml --early $(BUILD)/$(QUADRANT)/6_detail_place.def --out $(CHECKS)/$(QUADRANT).early
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/6_detail_place.def --out $(CHECKS)/$(TOP).early

check-floorplan: signoff-files
	python3 scripts/check_floorplan.py
	sh tests/cases/floorplan_bad/run.sh

# four-state runs: an isolated quadrant with unknown outputs, and control outputs after reset
xprop: $(foreach bench,$(XPROP_BENCHES),$(CHECKS)/xprop/$(bench).log)

$(CHECKS)/xprop/%.log: $(RTL) tests/xprop/%.sv tb/models/$(SRAM).sv FORCE
	@mkdir -p $(@D)
	@{ python3 -c 'import json; print("\n".join(json.load(open("designs/$(TOP).json"))["files"]))'; \
	  echo tb/models/$(SRAM).sv; echo tests/xprop/$*.sv; \
	  echo "-v $(CELL_MODELS)/sg13g2_udp.v"; echo "-v $(CELL_MODELS)/sg13g2_stdcell.v"; } > $(@D)/$*.f
	@$(call simulate,$(@D)/$*.f,$*,$@.run,) || { tail -20 $@.run; exit 1; }
	@grep -q '^XPROP PASS' $@.run || { echo "$*: no XPROP PASS"; tail -20 $@.run; exit 1; }
	@grep '^XPROP PASS' $@.run
	@mv $@.run $@

FORCE:

clean:
	rm -rf $(BUILD)/$(QUADRANT) $(BUILD)/$(TOP)
