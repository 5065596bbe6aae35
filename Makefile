# level: chondrite_ofe (three paths, released) or chondrite_ofe_p4 (four paths), each with its own build folder
LEVEL ?= chondrite_ofe
ifeq ($(LEVEL),chondrite_ofe)
DESIGN_JSON := design.json
BUILD := build/flow
CLOCK_INSERTION_LIMIT_PS := 280
else ifeq ($(LEVEL),chondrite_ofe_p4)
DESIGN_JSON := designs/chondrite_ofe_p4.json
BUILD := build/flow_p4
CLOCK_INSERTION_LIMIT_PS := 300
else
$(error LEVEL is chondrite_ofe or chondrite_ofe_p4, not $(LEVEL))
endif
CONFIG := signoff/$(LEVEL).toml
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
LEVEL_CLOCK := flow/levels/$(LEVEL)_clock.tcl
STACK := build/stack
KIT := $(FLOW_HOME)/platforms/asap7
LIBS := $(STACK)/lib

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -threads 8 -exit
export QT_QPA_PLATFORM := offscreen

STAGE_ENV = STACK_DIR=$(STACK) LIB_DIR=$(LIBS) FLOW_DIR=$(BUILD) FLOW_SCRIPTS=flow CONSTRAINTS_DIR=constraints LEVEL_SETTINGS=$(LEVEL_SETTINGS) LEVEL_CLOCK=$(LEVEL_CLOCK)

# a stage reruns only when the md5 of its inputs changes
# the new stamp has a name of its own, so that two levels built side by side can share the stack's
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; md5sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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

.PHONY: stack synth floorplan global_place place cts global_route detail_route eco recheck final gds views ci-flow check-floorplan check-floorplan-selftest check-stack check-stack-selftest FORCE

# reduced metal stack
KIT_VIEWS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules
LIB_SOURCES := $(foreach corner,SS FF TT,$(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(corner)_nldm_2*.lib.gz)) $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib)) $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_220122.lib.gz)) \
	$(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib

STACK_LEF := $(STACK)/asap7_tech_m7.lef
STACK_LYT := $(STACK)/asap7_m7.lyt
STACK_RC := $(STACK)/setRC_m7.tcl
STACK_RCX := $(STACK)/rcx_m7.rules
check_stack = tclsh scripts/check_stack.tcl -lef $(1) -lyt $(2) -rc $(3) -rcx $(4)

$(STACK)/inputs.md5: flow/stack.tcl scripts/check_stack.tcl $(KIT_VIEWS) $(LIB_SOURCES) FORCE
	$(content_stamp)

$(STACK)/done: $(STACK)/inputs.md5
	@mkdir -p $(LIBS)
	tclsh flow/stack.tcl $(STACK)
	@for lib in $(LIB_SOURCES); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(LIBS)/$$(basename $$lib .gz) ;; *) cp $$lib $(LIBS)/ ;; esac; \
	done
	$(call check_stack,$(STACK_LEF),$(STACK_LYT),$(STACK_RC),$(STACK_RCX))
	@# the stamp holds the derived files' md5, so later stages rerun when the stack's content changes
	@md5sum $(STACK_LEF) $(STACK_LYT) $(STACK_RC) $(STACK_RCX) > $@

stack: $(STACK)/done

check-stack: $(STACK)/done
	$(call check_stack,$(STACK_LEF),$(STACK_LYT),$(STACK_RC),$(STACK_RCX))

# one kit view at a time among the derived ones, which must fail in that view's own section
define reject_kit_view
	@mkdir -p $(STACK)/selftest
	@$(2) > $(STACK)/selftest/$(1).txt 2>&1; status=$$?; \
	awk 'NR <= 10 || /^check_stack: FAIL/' $(STACK)/selftest/$(1).txt; \
	if [ $$status -eq 1 ] && grep -q '^check_stack: $(1): ' $(STACK)/selftest/$(1).txt; then \
	  echo "check-stack-selftest: the kit's $(1) view is rejected, as expected"; \
	else echo "check-stack-selftest: the kit's $(1) view was not rejected by its own section (exit $$status)"; exit 1; fi
