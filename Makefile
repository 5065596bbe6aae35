DESIGN_JSON ?= design.json
BUILD := build/flow
STACK := build/stack
KIT := $(FLOW_HOME)/platforms/asap7
LIBS := $(STACK)/lib

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -threads 8 -exit
export QT_QPA_PLATFORM := offscreen

STAGE_ENV = STACK_DIR=$(STACK) LIB_DIR=$(LIBS) FLOW_DIR=$(BUILD) FLOW_SCRIPTS=flow CONSTRAINTS_DIR=constraints

# a stage reruns only when the md5 of its inputs changes
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage with its own log and wall time
define run_stage
	@mkdir -p $(@D)
	@echo "== $(notdir $(@D))"
	@start=$$(date +%s); \
	$(1) > $(@D)/log.txt 2>&1; status=$$?; \
	echo "runtime $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(@D)/log.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(@D)/log.txt; exit $$status; fi
endef

.PHONY: stack synth floorplan global_place place cts global_route detail_route eco final gds views ci-flow check-floorplan check-floorplan-selftest check-stack check-stack-selftest FORCE

# reduced metal stack
KIT_VIEWS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules
LIB_SOURCES := $(foreach corner,SS FF TT,$(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(corner)_nldm_2*.lib.gz)) $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib)) $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_220122.lib.gz)) \
	$(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib

$(STACK)/inputs.md5: flow/stack.tcl scripts/check_stack.tcl $(KIT_VIEWS) $(LIB_SOURCES) FORCE
	$(content_stamp)

$(STACK)/done: $(STACK)/inputs.md5
	@mkdir -p $(LIBS)
	tclsh flow/stack.tcl $(STACK)
	@for lib in $(LIB_SOURCES); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(LIBS)/$$(basename $$lib .gz) ;; *) cp $$lib $(LIBS)/ ;; esac; \
	done
	tclsh scripts/check_stack.tcl -lef $(STACK)/asap7_tech_m7.lef -lyt $(STACK)/asap7_m7.lyt -rc $(STACK)/setRC_m7.tcl -rcx $(STACK)/rcx_m7.rules
	@# the stamp holds the derived files' md5, so later stages rerun when the stack's content changes
	@md5sum $(STACK)/asap7_tech_m7.lef $(STACK)/asap7_m7.lyt $(STACK)/setRC_m7.tcl $(STACK)/rcx_m7.rules > $@

stack: $(STACK)/done

check-stack: $(STACK)/done
	tclsh scripts/check_stack.tcl -lef $(STACK)/asap7_tech_m7.lef -lyt $(STACK)/asap7_m7.lyt -rc $(STACK)/setRC_m7.tcl -rcx $(STACK)/rcx_m7.rules

# the check must reject the kit's own views
check-stack-selftest:
	@if tclsh scripts/check_stack.tcl -lef $(KIT)/lef/asap7_tech_1x_201209.lef -lyt $(KIT)/KLayout/asap7.lyt -rc $(KIT)/setRC.tcl -rcx $(KIT)/rcx_patterns.rules; then \
	  echo "check-stack-selftest: the unreduced kit passed"; exit 1; \
	else echo "check-stack-selftest: the unreduced kit is rejected, as expected"; fi

# synthesis
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

$(BUILD)/synth/inputs.md5: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(STACK)/done FORCE
	$(content_stamp)

$(BUILD)/synth/chondrite_ofe.v: $(BUILD)/synth/inputs.md5
	$(call run_stage,STAGE_DIR=$(@D) LIB_DIR=$(LIBS) DESIGN_JSON=$(DESIGN_JSON) $(YOSYS) -c flow/synth.tcl)
	@cat $(@D)/units.txt

synth: $(BUILD)/synth/chondrite_ofe.v

# floorplan, pins, taps, power grid and scan flops
$(BUILD)/floorplan/inputs.md5: $(BUILD)/synth/chondrite_ofe.v flow/floorplan.tcl flow/setup.tcl constraints/func.sdc $(STACK)/done FORCE
	$(content_stamp)

