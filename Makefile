include tools/tools.mk

THREADS := 8
PYTHON_EXE ?= python3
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
TOP_SHIFT_SDC := constraints/$(TOP)_shift.sdc
VIEWS := $(BUILD)/$(QUADRANT)/views
TOP_VIEWS := $(BUILD)/$(TOP)/views
QUADRANT_VIEWS := $(VIEWS)/$(QUADRANT).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(QUADRANT)_$(corner).lib)

# hand-off views of a level: $(call handoff,level)
handoff = $(addprefix $(BUILD)/$(1)/views/$(1),.gds .lef .v .sdc _func.sdc _shift.sdc .upf _spare_cells.tsv \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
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
  runs/$(TOP)_bottom_strip.png runs/$(TOP)_top_strip.png runs/$(TOP)_row_density.png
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
	$$(call inputs,$$< $(2) flow/common.tcl flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl $$(wildcard flow/$(1)/bottom_pins.tsv) $(3),$(THREADS))

$(BUILD)/$(1)/2_scan_replace.inputs: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/1_floorplan.def $(2) flow/common.tcl flow/replace.tcl $$(wildcard flow/scan_replace.tcl),$(THREADS))

$(BUILD)/$(1)/3_pdn.inputs: $(BUILD)/$(1)/2_scan_replace.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/2_scan_replace.def $(2) flow/common.tcl flow/$(1)/pdn.tcl,$(THREADS))

$(BUILD)/$(1)/4_global_place.inputs: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/3_pdn.def $(2) flow/common.tcl flow/$(1)/place.tcl,$(THREADS))

$(BUILD)/$(1)/5_scan_stitch.inputs: $(BUILD)/$(1)/4_global_place.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/4_global_place.def $(2) flow/common.tcl flow/stitch.tcl $$(wildcard flow/scan_stitch.tcl),$(THREADS))

$(BUILD)/$(1)/5_spare_cells.inputs: $(BUILD)/$(1)/5_scan_stitch.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/5_scan_stitch.def $(2) flow/common.tcl flow/spares.tcl,$(THREADS))

$(BUILD)/$(1)/6_detail_place.inputs: $(BUILD)/$(1)/5_spare_cells.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/5_spare_cells.def $(2) flow/common.tcl flow/detail_place.tcl,$(THREADS))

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
$(BUILD)/$(1)/5_spare_cells.odb: $(BUILD)/$(1)/5_spare_cells.inputs
	$$(call run_stage,$(1),flow/spares.tcl,5_spare_cells)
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
	$$(call inputs,$(BUILD)/$(1)/8_global_route.def $(2) flow/common.tcl flow/detail_route.tcl $$(wildcard flow/$(1)/wires.tcl),$(THREADS))

$(BUILD)/$(1)/10_fill.inputs: $(BUILD)/$(1)/9_detail_route.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/9_detail_route.def $(2) flow/common.tcl flow/fill.tcl,$(THREADS))

$(BUILD)/$(1)/11_eco.inputs: $(BUILD)/$(1)/10_fill.odb FORCE
	$$(call inputs,$(BUILD)/$(1)/10_fill.def $(2) flow/common.tcl flow/eco.tcl scripts/reset_choice.py $$(wildcard flow/$(1)/wires.tcl),$(THREADS))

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
	$$(call inputs,$(BUILD)/$(1)/11_eco.def $(2) flow/common.tcl flow/final.tcl $$(wildcard flow/$(1)/wires.tcl),$(THREADS))

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/12_final.inputs
	$$(call run_stage,$(1),flow/final.tcl,12_final,FLOW_VIEWS=$(CURDIR)/$(BUILD)/$(1)/views)

$(BUILD)/$(1)/views/$(1).sdc: $(BUILD)/$(1)/views/$(1).v

# constraints of each mode and the power intent, as the level was built and signed off with them
$(BUILD)/$(1)/views/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# the spare cells, for metal-only changes at chip level
$(BUILD)/$(1)/views/$(1)_spare_cells.tsv: $(BUILD)/$(1)/5_spare_cells.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/reports/spare_cells.tsv $$@