endef

check-stack-selftest: $(STACK)/done
	$(call check_stack,$(STACK_LEF),$(STACK_LYT),$(STACK_RC),$(STACK_RCX))
	$(call reject_kit_view,lef,$(call check_stack,$(KIT)/lef/asap7_tech_1x_201209.lef,$(STACK_LYT),$(STACK_RC),$(STACK_RCX)))
	$(call reject_kit_view,lyt,$(call check_stack,$(STACK_LEF),$(KIT)/KLayout/asap7.lyt,$(STACK_RC),$(STACK_RCX)))
	$(call reject_kit_view,rc,$(call check_stack,$(STACK_LEF),$(STACK_LYT),$(KIT)/setRC.tcl,$(STACK_RCX)))
	$(call reject_kit_view,rcx,$(call check_stack,$(STACK_LEF),$(STACK_LYT),$(STACK_RC),$(KIT)/rcx_patterns.rules))

# synthesis
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

$(BUILD)/synth/inputs.md5: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(STACK)/done FORCE
	$(content_stamp)

$(BUILD)/synth/chondrite_ofe.v: $(BUILD)/synth/inputs.md5
	$(call run_stage,STAGE_DIR=$(@D) LIB_DIR=$(LIBS) DESIGN_JSON=$(DESIGN_JSON) $(YOSYS) -c flow/synth.tcl)
	@cat $(@D)/units.txt

synth: $(BUILD)/synth/chondrite_ofe.v

# floorplan, pins, taps, power grid and scan flops
$(BUILD)/floorplan/inputs.md5: $(BUILD)/synth/chondrite_ofe.v flow/floorplan.tcl $(LEVEL_SETTINGS) flow/setup.tcl constraints/func.sdc $(STACK)/done FORCE
	$(content_stamp)