$(BUILD)/floorplan/chondrite_ofe.odb: $(BUILD)/floorplan/inputs.md5
	$(call run_stage,$(STAGE_ENV) STAGE_DIR=$(@D) SYNTH_NETLIST=$(BUILD)/synth/chondrite_ofe.v $(OPENROAD) flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan/chondrite_ofe.odb

# global placement and scan stitching
$(BUILD)/global_place/inputs.md5: $(BUILD)/floorplan/chondrite_ofe.odb flow/global_place.tcl flow/setup.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/global_place/chondrite_ofe.odb: $(BUILD)/global_place/inputs.md5
	$(call run_stage,$(STAGE_ENV) STAGE_DIR=$(@D) FLOORPLAN_DB=$(BUILD)/floorplan/chondrite_ofe.odb $(OPENROAD) flow/global_place.tcl)
	@cat $(@D)/timing.txt

global_place: $(BUILD)/global_place/chondrite_ofe.odb

# detailed placement and repair
$(BUILD)/place/inputs.md5: $(BUILD)/global_place/chondrite_ofe.odb flow/place.tcl flow/setup.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/place/chondrite_ofe.odb: $(BUILD)/place/inputs.md5
	$(call run_stage,$(STAGE_ENV) STAGE_DIR=$(@D) GLOBAL_PLACE_DB=$(BUILD)/global_place/chondrite_ofe.odb $(OPENROAD) flow/place.tcl)
	@cat $(@D)/timing.txt $(@D)/cells.txt

place: $(BUILD)/place/chondrite_ofe.odb

# clock tree, repair in func, then hold repair of the shift paths
$(BUILD)/cts/inputs.md5: $(BUILD)/place/chondrite_ofe.odb flow/cts.tcl flow/cts_shift.tcl flow/backend.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(BUILD)/cts/chondrite_ofe.odb: $(BUILD)/cts/inputs.md5
	$(call run_stage,{ export $(STAGE_ENV) STAGE_DIR=$(@D) PLACE_DB=$(BUILD)/place/chondrite_ofe.odb; $(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/cts_shift.tcl; })
	@cat $(@D)/clock_tree.txt $(@D)/timing_func.txt $(@D)/timing_shift.txt

cts: $(BUILD)/cts/chondrite_ofe.odb

# global route
$(BUILD)/global_route/inputs.md5: $(BUILD)/cts/chondrite_ofe.odb flow/global_route.tcl flow/setup.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/global_route/chondrite_ofe.odb: $(BUILD)/global_route/inputs.md5
	$(call run_stage,$(STAGE_ENV) STAGE_DIR=$(@D) CTS_DB=$(BUILD)/cts/chondrite_ofe.odb $(OPENROAD) flow/global_route.tcl)
	@cat $(@D)/timing.txt

global_route: $(BUILD)/global_route/chondrite_ofe.odb

# detailed route
$(BUILD)/detail_route/inputs.md5: $(BUILD)/global_route/chondrite_ofe.odb flow/detail_route.tcl flow/setup.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(BUILD)/detail_route/chondrite_ofe.odb: $(BUILD)/detail_route/inputs.md5
	$(call run_stage,$(STAGE_ENV) STAGE_DIR=$(@D) GLOBAL_ROUTE_DB=$(BUILD)/global_route/chondrite_ofe.odb $(OPENROAD) flow/detail_route.tcl)
	@cat $(@D)/drc_count.txt $(@D)/timing.txt

detail_route: $(BUILD)/detail_route/chondrite_ofe.odb

# timing repair on the routed database with extracted parasitics, functional mode first, then shift
$(BUILD)/eco/inputs.md5: $(BUILD)/detail_route/chondrite_ofe.odb flow/eco.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(BUILD)/eco/chondrite_ofe.odb: $(BUILD)/eco/inputs.md5
	$(call run_stage,{ export $(STAGE_ENV) STAGE_DIR=$(@D); \
	  ECO_MODE=func ECO_DB=$(BUILD)/detail_route/chondrite_ofe.odb ECO_SPEF=$(BUILD)/detail_route/chondrite_ofe.spef $(OPENROAD) flow/eco.tcl && \
	  ECO_MODE=shift ECO_DB=$(@D)/chondrite_ofe_func.odb ECO_SPEF=$(@D)/chondrite_ofe_func.spef $(OPENROAD) flow/eco.tcl && \
	  cp $(@D)/chondrite_ofe_shift.odb $(@D)/chondrite_ofe.odb && cp $(@D)/chondrite_ofe_shift.spef $(@D)/chondrite_ofe.spef; })
	@cat $(@D)/drc_count_func.txt $(@D)/timing_func_after.txt $(@D)/drc_count_shift.txt $(@D)/timing_shift_after.txt

eco: $(BUILD)/eco/chondrite_ofe.odb

# fill, final database, def and netlist
$(BUILD)/final/inputs.md5: $(BUILD)/eco/chondrite_ofe.odb flow/final.tcl flow/setup.tcl FORCE
	$(content_stamp)

$(BUILD)/final/chondrite_ofe.odb: $(BUILD)/final/inputs.md5
	$(call run_stage,$(STAGE_ENV) STAGE_DIR=$(@D) DETAIL_ROUTE_DB=$(BUILD)/eco/chondrite_ofe.odb $(OPENROAD) flow/final.tcl)

# gds, with the kit's cell layouts merged; the srams have none and stay black boxes
CELL_LEFS := $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD)/final/chondrite_ofe.gds: $(BUILD)/final/chondrite_ofe.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --lyt $(STACK)/asap7_m7.lyt --tech-copy $(@D)/asap7_m7_run.lyt \
	  --lef $(abspath $(STACK)/asap7_tech_m7.lef) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --black-box 'fakeram_.*' \
	  --def $(@D)/chondrite_ofe.def --top chondrite_ofe --out $@

final: $(BUILD)/final/chondrite_ofe.odb
gds: $(BUILD)/final/chondrite_ofe.gds

# hand-off views: abstract with m7 on top, a timing model for each corner, netlist, parasitics, constraints and gds
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
$(VIEWS)/inputs.md5: $(BUILD)/final/chondrite_ofe.odb $(BUILD)/eco/chondrite_ofe.spef flow/views.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(VIEWS)/done: $(VIEWS)/inputs.md5 $(BUILD)/final/chondrite_ofe.gds
	@for corner in $(VIEW_CORNERS); do \
	  echo "== views $$corner"; \
	  STAGE_DIR=$(@D) VIEW_CORNER=$$corner LIB_DIR=$(LIBS) CONSTRAINTS_DIR=constraints FINAL_DB=$(BUILD)/final/chondrite_ofe.odb \
	    SPEF=$(BUILD)/eco/chondrite_ofe.spef $(OPENROAD) flow/views.tcl > $(@D)/log_$$corner.txt 2>&1 || { tail -20 $(@D)/log_$$corner.txt; exit 1; }; \
	done
	cp $(BUILD)/final/chondrite_ofe.v $(BUILD)/final/chondrite_ofe.gds $(BUILD)/eco/chondrite_ofe.spef constraints/func.sdc constraints/shift.sdc $(@D)/
	@touch $@

views: $(VIEWS)/done

# floorplan and scan targets
CHECK_DB ?= $(BUILD)/place/chondrite_ofe.odb
CHECK_STAGE ?= place

check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

# the check must reject a copy with a mirrored macro and a moved pin
check-floorplan-selftest: $(BUILD)/global_place/chondrite_ofe.odb
	@mkdir -p $(BUILD)/selftest
	BROKEN_SOURCE=$(BUILD)/global_place/chondrite_ofe.odb BROKEN_DB=$(BUILD)/selftest/broken.odb $(OPENROAD) scripts/break_floorplan.tcl
	@if CHECK_DB=$(BUILD)/selftest/broken.odb CHECK_STAGE=global_place $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/selftest/log.txt 2>&1; then \
	  cat $(BUILD)/selftest/log.txt; echo "check-floorplan-selftest: the broken copy passed"; exit 1; \
	else grep "check_floorplan:" $(BUILD)/selftest/log.txt; echo "check-floorplan-selftest: the broken copy is rejected, as expected"; fi

# feed points for the static drop analysis, generated by the floorplan stage at the frozen outline
POWER_SOURCES := signoff/chondrite_ofe.power.toml
.PHONY: power-sources check-power-sources check-power-sources-selftest
power-sources: $(BUILD)/floorplan/chondrite_ofe.odb
	cp $(BUILD)/floorplan/power_sources.toml $(POWER_SOURCES)

check-power-sources: $(BUILD)/floorplan/chondrite_ofe.odb
	@if cmp -s $(BUILD)/floorplan/power_sources.toml $(POWER_SOURCES); then \
	  echo "check-power-sources: $(POWER_SOURCES) equals the floorplan's feed points"; \
	else echo "check-power-sources: $(POWER_SOURCES) differs from the floorplan's feed points (make power-sources)"; exit 1; fi

# the comparison must reject a copy with one point moved
check-power-sources-selftest: $(BUILD)/floorplan/chondrite_ofe.odb
	@mkdir -p $(BUILD)/selftest
	@sed '0,/"M7", /s//"M7", 1/' $(POWER_SOURCES) > $(BUILD)/selftest/power_sources.toml
	@if $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=$(BUILD)/selftest/power_sources.toml > $(BUILD)/selftest/power_sources.log 2>&1; then \
	  echo "check-power-sources-selftest: the moved point passed"; exit 1; \
	else echo "check-power-sources-selftest: the moved point is rejected, as expected"; fi

# targets that sign-off does not measure
FINAL_DB ?= $(BUILD)/final/chondrite_ofe.odb
FINAL_GDS ?= $(BUILD)/final/chondrite_ofe.gds
CLOCK_DB ?= $(BUILD)/final/chondrite_ofe.odb
CLOCK_SPEF ?= $(BUILD)/eco/chondrite_ofe.spef
SELFTEST := $(BUILD)/selftest
CHECK_ENV = $(STAGE_ENV) CLOCK_SKEW_LIMIT_PS=100 CLOCK_INSERTION_LIMIT_PS=400 UTILIZATION_TARGET=50 UTILIZATION_TOLERANCE=1

.PHONY: check-straps check-straps-selftest check-top-layers check-top-layers-selftest check-slvt check-slvt-selftest
.PHONY: check-utilization check-utilization-selftest check-clock-tree check-clock-tree-selftest check-layout check-layout-selftest

check-straps:
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_straps.tcl

check-top-layers:
	$(PYTHON_EXE) scripts/check_top_layers.py --kit-lyt $(KIT)/KLayout/asap7.lyt --gds $(FINAL_GDS)

check-slvt:
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_slvt.tcl

# the starting utilization is set by the floorplan, before scan, repair and the tree add cells
check-utilization:
	$(CHECK_ENV) CHECK_DB=$(BUILD)/floorplan/chondrite_ofe.odb $(OPENROAD) scripts/check_utilization.tcl

check-clock-tree:
	$(CHECK_ENV) CHECK_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) $(OPENROAD) scripts/check_clock_tree.tcl