$(BUILD)/$(1)/views/$(1).upf: upf/$(1).upf
	@mkdir -p $$(@D)
	cp $$< $$@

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
	@mkdir -p $$(@D)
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

# routed levels with their spare groups in red
runs/$(QUADRANT)_routed.png: $(BUILD)/$(QUADRANT)/11_eco.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(QUADRANT)/11_eco.def,,1500,$@,$(BUILD)/$(QUADRANT)/logs/picture_routed.log,-rd wires=1 \
	  -rd spares=$(BUILD)/$(QUADRANT)/reports/spare_cells.tsv)

runs/$(TOP)_routed.png: $(BUILD)/$(TOP)/11_eco.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(TOP)/11_eco.def,$(CURDIR)/$(VIEWS)/$(QUADRANT).lef,2400,$@,$(BUILD)/$(TOP)/logs/picture_routed.log,-rd wires=1 \
	  -rd spares=$(BUILD)/$(TOP)/reports/spare_cells.tsv -rd spare_grow=20)

# crops at the center: the bottom strip with the clock trunk and the top strip with the matrix buses
runs/$(TOP)_bottom_strip.png: $(BUILD)/$(TOP)/11_eco.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(TOP)/11_eco.def,$(CURDIR)/$(VIEWS)/$(QUADRANT).lef,1200,$@,$(BUILD)/$(TOP)/logs/picture_bottom.log,-rd wires=1 -rd window=6955:0:7555:80)

runs/$(TOP)_top_strip.png: $(BUILD)/$(TOP)/11_eco.odb flow/picture.py
	@mkdir -p runs
	$(call picture,$(BUILD)/$(TOP)/11_eco.def,$(CURDIR)/$(VIEWS)/$(QUADRANT).lef,1200,$@,$(BUILD)/$(TOP)/logs/picture_top.log,-rd wires=1 -rd window=6955:590:7555:655)

# fill of the top center's rows in 50 um windows, against the bound on the fullest stretch
runs/$(TOP)_row_density.png: $(BUILD)/$(TOP)/11_eco.odb flow/density_picture.py scripts/check_floorplan.py
	@mkdir -p runs
	klayout -zz -r flow/density_picture.py -rd def_file=$(BUILD)/$(TOP)/11_eco.def -rd block_lefs=$(CURDIR)/$(VIEWS)/$(QUADRANT).lef \
	  -rd window=6400:0:8110:656 -rd width=1400 -rd picture=$@ > $(BUILD)/$(TOP)/logs/picture_density.log 2>&1 \
	  || { tail -20 $(BUILD)/$(TOP)/logs/picture_density.log; exit 1; }

runs/cell_counts.rst: $(BUILD)/$(QUADRANT)/synth.v $(BUILD)/$(TOP)/synth.v tools/cell_counts.py
	@mkdir -p runs
	$(call count_cells,$(QUADRANT)=$(BUILD)/$(QUADRANT)/synth_counts.txt $(TOP)=$(BUILD)/$(TOP)/synth_counts.txt,$@)


# checks that CI runs

CHECKS := $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
# the isolated bench runs once a quadrant, named BENCH.quadrantN
XPROP_RUNS := $(foreach quadrant,0 1 2 3,eoc_xprop_isolated_tb.quadrant$(quadrant)) eoc_xprop_reset_tb
xprop_bench = $(firstword $(subst ., ,$(1)))
xprop_plusargs = $(patsubst quadrant%,+quadrant=%,$(word 2,$(subst ., ,$(1))))

# whole sign-off from a clean build under the release bars, which compare the figures with
# runs/signoff.csv, then the own checks; outside CI. SIGNOFF_FLAGS=--record writes a new record
# instead.
SIGNOFF_FLAGS := --release
signoff: flow
	signoff run signoff/$(QUADRANT).toml -j 8 $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# the Murphi models run outside CI
model:
	$(MAKE) -C model/murphi

.PHONY: fill-trial compare-pins signoff model ci check-model check-function check-mutants check-early check-layout check-floorplan xprop

ci: check-model check-function check-mutants flow check-early check-layout check-floorplan flat-timing xprop equivalence upf-isolation

check-model:
	python3 model/gen_cases.py --check
	python3 -m pytest -q -p no:cacheprovider model/