$(BUILD)/floorplan/chondrite_ofe.odb: $(BUILD)/floorplan/inputs.md5
	$(call run_stage,$(STAGE_ENV) STAGE_DIR=$(@D) SYNTH_NETLIST=$(BUILD)/synth/chondrite_ofe.v $(OPENROAD) flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan/chondrite_ofe.odb

# global placement and scan stitching
$(BUILD)/global_place/inputs.md5: $(BUILD)/floorplan/chondrite_ofe.odb flow/global_place.tcl $(LEVEL_SETTINGS) flow/setup.tcl constraints/func.sdc FORCE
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
$(BUILD)/cts/inputs.md5: $(BUILD)/place/chondrite_ofe.odb flow/cts.tcl flow/cts_shift.tcl flow/backend.tcl $(LEVEL_CLOCK) flow/setup.tcl constraints/func.sdc constraints/shift.sdc FORCE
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

# one repair pass: mode, pass name, database and parasitics. a pass whose route stopped on a pin without an access point
# leaves with code 3 and is routed again in a new process from the database that it wrote, up to ten times in all
define eco_pass
ECO_MODE=$(1) ECO_PASS=$(2) ECO_DB=$(3) ECO_SPEF=$(4) $(OPENROAD) flow/eco.tcl; code=$$?; attempt=1; \
	  while [ $$code -eq 3 ] && [ $$attempt -lt 10 ]; do attempt=$$((attempt + 1)); \
	    ECO_MODE=$(1) ECO_PASS=$(2) ECO_DB=$(@D)/chondrite_ofe_$(2)_retry.odb ECO_SPEF=$(4) ECO_ROUTE_ONLY=1 $(OPENROAD) flow/eco.tcl; code=$$?; \
	  done; [ $$code -eq 0 ]
endef

# timing repair on the routed database with extracted parasitics, functional mode first, then shift
$(BUILD)/eco/inputs.md5: $(BUILD)/detail_route/chondrite_ofe.odb flow/eco.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(BUILD)/eco/chondrite_ofe.odb: $(BUILD)/eco/inputs.md5
	$(call run_stage,{ export $(STAGE_ENV) STAGE_DIR=$(@D); \
	  { $(call eco_pass,func,func,$(BUILD)/detail_route/chondrite_ofe.odb,$(BUILD)/detail_route/chondrite_ofe.spef); } && \
	  { $(call eco_pass,shift,shift,$(@D)/chondrite_ofe_func.odb,$(@D)/chondrite_ofe_func.spef); } && \
	  cp $(@D)/chondrite_ofe_shift.odb $(@D)/chondrite_ofe.odb && cp $(@D)/chondrite_ofe_shift.spef $(@D)/chondrite_ofe.spef; })
	@cat $(@D)/drc_count_func.txt $(@D)/timing_func_after.txt $(@D)/drc_count_shift.txt $(@D)/timing_shift_after.txt

eco: $(BUILD)/eco/chondrite_ofe.odb

# a last pass of each mode on the repaired database, whose own extraction shows what the earlier passes' new cells
# cost once routed (run 11: -16.2 ps at SS after a functional pass that estimated +5.0; run 15: shift hold at FF
# +3.8 ps after a shift pass that estimated +10.0)
$(BUILD)/recheck/inputs.md5: $(BUILD)/eco/chondrite_ofe.odb flow/eco.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(BUILD)/recheck/chondrite_ofe.odb: $(BUILD)/recheck/inputs.md5
	$(call run_stage,{ export $(STAGE_ENV) STAGE_DIR=$(@D); \
	  { $(call eco_pass,func,recheck,$(BUILD)/eco/chondrite_ofe.odb,$(BUILD)/eco/chondrite_ofe.spef); } && \
	  { $(call eco_pass,shift,recheck_shift,$(@D)/chondrite_ofe_recheck.odb,$(@D)/chondrite_ofe_recheck.spef); } && \
	  cp $(@D)/chondrite_ofe_recheck_shift.odb $(@D)/chondrite_ofe.odb && cp $(@D)/chondrite_ofe_recheck_shift.spef $(@D)/chondrite_ofe.spef; })
	@cat $(@D)/drc_count_recheck.txt $(@D)/timing_recheck_after.txt $(@D)/drc_count_recheck_shift.txt $(@D)/timing_recheck_shift_after.txt

recheck: $(BUILD)/recheck/chondrite_ofe.odb

# fill, final database, def and netlist
$(BUILD)/final/inputs.md5: $(BUILD)/recheck/chondrite_ofe.odb flow/final.tcl flow/setup.tcl FORCE
	$(content_stamp)

$(BUILD)/final/chondrite_ofe.odb: $(BUILD)/final/inputs.md5
	$(call run_stage,$(STAGE_ENV) STAGE_DIR=$(@D) DETAIL_ROUTE_DB=$(BUILD)/recheck/chondrite_ofe.odb $(OPENROAD) flow/final.tcl)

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

# hand-off views: abstract with m7 on top, a timing model and parasitics for each corner, netlist, resolved constraints and gds
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_ENV = STAGE_DIR=$(VIEWS) LIB_DIR=$(LIBS) CONSTRAINTS_DIR=constraints FINAL_DB=$(BUILD)/final/chondrite_ofe.odb SPEF=$(BUILD)/recheck/chondrite_ofe.spef

$(VIEWS)/inputs.md5: $(BUILD)/final/chondrite_ofe.odb $(BUILD)/recheck/chondrite_ofe.spef flow/views.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(VIEWS)/done: $(VIEWS)/inputs.md5 $(BUILD)/final/chondrite_ofe.gds
	@rm -f $(@D)/*.lib $(@D)/*.lef $(@D)/*.sdc $(@D)/*.spef $(@D)/*.txt $(@D)/*.v $(@D)/*.gds
	@for corner in $(VIEW_CORNERS); do \
	  echo "== views $$corner"; \
	  $(VIEW_ENV) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(@D)/log_$$corner.txt 2>&1 || { tail -20 $(@D)/log_$$corner.txt; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "== views $$mode.sdc"; \
	  $(VIEW_ENV) VIEW_CORNER=ss VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(@D)/log_$$mode.txt 2>&1 || { tail -20 $(@D)/log_$$mode.txt; exit 1; }; \
	done
	cp $(BUILD)/final/chondrite_ofe.v $(BUILD)/final/chondrite_ofe.gds $(@D)/
	@# the kit has one set of extraction rules, so each corner gets the same parasitics under its own name
	for corner in $(VIEW_CORNERS); do cp $(BUILD)/recheck/chondrite_ofe.spef $(@D)/chondrite_ofe_$$corner.spef; done
	@touch $@

views: $(VIEWS)/done

# each view loaded as the soc would load it
.PHONY: check-views check-views-selftest
VIEW_CHECKS := $(BUILD)/check_views
VIEW_CHECK_ENV = STACK_DIR=$(STACK) LIB_DIR=$(LIBS) SITE_LEF=$(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	DRIVER_LIB=$(LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib SIGNOFF_FACTS=build/signoff/$(LEVEL)/timing/func/SS/sta.tsv

check-views: $(VIEWS)/done
	@rm -rf $(VIEW_CHECKS)
	@failed=0; \
	$(VIEW_CHECK_ENV) VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEW_CHECKS) VIEW_CHECK=abstract $(OPENROAD) scripts/check_views.tcl || failed=1; \
	for mode in func shift; do \
	  $(VIEW_CHECK_ENV) VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEW_CHECKS) VIEW_CHECK=sdc VIEW_MODE=$$mode $(OPENROAD) scripts/check_views.tcl || failed=1; \
	done; \
	$(PYTHON_EXE) scripts/check_views.py --gds $(VIEWS)/chondrite_ofe.gds --kit-lyt $(KIT)/KLayout/asap7.lyt --lyp $(STACK)/asap7.lyp --report $(VIEW_CHECKS)/gds.txt || failed=1; \
	cat $(VIEW_CHECKS)/abstract.txt $(VIEW_CHECKS)/sdc_func.txt $(VIEW_CHECKS)/sdc_shift.txt $(VIEW_CHECKS)/gds.txt > $(VIEW_CHECKS)/report.txt || failed=1; \
	exit $$failed

# the check must reject an abstract without flow_ready, a shift.sdc that names scan_in[16] and models without their input margin, each by its own rule
# the compared inputs (the check's budget list) whose setup margin in the ss model exceeds 24 ps: with the check's
# window of -5 to +19 ps on an input, a model without that margin must fail there whatever its nominal difference. the
# list follows the build (run 14: cand_data[899] had 7.5 ps and was missed), and an empty one fails the self-test.
MARGIN_COMPARED := cand_valid cand_data[0] cand_data[450] cand_data[899] flow_ready hresetn hsel hwdata[0]
MARGIN_LIMIT_PS := 24

check-views-selftest: $(VIEWS)/done
	@rm -rf $(BUILD)/selftest/views $(BUILD)/selftest/check_views $(BUILD)/selftest/views_nominal $(BUILD)/selftest/check_views_nominal
	tclsh scripts/break_views.tcl $(VIEWS) $(BUILD)/selftest/views
	@if $(VIEW_CHECK_ENV) VIEWS_DIR=$(BUILD)/selftest/views CHECK_DIR=$(BUILD)/selftest/check_views VIEW_CHECK=abstract \
	  $(OPENROAD) scripts/check_views.tcl > $(BUILD)/selftest/check_views_abstract.log 2>&1; then \
	  echo "check-views-selftest: the abstract without flow_ready passed"; exit 1; fi
	@grep "check_views: FAIL pins: flow_ready " $(BUILD)/selftest/check_views_abstract.log || { tail -5 $(BUILD)/selftest/check_views_abstract.log; \
	  echo "check-views-selftest: no failure for the missing flow_ready pin"; exit 1; }
	@if $(VIEW_CHECK_ENV) VIEWS_DIR=$(BUILD)/selftest/views CHECK_DIR=$(BUILD)/selftest/check_views VIEW_CHECK=sdc VIEW_MODE=shift \
	  $(OPENROAD) scripts/check_views.tcl > $(BUILD)/selftest/check_views_sdc.log 2>&1; then \
	  echo "check-views-selftest: the shift constraints with scan_in[16] passed"; exit 1; fi
	@grep "check_views: FAIL shift: .*scan_in\[16\]" $(BUILD)/selftest/check_views_sdc.log || { tail -5 $(BUILD)/selftest/check_views_sdc.log; \
	  echo "check-views-selftest: no failure for the missing port"; exit 1; }
	tclsh scripts/break_views.tcl $(VIEWS) $(BUILD)/selftest/views_nominal margin
	@if $(VIEW_CHECK_ENV) VIEWS_DIR=$(BUILD)/selftest/views_nominal CHECK_DIR=$(BUILD)/selftest/check_views_nominal VIEW_CHECK=abstract \
	  $(OPENROAD) scripts/check_views.tcl > $(BUILD)/selftest/check_views_margin.log 2>&1; then \
	  echo "check-views-selftest: the model without its input margin passed"; exit 1; fi
	@ports=`awk -v limit=$(MARGIN_LIMIT_PS) -v compared="$(MARGIN_COMPARED)" 'BEGIN { n = split(compared, list, " "); for (i = 1; i <= n; i++) wanted[list[i]] = 1 } \
	  NR > 1 && ($$1 in wanted) && $$2 > limit { print $$1 }' $(VIEWS)/ocv_margin_ss.txt`; \
	if [ -z "$$ports" ]; then echo "check-views-selftest: no compared input has a setup margin over $(MARGIN_LIMIT_PS) ps in the ss model"; exit 1; fi; \
	echo "check-views-selftest: inputs whose margin exceeds the window: $$ports"; \
	for port in $$ports; do \
	  grep -F "check_views: FAIL timing: $$port differs from sign-off" $(BUILD)/selftest/check_views_margin.log || { tail -5 $(BUILD)/selftest/check_views_margin.log; \
	  echo "check-views-selftest: no timing failure at $$port without the margin"; exit 1; }; \
	done
	@echo "check-views-selftest: every broken view is rejected, as expected"

# floorplan and scan targets
CHECK_DB ?= $(BUILD)/place/chondrite_ofe.odb
CHECK_STAGE ?= place

check-floorplan:
	CHECK_LEVEL=$(LEVEL) CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

# the check must reject each break of the copy by its own rule, and a crash rejects nothing
FLOORPLAN_BREAKS := "u_path_ur keeps" "u_bank1_wide.u_macro is MY, not R0" "scan_out pins misplaced" "output queue flops lie more" "register file has" "is not 3:2 within a site"

check-floorplan-selftest: $(BUILD)/global_place/chondrite_ofe.odb
	@mkdir -p $(BUILD)/selftest
	BROKEN_SOURCE=$(BUILD)/global_place/chondrite_ofe.odb BROKEN_DB=$(BUILD)/selftest/broken.odb $(OPENROAD) scripts/break_floorplan.tcl
	@if CHECK_LEVEL=$(LEVEL) CHECK_DB=$(BUILD)/selftest/broken.odb CHECK_STAGE=global_place $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/selftest/log.txt 2>&1; then \
	  cat $(BUILD)/selftest/log.txt; echo "check-floorplan-selftest: the broken copy passed"; exit 1; fi
	@grep "check_floorplan: FAIL" $(BUILD)/selftest/log.txt
	@for miss in $(FLOORPLAN_BREAKS); do \
	  grep -q "check_floorplan: FAIL.*$$miss" $(BUILD)/selftest/log.txt || { tail -5 $(BUILD)/selftest/log.txt; echo "check-floorplan-selftest: no failure for \"$$miss\""; exit 1; }; \
	done
	@echo "check-floorplan-selftest: every break of the copy is rejected, as expected"

# cells by kind after each stage, for the run record
CELL_STAGES := floorplan global_place place cts/func cts global_route detail_route eco/chondrite_ofe_func eco recheck final
.PHONY: cell-report count-cells-selftest
cell-report:
	@rm -f $(BUILD)/cells_by_stage.txt
	@for stage in $(CELL_STAGES); do \
	  case $$stage in */*) db=$(BUILD)/$$stage.odb ;; *) db=$(BUILD)/$$stage/chondrite_ofe.odb ;; esac; \
	  CHECK_DB=$$db CELLS_OUT=$(BUILD)/cells_$$(echo $$stage | tr / _).txt $(OPENROAD) scripts/count_cells.tcl > /dev/null || { echo "cell-report: $$db not counted"; exit 1; }; \
	  echo "== $$stage" >> $(BUILD)/cells_by_stage.txt; cat $(BUILD)/cells_$$(echo $$stage | tr / _).txt >> $(BUILD)/cells_by_stage.txt; \
	done
	@cat $(BUILD)/cells_by_stage.txt