check-layout: check-straps check-top-layers check-slvt check-utilization check-clock-tree

# each check must reject a broken copy of its input
define expect_failure
	@if $(1) > $(SELFTEST)/$(2).txt 2>&1; then \
	  cat $(SELFTEST)/$(2).txt; echo "$(2)-selftest: the broken copy passed"; exit 1; \
	else grep -E "PASS|FAIL" $(SELFTEST)/$(2).txt; echo "$(2)-selftest: the broken copy is rejected, as expected"; fi
endef

check-straps-selftest:
	@mkdir -p $(SELFTEST)
	BROKEN_SOURCE=$(FINAL_DB) BROKEN_DB=$(SELFTEST)/straps.odb $(OPENROAD) scripts/break_straps.tcl > $(SELFTEST)/break_straps.txt 2>&1
	$(call expect_failure,CHECK_DB=$(SELFTEST)/straps.odb $(OPENROAD) scripts/check_straps.tcl,check-straps)

check-top-layers-selftest:
	@mkdir -p $(SELFTEST)
	$(PYTHON_EXE) scripts/break_top_layers.py $(FINAL_GDS) $(SELFTEST)/top_layers.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/check_top_layers.py --kit-lyt $(KIT)/KLayout/asap7.lyt --gds $(SELFTEST)/top_layers.gds,check-top-layers)