check-function:
	signoff run signoff/$(QUADRANT).toml --only lock,design,bench,coverage --out $(CHECKS)/$(QUADRANT).function
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage --out $(CHECKS)/$(TOP).function

check-mutants:
	signoff run signoff/$(QUADRANT).toml --only mutants -j 8 --out $(CHECKS)/$(QUADRANT).mutants
	signoff run signoff/$(TOP).toml --only mutants -j 8 --out $(CHECKS)/$(TOP).mutants

# the routed layouts against constraints, macros, supplies, routing and slack; a miss fails
# unless signoff/pending lists it
check-layout: signoff-files views-quadrant
	signoff run signoff/$(QUADRANT).toml --only constrained,sdc,exceptions,macros,grid,routing,slack --out $(CHECKS)/$(QUADRANT).layout
	signoff run signoff/$(TOP).toml --only constrained,sdc,exceptions,macros,grid,routing,slack --out $(CHECKS)/$(TOP).layout

check-early: signoff-files
	signoff run signoff/$(QUADRANT).toml --early $(BUILD)/$(QUADRANT)/6_detail_place.def --out $(CHECKS)/$(QUADRANT).early
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/6_detail_place.def --out $(CHECKS)/$(TOP).early

check-floorplan: signoff-files
	python3 scripts/check_floorplan.py
	sh tests/cases/floorplan_bad/run.sh

# four-state runs: each quadrant in turn isolated with unknown outputs, and control outputs after reset
xprop: $(foreach run,$(XPROP_RUNS),$(CHECKS)/xprop/$(run).log)