# a text file in place of a database must be rejected
count-cells-selftest:
	@mkdir -p $(BUILD)/selftest && echo "not a database" > $(BUILD)/selftest/not_a_database.odb
	@if CHECK_DB=$(BUILD)/selftest/not_a_database.odb $(OPENROAD) scripts/count_cells.tcl > $(BUILD)/selftest/count_cells.log 2>&1; then \
	  echo "count-cells-selftest: a bad database was read"; exit 1; \
	else echo "count-cells-selftest: a bad database is rejected, as expected"; fi

# hold cells by class on the final database, and a text file in its place must be rejected
.PHONY: hold-cells hold-cells-selftest
hold-cells: CHECK_DB = $(BUILD)/final/chondrite_ofe.odb
hold-cells:
	@CHECK_DB=$(CHECK_DB) CELLS_OUT=$(BUILD)/hold_cells.csv $(OPENROAD) scripts/hold_cells.tcl > $(BUILD)/hold_cells.txt 2>&1 || { \
	  grep "^hold_cells: FAIL" $(BUILD)/hold_cells.txt || tail -5 $(BUILD)/hold_cells.txt; echo "hold-cells: $(CHECK_DB) not classified"; exit 1; }
	@grep "^hold_cells:" $(BUILD)/hold_cells.txt