check-slvt-selftest:
	@mkdir -p $(SELFTEST)
	BROKEN_SOURCE=$(FINAL_DB) BROKEN_DB=$(SELFTEST)/slvt.odb $(OPENROAD) scripts/break_slvt.tcl > $(SELFTEST)/break_slvt.txt 2>&1
	$(call expect_failure,CHECK_DB=$(SELFTEST)/slvt.odb $(OPENROAD) scripts/check_slvt.tcl,check-slvt)

check-utilization-selftest:
	@mkdir -p $(SELFTEST)
	BROKEN_SOURCE=$(BUILD)/floorplan/chondrite_ofe.odb BROKEN_DB=$(SELFTEST)/utilization.odb $(OPENROAD) scripts/break_utilization.tcl > $(SELFTEST)/break_utilization.txt 2>&1
	$(call expect_failure,$(CHECK_ENV) CHECK_DB=$(SELFTEST)/utilization.odb $(OPENROAD) scripts/check_utilization.tcl,check-utilization)

check-clock-tree-selftest:
	@mkdir -p $(SELFTEST)
	BROKEN_SOURCE=$(CLOCK_DB) BROKEN_DB=$(SELFTEST)/clock_tree.odb $(OPENROAD) scripts/break_clock_tree.tcl > $(SELFTEST)/break_clock_tree.txt 2>&1
	$(call expect_failure,$(CHECK_ENV) CHECK_DB=$(SELFTEST)/clock_tree.odb $(OPENROAD) scripts/check_clock_tree.tcl,check-clock-tree)