$(CHECKS)/xprop/%.log: $(RTL) $(wildcard tests/xprop/*.sv) tb/models/$(SRAM).sv FORCE
	@mkdir -p $(@D)
	@{ python3 -c 'import json; print("\n".join(json.load(open("designs/$(TOP).json"))["files"]))'; \
	  echo tb/models/$(SRAM).sv; echo tests/xprop/$(call xprop_bench,$*).sv; \
	  echo "-v $(CELL_MODELS)/sg13g2_udp.v"; echo "-v $(CELL_MODELS)/sg13g2_stdcell.v"; } > $(@D)/$*.f
	@start=$$(date +%s); $(call simulate,$(@D)/$*.f,$(call xprop_bench,$*),$@.run,$(call xprop_plusargs,$*)) \
	  || { tail -20 $@.run; echo "XPROP $* FAIL: the run stopped"; exit 1; }; \
	  grep -q '^XPROP PASS' $@.run || { tail -20 $@.run; echo "XPROP $* FAIL: no XPROP PASS"; exit 1; }; \
	  echo "$$(grep '^XPROP PASS' $@.run) ($* in $$(( $$(date +%s) - start )) s)"
	@mv $@.run $@

# metal fill trial on the quadrant (outside the flow and CI): draws filler into a copy of its GDS
# and prints the global density of each layer against the kit's minimum
fill-trial: $(BUILD)/$(QUADRANT)/final/final.gds
	@mkdir -p $(BUILD)/fill_trial
	klayout -zz -r scripts/fill_trial.py -rd input=$< -rd output=$(BUILD)/fill_trial/$(QUADRANT).gds \
	  -rd macros=RM_IHPSG13 > $(BUILD)/fill_trial/$(QUADRANT).log 2>&1 || { tail -20 $(BUILD)/fill_trial/$(QUADRANT).log; exit 1; }
	@$(call verdict,$(BUILD)/fill_trial/$(QUADRANT).log,^FILL TRIAL|^[A-Za-z0-9]+ +[0-9]|^layer|^room,fill trial)

# pin sections of both levels' hand-off LEFs against an earlier release's views (outside the flow
# and CI): PINS_REFERENCE names a build folder of that release, whose top views are those of
# recife_eoc_eco for release 1.2 and of recife_eoc otherwise
PINS_REFERENCE ?=
compare-pins: views-quadrant views-top
	@test -n "$(PINS_REFERENCE)" || { echo "COMPARE PINS FAIL: set PINS_REFERENCE to a build folder"; exit 1; }
	python3 scripts/pin_sections.py $(PINS_REFERENCE)/$(QUADRANT)/views/$(QUADRANT).lef $(VIEWS)/$(QUADRANT).lef
	python3 scripts/pin_sections.py $(firstword $(wildcard $(PINS_REFERENCE)/$(TOP)_eco/views/$(TOP).lef) \
	  $(PINS_REFERENCE)/$(TOP)/views/$(TOP).lef) $(TOP_VIEWS)/$(TOP).lef

FORCE:

clean:
	rm -rf $(BUILD)/$(QUADRANT) $(BUILD)/$(TOP)

# own checks

OWN := $(BUILD)/own_checks
OWN_CORNERS := slow fast
QUADRANT_NETLIST := $(VIEWS)/$(QUADRANT).v
OWN_TOP := $(BUILD)/$(TOP)
OWN_TOP_VIEWS := $(OWN_TOP)/views
TOP_NETLIST := $(OWN_TOP_VIEWS)/$(TOP).v
LIBERTY_CELLS := $(OWN)/cells/sg13g2_cells.v
NETLIST_MODELS := $(LIBERTY_CELLS) tests/netlist/sg13g2_slgcp_1.v tb/models/$(SRAM).sv
BIST_PLUSARGS = $(shell python3 -c 'import json; print(next(p for p in json.load(open("designs/$(TOP).json"))["bench"]["plusargs"] if p.startswith("+test=bist")))')

.PHONY: upf-isolation own-checks flat-timing scan-shift netlist-bist netlist-xprop equivalence equivalence-quadrant equivalence-top \
  antenna-strict own-checks-bad

own-checks: flat-timing scan-shift netlist-bist netlist-xprop equivalence antenna-strict upf-isolation

# $(call verdict,log,result lines,name): prints the result lines; a log without them fails
verdict = grep -E '$(2)' $(1) || { echo "$(3) FAIL: no result in $(1)"; tail -5 $(1); exit 1; }

# flat timing and clk skew, one session a corner
# $(call flat_settings,corner,top netlist,quadrant netlist,report)
flat_settings = CHECK_CORNER=$(1) CHECK_OUTPUT=$(CURDIR)/$(4) CHECK_SDC=$(TOP_SDC) CHECK_TOP_NETLIST=$(2) \
  CHECK_QUADRANT_NETLIST=$(3) CHECK_TOP_SPEF=$(OWN_TOP_VIEWS)/$(TOP)_$(1).spef \
  CHECK_QUADRANT_SPEF=$(VIEWS)/$(QUADRANT)_$(1).spef

flat-timing: $(foreach corner,$(OWN_CORNERS),$(OWN)/flat/$(corner).check $(OWN)/flat/shift_$(corner).check)

# shift mode across the hierarchy, which the top's sign-off times only against the quadrant's
# functional Liberty view
$(OWN)/flat/shift_%.check: FORCE
	@mkdir -p $(@D)
	@$(call time_flat,$(call flat_settings,$*,$(TOP_NETLIST),$(QUADRANT_NETLIST),$(@D)/shift_$*.rpt) \
	  CHECK_MODE=shift CHECK_SDC=$(TOP_SHIFT_SDC),$(@D)/shift_$*.log); status=$$?; \
	  $(call verdict,$(@D)/shift_$*.log,^FLAT TIMING,FLAT TIMING shift $*); exit $$status

$(OWN)/flat/%.check: FORCE
	@mkdir -p $(@D)
	@$(call time_flat,$(call flat_settings,$*,$(TOP_NETLIST),$(QUADRANT_NETLIST),$(@D)/$*.rpt),$(@D)/$*.log); status=$$?; \
	  $(call verdict,$(@D)/$*.log,^(FLAT TIMING|CLK SKEW),FLAT TIMING $*); exit $$status

# cell models made from the kit's Liberty, with clears and sets applied as levels at start; the
# clock gate, which that leaves out, is modelled by hand
$(LIBERTY_CELLS): $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib scripts/level_clear.py
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $(@D)/edge_cells.v' > $(@D)/yosys.log 2>&1
	python3 scripts/level_clear.py $(@D)/edge_cells.v $@

# scan shift through all 19 chains; chains 0 to 15 run through quadrant chains 0 to 3
chain_lengths = $(shell awk -F'\t' 'FNR > 2 { count[$$1 " " $$2]++ } \
  END { for (key in count) { split(key, part, " "); if (part[1] == "$(QUADRANT)") quadrant[part[2]] = count[key]; else top[part[2]] = count[key] } \
        for (chain = 0; chain < 16; chain++) printf "+chain_length_%d=%d ", chain, quadrant[chain % 4]; \
        for (chain = 16; chain < 19; chain++) printf "+chain_length_%d=%d ", chain, top[chain] }' \
  $(BUILD)/$(QUADRANT)/reports/scan_chains.tsv $(OWN_TOP)/reports/scan_chains.tsv)

# $(call scan_shift,top netlist,quadrant netlist,folder)
define scan_shift
	@mkdir -p $(3)
	@test -s $(BUILD)/$(QUADRANT)/reports/scan_chains.tsv && test -s $(OWN_TOP)/reports/scan_chains.tsv \
	  || { echo "SCAN FAIL: no chain report"; exit 1; }
	@$(call verilate,eoc_scan_shift_tb,$(3)/obj,$(NETLIST_MODELS) $(2) $(1) tests/netlist/eoc_scan_shift_tb.sv,$(3)/build.log) \
	  || { echo "SCAN FAIL: the bench does not build"; tail -5 $(3)/build.log; exit 1; }
	@$(call run_verilated,$(3)/obj,$(chain_lengths),$(3)/run.log); \
	  grep '^chain' $(3)/run.log; $(call verdict,$(3)/run.log,^SCAN (PASS|FAIL),SCAN); grep -q '^SCAN PASS' $(3)/run.log
endef

scan-shift: $(LIBERTY_CELLS) FORCE
	$(call scan_shift,$(TOP_NETLIST),$(QUADRANT_NETLIST),$(OWN)/scan)

# memory BIST of the testbench on the netlists, two-state as sign-off runs the testbench
# The testbench prints BIST_PASS after each of its four BIST runs (clean, restarted, with the
# planted fault, restarted), and a run without all four lines fails.
# $(call netlist_bist,top netlist,quadrant netlist,folder,plusargs)
define netlist_bist
	@mkdir -p $(3)
	@$(call verilate,$(TOP)_tb,$(3)/obj,$(NETLIST_MODELS) $(2) $(1) tb/$(TOP)_tb.sv,$(3)/build.log) \
	  || { echo "BIST FAIL: the testbench does not build"; tail -5 $(3)/build.log; exit 1; }
	@start=$$(date +%s); $(call run_verilated,$(3)/obj,$(4),$(3)/run.log); \
	  grep -E 'BIST done|STATUS|BIST_PASS|stuck at' $(3)/run.log | head -12; \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $(3)/run.log) || bench="no bench result"; \
	  reads=$$(grep -c '\] BIST_PASS ' $(3)/run.log); \
	  if [ "$$bench" = "BENCH PASS" ] && [ "$$reads" -eq 4 ]; then \
	    echo "NETLIST BIST PASS: $$bench, $$reads BIST_PASS reads, $$(( $$(date +%s) - start )) s"; \
	  else echo "NETLIST BIST FAIL: $$bench, $$reads of 4 BIST_PASS reads, $$(grep -c '^ERROR' $(3)/run.log) error lines"; exit 1; fi
endef

netlist-bist: $(LIBERTY_CELLS) FORCE
	$(call netlist_bist,$(TOP_NETLIST),$(QUADRANT_NETLIST),$(OWN)/bist,$(BIST_PLUSARGS))

# four-state runs on the netlists, with the kit's cell models
# $(call netlist_xprop,top netlist,quadrant netlist,folder,run)
define netlist_xprop
	@mkdir -p $(3)
	@{ echo $(2); echo $(1); echo tb/models/$(SRAM).sv; echo tests/xprop/$(call xprop_bench,$(4)).sv; \
	  echo "-v $(CELL_MODELS)/sg13g2_udp.v"; echo "-v $(CELL_MODELS)/sg13g2_stdcell.v"; } > $(3)/$(4).f
	@start=$$(date +%s); $(call simulate_netlist,$(3)/$(4).f,$(call xprop_bench,$(4)),$(3)/$(4).log,$(call xprop_plusargs,$(4))); \
	  status=$$?; grep -m 3 '^ERROR at' $(3)/$(4).log; \
	  $(call verdict,$(3)/$(4).log,XPROP (PASS|FAIL),XPROP $(4)); echo "  $(4) in $$(( $$(date +%s) - start )) s"; \
	  grep -q '^XPROP PASS' $(3)/$(4).log && exit $$status
endef

netlist-xprop: $(foreach run,$(XPROP_RUNS),$(OWN)/xprop/$(run).done)

$(OWN)/xprop/%.done: FORCE
	$(call netlist_xprop,$(TOP_NETLIST),$(QUADRANT_NETLIST),$(@D),$*)

# Equivalence of each level's routed netlist with its RTL, scan held off and the scan outputs taken
# off both sides. The equivalence checker refuses paths through the build link and inputs in its own folder, so it
# runs in the real folder with the inputs in in/.
# $(call equivalence,level,netlist,black boxes,sources,clocks,folder,synthesis results)
define equivalence
	@rm -rf $(6) && mkdir -p $(6)/in
	@cp -r $(7)/synth_stages $(6)/in/stages && python3 scripts/remove_port.py --top $(1) --port scan_out $(2) $(6)/in/netlist.v \
	  || { echo "EQUIVALENCE $(1) FAIL: no netlist or synthesis stages"; exit 1; }
	@$(call reference,$(1),$(3),scan_out,$(6)/in/reference.v,$(4),$(6)/reference.log) \
	  || { echo "EQUIVALENCE $(1) FAIL: no reference"; tail -5 $(6)/reference.log; exit 1; }
	@$(call equivalence_job,$(1),$(5),$$(grep -qwE '^(x|undriven|full_case|parallel_case)' $(6)/in/reference.v.findings && echo dont_care || echo free),$(6)/job.yaml)
	@start=$$(date +%s); $(call check_equivalence,$$(realpath $(6)),run.log); status=$$?; \
	  tail -3 $(CURDIR)/$(6)/run.log; \
	  if [ $$status -eq 0 ]; then echo "EQUIVALENCE $(1) PASS: exit 0 after $$(( $$(date +%s) - start )) s"; \
	  else echo "EQUIVALENCE $(1) FAIL: exit $$status after $$(( $$(date +%s) - start )) s"; exit 1; fi
endef

equivalence: equivalence-quadrant equivalence-top

equivalence-quadrant: FORCE
	$(call equivalence,$(QUADRANT),$(QUADRANT_NETLIST),,$(QUADRANT_RTL),clk,$(OWN)/equivalence/$(QUADRANT),$(BUILD)/$(QUADRANT))

equivalence-top: FORCE
	$(call equivalence,$(TOP),$(TOP_NETLIST),$(QUADRANT),$(RTL),clk pclk,$(OWN)/equivalence/$(TOP),$(BUILD)/$(TOP))

# Each check once on a planted fault, which it must report: a slow clock leaf in the top (clk skew,
# and shift hold across the hierarchy at the fast corner), a scan chain
# cut in the top, an SRAM fault before the first BIST run, an open clamp on quadrant 1 and one on
# quadrant 3, each caught by the run that isolates its quadrant, and two swapped inputs of a gate in
# the quadrant. The correlation with sign-off runs without sign-off's reports.
# Antennas across the partitions' edges, on the top's GDS. Sign-off's antenna check reads the
# router's view, in which a partition's abstract has no antenna values, and the kit's antenna deck
# counts a diffusion on a gate's net even where only a metal above the checked layer joins it. The
# strict copy of that deck, made at run time outside the repository, counts a diffusion only from
# the layer on which it joins (about 20 minutes on 4 threads; outside CI).
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS := $(OWN_TOP)/final/final.gds
ANTENNA_TOP := $(TOP)
antenna-strict: $(ANTENNA_GDS) scripts/antenna_verdict.py
	@mkdir -p $(OWN)/antenna
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(OWN)/antenna/strict.drc
	@grep -q "put('has_diode', 0)" $(OWN)/antenna/strict.drc || { echo "ANTENNA STRICT FAIL: the deck's text has changed"; exit 1; }
	@echo "antenna-strict: $(ANTENNA_GDS)"
	@klayout -b -r $(OWN)/antenna/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(OWN))/antenna/$(ANTENNA_TOP).lyrdb -rd threads=4 > $(OWN)/antenna/$(ANTENNA_TOP).log 2>&1 \
	  || { echo "ANTENNA STRICT FAIL: the deck stopped"; tail -5 $(OWN)/antenna/$(ANTENNA_TOP).log; exit 1; }
	@python3 scripts/antenna_verdict.py $(OWN)/antenna/$(ANTENNA_TOP).lyrdb $(OWN)/antenna/$(ANTENNA_TOP).log

# the UPF's isolation signal and sense against the clamps' enable in the RTL and in the routed
# netlist, evaluated through the kit's cell functions
UPF_FILE := upf/$(TOP).upf
upf-isolation: $(TOP_NETLIST) FORCE
	@mkdir -p $(OWN)/upf
	@python3 scripts/upf_isolation.py --upf $(UPF_FILE) --rtl rtl --netlist $(TOP_NETLIST) \
	  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $(OWN)/upf/isolation.log 2>&1; status=$$?; \
	  grep '^FAIL' $(OWN)/upf/isolation.log; tail -1 $(OWN)/upf/isolation.log; exit $$status

# Flow slack of the routed top against sign-off's reports on the same layout, on sign-off's 20
# worst endpoints (setup at the slow corner in both modes, hold at the fast one), one session
# each. It needs the reports of a sign-off run, which own-checks does not make, so it stands apart.
CORRELATE_DB := $(OWN_TOP)/11_eco.odb
CORRELATE_SIGNOFF := $(BUILD)/signoff/$(TOP)/timing
CORRELATE_VIEWS := $(CURDIR)/$(VIEWS)
CORRELATIONS := func_setup shift_setup func_hold

.PHONY: correlate-top
correlate-top: $(foreach item,$(CORRELATIONS),$(OWN)/correlation/$(item).check)

$(OWN)/correlation/%.check: FORCE
	@mkdir -p $(@D)/$*
	@test -f $(CORRELATE_DB) || { echo "CORRELATION $(subst _, ,$*) FAIL: no routed database $(CORRELATE_DB)"; exit 1; }
	@ln -sfn $(abspath $(CORRELATE_DB)) $(@D)/$*/11_eco.odb
	@$(call flow_env,$(TOP)) FLOW_RESULTS=$(abspath $(@D)/$*) FLOW_BLOCK_VIEWS=$(abspath $(CORRELATE_VIEWS)) \
	  FLOW_SDC=$(CURDIR)/$(if $(filter shift_%,$*),$(TOP_SHIFT_SDC),$(TOP_SDC)) \
	  CORRELATE_MODE=$(word 1,$(subst _, ,$*)) CORRELATE_CHECK=$(word 2,$(subst _, ,$*)) \
	  CORRELATE_SIGNOFF=$(abspath $(CORRELATE_SIGNOFF)) CORRELATE_OUTPUT=$(abspath $(@D))/$*.rpt \
	  $(call place_and_route,scripts/correlate_top.tcl,$(@D)/$*.log); status=$$?; \
	  test $$status -ne 0 || cat $(@D)/$*.rpt; \
	  $(call verdict,$(@D)/$*.log,^CORRELATION,CORRELATION $(subst _, ,$*)); exit $$status

BAD := $(OWN)/bad
# $(call expect_failure,name,make goal and settings,line that the failure must print)
define expect_failure
	@{ ! $(MAKE) --no-print-directory $(2) > $(BAD)/$(1).out 2>&1; } && grep -qE '$(3)' $(BAD)/$(1).out \
	  && { grep -E '$(3)' $(BAD)/$(1).out | head -3; echo "BAD INPUT $(1): fails as it must"; } \
	  || { echo "BAD INPUT $(1) FAIL: not reported"; tail -5 $(BAD)/$(1).out; exit 1; }
endef

own-checks-bad: $(LIBERTY_CELLS) FORCE
	@mkdir -p $(BAD)
	@python3 scripts/bad_netlist.py --cell sg13g2_buf_8 --recell 'clkbuf_leaf_\S*_clk' sg13g2_dlygate4sd3_1 $(TOP_NETLIST) $(BAD)/skew.v
	$(call expect_failure,skew,flat-timing OWN_CORNERS=slow OWN=$(BAD)/skew TOP_NETLIST=$(BAD)/skew.v,^CLK SKEW slow FAIL)
	$(call expect_failure,shift,$(BAD)/shift/flat/shift_fast.check OWN=$(BAD)/shift TOP_NETLIST=$(BAD)/skew.v,^FLAT TIMING shift fast FAIL)
	@python3 scripts/bad_netlist.py --cut "$$(awk -F'\t' '$$2 == 17 && $$4 == 1000 { print $$5 }' $(OWN_TOP)/reports/scan_chains.tsv \
	  | python3 -c 'import re, sys; print(re.escape(sys.stdin.read().strip()))')" $(TOP_NETLIST) $(BAD)/cut.v
	$(call expect_failure,cut,scan-shift OWN=$(BAD)/cut LIBERTY_CELLS=$(LIBERTY_CELLS) TOP_NETLIST=$(BAD)/cut.v,^chain 17:.*wrong)
	$(call expect_failure,sram,netlist-bist OWN=$(BAD)/sram LIBERTY_CELLS=$(LIBERTY_CELLS) \
	  BIST_PLUSARGS='+test=bist +sram_fault=9$(comma)37$(comma)13 +sram_fault_from_ns=0',STATUS [0-9a-f]+ after BIST)
	@python3 scripts/bad_netlist.py --recell 'u_clamp_1\.gate\[0\]\.u_and' sg13g2_or2_1 $(TOP_NETLIST) $(BAD)/clamp.v
	$(call expect_failure,clamp,$(BAD)/clamp/xprop/eoc_xprop_isolated_tb.quadrant1.done OWN=$(BAD)/clamp TOP_NETLIST=$(BAD)/clamp.v,^ERROR at .*mx_ready)
	@python3 scripts/bad_netlist.py --recell 'u_clamp_3\.gate\[0\]\.u_and' sg13g2_or2_1 $(TOP_NETLIST) $(BAD)/clamp3.v
	$(call expect_failure,clamp3,$(BAD)/clamp3/xprop/eoc_xprop_isolated_tb.quadrant3.done OWN=$(BAD)/clamp3 TOP_NETLIST=$(BAD)/clamp3.v,^ERROR at .*mx_ready)
	@python3 scripts/bad_netlist.py --cell sg13g2_a21oi_1 --swap '\S+' A1 B1 $(QUADRANT_NETLIST) $(BAD)/swap.v
	$(call expect_failure,swap,equivalence-quadrant OWN=$(BAD)/swap QUADRANT_NETLIST=$(BAD)/swap.v,EQUIVALENCE $(QUADRANT) FAIL: exit 1)
	@klayout -zz -r scripts/antenna_bad.py -rd output=$(BAD)/antenna.gds > $(BAD)/antenna_gds.log 2>&1 || { tail -5 $(BAD)/antenna_gds.log; exit 1; }
	$(call expect_failure,antenna,antenna-strict OWN=$(BAD)/antenna ANTENNA_GDS=$(BAD)/antenna.gds ANTENNA_TOP=antenna_bad,^ANTENNA STRICT FAIL: [0-9]+ markers)
	@sed -e 's|u_clamp_$$quadrant/enable|isolation\\[$$quadrant\\]|' -e 's/-isolation_sense low/-isolation_sense high/' $(UPF_FILE) > $(BAD)/isolation.upf
	$(call expect_failure,upf,upf-isolation OWN=$(BAD)/upf UPF_FILE=$(BAD)/isolation.upf,^UPF ISOLATION FAIL)
	$(call expect_failure,correlation,$(BAD)/correlation/func_setup.check OWN=$(BAD) CORRELATE_SIGNOFF=$(BAD)/no_signoff,^CORRELATION func setup FAIL: no sign-off report)