hold-cells-selftest:
	@mkdir -p $(SELFTEST) && echo "not a database" > $(SELFTEST)/not_a_database.odb
	@if CHECK_DB=$(SELFTEST)/not_a_database.odb $(OPENROAD) scripts/hold_cells.tcl > $(SELFTEST)/hold_cells.log 2>&1; then \
	  echo "hold-cells-selftest: a bad database was read"; exit 1; fi
	@grep "^hold_cells: FAIL" $(SELFTEST)/hold_cells.log || { tail -5 $(SELFTEST)/hold_cells.log; echo "hold-cells-selftest: no failure line"; exit 1; }
	@echo "hold-cells-selftest: a bad database is rejected, as expected"

# feed points for the static drop analysis, generated by the floorplan stage at the frozen outline
POWER_SOURCES := signoff/$(LEVEL).power.toml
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
CLOCK_SPEF ?= $(BUILD)/recheck/chondrite_ofe.spef
SELFTEST := $(BUILD)/selftest
CHECK_ENV = $(STAGE_ENV) CLOCK_SKEW_LIMIT_PS=60 CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) UTILIZATION_TARGET=50 UTILIZATION_TOLERANCE=1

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
	$(CHECK_ENV) CHECK_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) CLOCK_BRANCHES=$(BUILD)/clock_branches_checked.txt $(OPENROAD) scripts/check_clock_tree.tcl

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
.PHONY: ci print-build
print-build:
	@echo $(BUILD)