check-layout-selftest: check-straps-selftest check-top-layers-selftest check-slvt-selftest check-utilization-selftest check-clock-tree-selftest

# continuous integration, through global placement
ci-flow: check-stack-selftest global_place
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/global_place/chondrite_ofe.odb CHECK_STAGE=global_place
	$(MAKE) check-floorplan-selftest

# continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# four-state reset simulation, and its run on a copy without the flow_valid reset
.PHONY: check-reset-x check-reset-x-selftest
check-reset-x:
	bash scripts/check_reset_x.sh

check-reset-x-selftest:
	@mkdir -p build/reset_x
	@if bash scripts/check_reset_x.sh --broken > build/reset_x/selftest.log 2>&1; then \
	  echo "check-reset-x-selftest: the broken copy passed"; exit 1; \
	else echo "check-reset-x-selftest: the broken copy is rejected, as expected"; fi

# scan shift through every chain, and its run on a copy with a broken chain
SCAN_DB ?= $(BUILD)/place/chondrite_ofe.odb
.PHONY: check-scan-shift check-scan-shift-selftest
check-scan-shift:
	bash scripts/check_scan_shift.sh $(SCAN_DB) $(BUILD)/global_place/scan_chains.txt

check-scan-shift-selftest:
	@mkdir -p build/scan_shift
	@if bash scripts/check_scan_shift.sh $(SCAN_DB) $(BUILD)/global_place/scan_chains.txt --broken > build/scan_shift/selftest.log 2>&1; then \
	  echo "check-scan-shift-selftest: the broken copy passed"; exit 1; \
	else echo "check-scan-shift-selftest: the broken copy is rejected, as expected"; fi

# full sign-off, outside ci: takes hours
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