ci:
	bash scripts/ci.sh chondrite_ofe chondrite_ofe_p4

# four-state reset simulation, and its run on a copy without the flow_valid reset
.PHONY: check-reset-x check-reset-x-selftest
RESET_X_DIR := $(BUILD)/reset_x

check-reset-x:
	DESIGN_JSON=$(DESIGN_JSON) RESET_X_DIR=$(RESET_X_DIR) bash scripts/check_reset_x.sh

check-reset-x-selftest:
	@mkdir -p $(RESET_X_DIR)
	@if DESIGN_JSON=$(DESIGN_JSON) RESET_X_DIR=$(RESET_X_DIR) bash scripts/check_reset_x.sh --broken > $(RESET_X_DIR)/selftest.log 2>&1; then \
	  echo "check-reset-x-selftest: the broken copy passed"; exit 1; \
	else echo "check-reset-x-selftest: the broken copy is rejected, as expected"; fi

# scan shift through every chain, and its run on a copy with a broken chain
SCAN_DB ?= $(BUILD)/place/chondrite_ofe.odb
.PHONY: check-scan-shift check-scan-shift-selftest
SCAN_SHIFT_DIR := $(BUILD)/scan_shift

check-scan-shift:
	SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR) bash scripts/check_scan_shift.sh $(SCAN_DB) $(BUILD)/global_place/scan_chains.txt

check-scan-shift-selftest:
	@mkdir -p $(SCAN_SHIFT_DIR)
	@if SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR) bash scripts/check_scan_shift.sh $(SCAN_DB) $(BUILD)/global_place/scan_chains.txt --broken > $(SCAN_SHIFT_DIR)/selftest.log 2>&1; then \
	  echo "check-scan-shift-selftest: the broken copy passed"; exit 1; \
	else echo "check-scan-shift-selftest: the broken copy is rejected, as expected"; fi

# full sign-off, outside ci: takes hours
# RECORD=1 renews runs/signoff.csv, and RELEASE=1 applies the release bars against the committed one
.PHONY: signoff
signoff:
	LEVEL=$(LEVEL) CONFIG=$(CONFIG) FLOW_BUILD=$(BUILD) RECORD=$(RECORD) RELEASE=$(RELEASE) bash scripts/signoff.sh

# worst setup path at SS and hold path at FF of each mode, read from sign-off's reports
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
.PHONY: worst-paths worst-paths-selftest
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)

# a copy of the reports with one slack line removed must be rejected by that path
worst-paths-selftest:
	@rm -rf $(SELFTEST)/worst_paths
	@for mode in func shift; do for corner in SS FF; do \
	  mkdir -p $(SELFTEST)/worst_paths/timing/$$mode/$$corner && \
	  cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/setup.rpt $(SIGNOFF_OUT)/timing/$$mode/$$corner/hold.rpt $(SELFTEST)/worst_paths/timing/$$mode/$$corner/ || exit 1; \
	done; done
	@sed -i '0,/slack (/{/slack (/d}' $(SELFTEST)/worst_paths/timing/func/SS/setup.rpt
	@if python3 scripts/worst_paths.py $(SELFTEST)/worst_paths > $(SELFTEST)/worst_paths.log 2>&1; then \
	  cat $(SELFTEST)/worst_paths.log; echo "worst-paths-selftest: the report without a slack line passed"; exit 1; fi
	@grep "worst_paths: FAIL .*func/SS/setup.rpt: path 1: no slack line" $(SELFTEST)/worst_paths.log || { cat $(SELFTEST)/worst_paths.log; \
	  echo "worst-paths-selftest: no failure for the missing slack line"; exit 1; }
	@echo "worst-paths-selftest: the report without a slack line is rejected, as expected"
