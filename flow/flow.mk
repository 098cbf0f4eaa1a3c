FLOW_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT := $(abspath $(dir $(FLOW_MK))..)

# The tools folder names the place-and-route tool as OPENROAD_EXE. The root Makefile has read it already.
.DEFAULT_GOAL := place
ifndef TOOLS_ROOT
-include $(PROJECT_ROOT)/tools/tools.mk
endif
ifeq ($(origin OPENROAD_EXE),undefined)
$(error OPENROAD_EXE is not set; tools/tools.mk names the place-and-route tool)
endif

FLOW_HOME     ?= /opt/orfs/flow
# A derivative layout names its own settings, which start from flow/config.mk, and its own build folder
FLOW_CONFIG   ?= $(PROJECT_ROOT)/flow/config.mk
FLOW_WORK     ?= $(PROJECT_ROOT)/build/flow
NETLIST       ?= $(SYNTH_DIR)/cbe.v
SDC           ?= $(PROJECT_ROOT)/constraints/cbe_flow.sdc
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/cbe/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/cbe/base
# The layout repeats exactly only at a fixed thread count: release 1.3's was built with six
NUM_CORES     ?= 6

# SPEED GRADE
# One layout serves both speed grades, and the flow builds it for the faster: every constraint that synthesis and
# layout read takes the core clock's period from constraints/cbe_grade.sdc for this grade.
export CBE_GRADE ?= 1200

# The grade that synthesis targets, in a file that is written only when the grade changes
GRADE_FILE := $(PROJECT_ROOT)/build/synth/grade
$(GRADE_FILE): FORCE
	mkdir -p $(@D)
	echo $(CBE_GRADE) | cmp -s - $@ || echo $(CBE_GRADE) > $@

.PHONY: FORCE
FORCE:

# The platform sets DONT_USE_CELLS itself, so the flow's list goes on the command line.
# DFFHQx4 has no scan twin, and SDFH flops come in only through the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's synthesis step is held off by its first file, which never exists here. Holding off 1_2_yosys.v itself
# would also keep a new netlist from redoing the stages after it. The GDS merge waits on a phony check of KLayout,
# which is held off too, so that a finished layout is not merged again.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  -o $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil -o check-klayout

.PHONY: floorplan place cts grt route finish layout_stages view_files check_views ir_map ir_map_signoff \
  check_floorplan mode_timing reset_timing images congestion_map clean_flow

# The placed design after global placement (scan flops in, chains stitched) is what the floorplan check holds
CHECK_DEF ?= $(FLOW_RESULTS)/3_3_place_gp.def
IMAGE_DEF ?= $(FLOW_RESULTS)/3_place.def
IMAGE_WIDTH ?= 3000

# FLOW INPUTS
# The synthesized netlist enters the flow as its synthesis result. Both inputs are written only when their content
# changes, because the flow redoes a stage by date: a synthesis run that gives the same netlist then leaves the
# layout as it is, and one that changes it redoes every stage. The flow tracks neither the files that its
# constraints source nor its own settings and hooks, so the constraint copy ends with their checksums, and a change
# to any of them also redoes every stage, as does another speed grade.
FLOW_REPORT_SCRIPTS := images.tcl ir_map.tcl mode_timing.tcl reset_timing.tcl netlist.tcl views.tcl check_views.tcl congestion_map.tcl
FLOW_SOURCES := $(filter-out $(SDC),$(wildcard $(PROJECT_ROOT)/constraints/*.sdc)) \
  $(sort $(PROJECT_ROOT)/flow/config.mk $(FLOW_CONFIG)) \
  $(filter-out $(addprefix $(PROJECT_ROOT)/flow/,$(FLOW_REPORT_SCRIPTS)), \
  $(wildcard $(PROJECT_ROOT)/flow/*.tcl))
FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC) $(FLOW_SOURCES) FORCE
	mkdir -p $(@D)
	{ cat $(SDC); echo "# speed grade $(CBE_GRADE)"; \
	  cd $(PROJECT_ROOT) && md5sum $(patsubst $(PROJECT_ROOT)/%,%,$(FLOW_SOURCES)) | sed 's/^/# /'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
# Each stage is redone only when its inputs are newer than its result, so an interrupted run goes on from the
# stage that it did not finish.
floorplan: $(FLOW_INPUTS)
	$(ORFS) floorplan

# The placed design also leaves as DEF, which the open tools and the checks read
place: $(FLOW_INPUTS)
	$(ORFS) place
	$(MAKE) --no-print-directory -f $(FLOW_MK) $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_place.def

cts: $(FLOW_INPUTS)
	$(ORFS) cts
	$(MAKE) --no-print-directory -f $(FLOW_MK) $(FLOW_RESULTS)/4_cts.def

grt: $(FLOW_INPUTS)
	$(ORFS) grt

route: $(FLOW_INPUTS)
	$(ORFS) route

# The final report also writes 6_final.def, which sign-off reads
finish: $(FLOW_INPUTS)
	$(ORFS) finish

# Every stage in turn, one at a time also under make -j.
LAYOUT_STAGES ?= place cts grt route finish
layout_stages:
	for stage in $(LAYOUT_STAGES); do \
	  $(MAKE) --no-print-directory -f $(FLOW_MK) $$stage || exit 1; \
	done

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl

# The placed netlist, which the equivalence check takes
$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -no_splash -exit $(PROJECT_ROOT)/flow/netlist.tcl

# HAND-OFF VIEWS
# From the final database of VIEW_RESULTS (the flow's own layout unless a caller names another), one session for
# each step: the abstract, each corner's extracted parasitics, and for each speed grade each corner's timing view
# and each mode's constraints as this layout resolves them. GDS and netlist are copied by content. Abstract, GDS,
# netlist and parasitics serve every grade and lie in VIEWS_DIR, and each grade's timing and constraint views lie in
# a folder named by the grade, such as build/views/1125.
VIEWS_DIR    ?= $(PROJECT_ROOT)/build/views
# A derivative layout names its view files after itself, and the cell inside stays cbe
VIEW_NAME    ?= cbe
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift mbist capture
VIEW_RESULTS ?= $(FLOW_RESULTS)
FINAL        := $(VIEW_RESULTS)/6_final
VIEW_SCRIPT  := $(PROJECT_ROOT)/flow/views.tcl
VIEW_TIMING_SDC := $(PROJECT_ROOT)/constraints/cbe_func.sdc
GRADE_SOURCES := $(PROJECT_ROOT)/constraints/cbe_common.sdc $(PROJECT_ROOT)/constraints/cbe_grade.sdc
GATE_CONSTANTS := $(PROJECT_ROOT)/scripts/gate_constants.tcl

# Every grade of the grade table, so that a grade added there also gets its views
VIEW_GRADES := $(shell sed -n 's/^set grade_periods {\(.*\)}$$/\1/p' $(PROJECT_ROOT)/constraints/cbe_grade.sdc | \
  awk '{for (i = 1; i < NF; i += 2) print $$i}')
ifeq ($(strip $(VIEW_GRADES)),)
$(error no speed grade found in the grade table constraints/cbe_grade.sdc)
endif

VIEW_FILES   := $(addprefix $(VIEWS_DIR)/$(VIEW_NAME),.gds .v .lef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME)_$(corner).spef) \
  $(foreach grade,$(VIEW_GRADES), \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(grade)/$(VIEW_NAME)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(grade)/$(VIEW_NAME)_$(mode).sdc))
VIEW_RUN = $(ORFS) LOG_DIR=$(VIEWS_DIR)/logs VIEW_NAME=$(VIEW_NAME) run RUN_SCRIPT=$(VIEW_SCRIPT) \
  VIEW_ODB=$(FINAL).odb VIEWS_DIR=$(VIEWS_DIR)

# Timing and constraint views that named no grade were written at the flow's grade. They are removed, so that none
# is taken for the 1.125 GHz view.
UNGRADED_VIEWS := $(foreach corner,$(VIEW_CORNERS), \
    $(VIEWS_DIR)/$(VIEW_NAME)_$(corner).lib $(VIEWS_DIR)/check/$(corner).passed) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_NAME)_$(mode).sdc $(VIEWS_DIR)/check/sdc_$(mode).passed)

view_files: $(VIEW_FILES)
	rm -f $(UNGRADED_VIEWS)

$(VIEWS_DIR)/$(VIEW_NAME).gds: $(FINAL).gds
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME).v: $(FINAL).v
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(FINAL).odb $(VIEW_SCRIPT)
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_abstract VIEW_STEP=abstract

$(VIEWS_DIR)/$(VIEW_NAME)_%.spef: $(FINAL).odb $(VIEW_SCRIPT)
	$(VIEW_RUN) CORNERS=$* RUN_LOG_NAME_STEM=views_parasitics_$* VIEW_STEP=parasitics

# OpenROAD reads the views back: the abstract with the kit, the netlist with each corner's SPEF under each grade's
# constraints, each grade's Liberty view in a wrapper, whose arcs must match the layout's timing, and each grade's
# constraint views against the source constraints at that grade.
CHECK_VIEWS := $(PROJECT_ROOT)/flow/check_views.tcl
CHECK_RUN = $(ORFS) LOG_DIR=$(VIEWS_DIR)/logs VIEW_NAME=$(VIEW_NAME) OPENROAD_EXE=openroad run \
  RUN_SCRIPT=$(CHECK_VIEWS) VIEWS_DIR=$(VIEWS_DIR)
VIEW_CHECKS := $(foreach grade,$(VIEW_GRADES), \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check/$(grade)/$(corner).passed) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/check/$(grade)/sdc_$(mode).passed)) \
  $(VIEWS_DIR)/check/gds.passed
check_views: $(VIEW_CHECKS)

# views_of_grade GRADE: the rules for one grade's views and their checks. Every session that writes or reads them
# gets the grade as CBE_GRADE, which the constraints read.
define views_of_grade
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(VIEW_NAME)_$(corner).lib): \
    $(VIEWS_DIR)/$(1)/$(VIEW_NAME)_%.lib: \
    $(VIEWS_DIR)/$(VIEW_NAME)_%.spef $(FINAL).odb $(VIEW_SCRIPT) $(VIEW_TIMING_SDC) $(GRADE_SOURCES)
	$(VIEW_RUN) CBE_GRADE=$(1) CORNERS=$$* RUN_LOG_NAME_STEM=views_timing_$(1)_$$* VIEW_STEP=timing \
	  VIEW_SDC=$(VIEW_TIMING_SDC)

# Port budgets are fixed at the slow corner's mean clock arrival
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/$(VIEW_NAME)_$(mode).sdc): \
    $(VIEWS_DIR)/$(1)/$(VIEW_NAME)_%.sdc: \
    $(PROJECT_ROOT)/constraints/cbe_%.sdc $(GRADE_SOURCES) $(GATE_CONSTANTS) $(VIEWS_DIR)/$(VIEW_NAME).v \
    $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(VIEW_SCRIPT)
	$(VIEW_RUN) CBE_GRADE=$(1) OPENROAD_EXE=openroad CORNERS=slow RUN_LOG_NAME_STEM=views_constraints_$(1)_$$* \
	  VIEW_STEP=constraints VIEW_SDC=$$< VIEW_SPEF=$(VIEWS_DIR)/$(VIEW_NAME)_slow.spef

# Each mode's source constraints and then its view, with the netlist and the slow SPEF, each in a session of its own.
# The view session holds its counts to the source's.
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/check/$(1)/sdc_$(mode).passed): $(VIEWS_DIR)/check/$(1)/sdc_%.passed: \
    $(VIEWS_DIR)/$(1)/$(VIEW_NAME)_%.sdc $(GATE_CONSTANTS) $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef \
    $(CHECK_VIEWS)
	rm -f $$@ $(VIEWS_DIR)/check/$(1)/constraints_$$*_source.counts
	$(CHECK_RUN) CBE_GRADE=$(1) RUN_LOG_NAME_STEM=check_views_sdc_$(1)_$$*_source CHECK_STEP=constraints \
	  VIEW_MODE=$$* VIEW_SDC=$(PROJECT_ROOT)/constraints/cbe_$$*.sdc
	$(CHECK_RUN) CBE_GRADE=$(1) RUN_LOG_NAME_STEM=check_views_sdc_$(1)_$$* CHECK_STEP=constraints VIEW_MODE=$$*
	grep -h "^PASS\|^FAIL" $(VIEWS_DIR)/logs/check_views_sdc_$(1)_$$*_source.log \
	  $(VIEWS_DIR)/logs/check_views_sdc_$(1)_$$*.log > $$@.log
	cat $$@.log
	! grep -q "^FAIL" $$@.log
	mv $$@.log $$@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check/$(1)/$(corner).passed): $(VIEWS_DIR)/check/$(1)/%.passed: \
    $(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/$(1)/$(VIEW_NAME)_%.lib \
    $(VIEWS_DIR)/$(VIEW_NAME)_%.spef $(CHECK_VIEWS)
	rm -f $$@
	$(CHECK_RUN) CBE_GRADE=$(1) RUN_LOG_NAME_STEM=check_views_layout_$(1)_$$* CHECK_STEP=layout VIEW_CORNER=$$* \
	  VIEW_SDC=$(VIEW_TIMING_SDC)
	$(CHECK_RUN) CBE_GRADE=$(1) RUN_LOG_NAME_STEM=check_views_model_$(1)_$$* CHECK_STEP=model VIEW_CORNER=$$*
	grep -h "^PASS\|^FAIL\|clk->dec_valid" $(VIEWS_DIR)/logs/check_views_layout_$(1)_$$*.log \
	  $(VIEWS_DIR)/logs/check_views_model_$(1)_$$*.log > $$@
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call views_of_grade,$(grade))))

# The GDS view in KLayout, against the abstract and the final DEF
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(VIEWS_DIR)/check/gds.passed: $(VIEWS_DIR)/$(VIEW_NAME).gds $(VIEWS_DIR)/$(VIEW_NAME).lef $(FINAL).def \
    $(PROJECT_ROOT)/flow/check_gds.py
	rm -f $@
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/flow/check_gds.py $< $(VIEWS_DIR)/$(VIEW_NAME).lef $(FINAL).def cbe > $@.log
	cat $@.log
	mv $@.log $@

check_floorplan:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(CHECK_DEF)

# Setup and hold at both corners in each mode, on the database of one stage
MODE_SDCS ?= $(wildcard $(PROJECT_ROOT)/constraints/cbe_func.sdc $(PROJECT_ROOT)/constraints/cbe_mbist.sdc \
  $(PROJECT_ROOT)/constraints/cbe_shift.sdc $(PROJECT_ROOT)/constraints/cbe_capture.sdc)
MODE_STAGE ?= 3_place
mode_timing:
	for sdc in $(MODE_SDCS); do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mode_timing.tcl MODE_STAGE=$(MODE_STAGE) \
	    RUN_LOG_NAME_STEM=timing_$(MODE_STAGE)_$$(basename $$sdc .sdc) MODE_SDC=$$sdc || exit 1; \
	done

# The reset synchronizers' first stages under the flow's own constraints, on the database of one stage
reset_timing:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/reset_timing.tcl MODE_STAGE=$(MODE_STAGE) \
	  RUN_LOG_NAME_STEM=reset_timing_$(MODE_STAGE)

# Pictures are drawn by OpenROAD from the DEF
images:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/images.tcl RUN_LOG_NAME_STEM=images \
	  IMAGE_DEF=$(IMAGE_DEF) IMAGE_WIDTH=$(IMAGE_WIDTH) OPENROAD_EXE=openroad QT_QPA_PLATFORM=offscreen

# The global-route congestion of the clock-tree database, drawn by OpenROAD
congestion_map:
	rm -f $(FLOW_REPORTS)/congestion_map.csv
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map \
	  CONGESTION_DEF=$(FLOW_RESULTS)/4_cts.def OPENROAD_EXE=openroad OR_ARGS=-gui QT_QPA_PLATFORM=offscreen
	set -- $$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' \
	  $(FLOW_RESULTS)/4_cts.def); \
	python3 $(PROJECT_ROOT)/flow/congestion_picture.py $(FLOW_REPORTS)/congestion_map.csv \
	  $(FLOW_REPORTS)/congestion_map.png --die $$1 $$2

# The README's picture of the final layout
LAYOUT_PICTURE ?= $(PROJECT_ROOT)/doc/layout.png
layout_picture:
	$(MAKE) --no-print-directory -f $(FLOW_MK) images IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_WIDTH=1000
	cp $(FLOW_REPORTS)/6_final.png $(LAYOUT_PICTURE)

# Static drop of one stage's database, fed at the bump pads. IR_ACTIVITY names the power-virus activity, a Tcl file
# such as a sign-off run's activity/activity.tcl; without it every net toggles at a fifth of the clock rate.
IR_STAGE    ?= 3_place
IR_ACTIVITY ?=
IR_STEM      = $(FLOW_REPORTS)/ir_$(IR_STAGE)
ir_map:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ir_map.tcl RUN_LOG_NAME_STEM=ir_map_$(IR_STAGE) IR_STAGE=$(IR_STAGE) \
	  IR_ACTIVITY=$(if $(IR_ACTIVITY),$(abspath $(IR_ACTIVITY)))
	read power virus width height < $(IR_STEM)_power.txt; \
	for net in VDD VSS; do \
	  python3 $(PROJECT_ROOT)/flow/ir_picture.py $(IR_STEM)_$$net.csv $(IR_STEM)_$$net.png --rail $$net \
	    --die $$width $$height --scale $$(echo "$$virus $$power" | awk '{print $$1 / $$2}') || exit 1; \
	done

# The same pictures from sign-off's own solution of the released layout, so that the legend gives sign-off's figure.
# SIGNOFF_IR is the ir folder of a sign-off run, which solves the drop at the power check's instance powers.
SIGNOFF_IR ?= $(PROJECT_ROOT)/build/signoff/cbe/ir
IR_MAP_DEF ?= $(FLOW_RESULTS)/6_final.def
ir_map_signoff:
	mkdir -p $(FLOW_REPORTS)
	set -- $$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' \
	  $(IR_MAP_DEF)); \
	[ $$# -eq 2 ] || { echo "no die area in $(IR_MAP_DEF)"; exit 1; }; \
	for net in VDD VSS; do \
	  python3 $(PROJECT_ROOT)/flow/ir_picture.py $(SIGNOFF_IR)/$$net.voltage.csv $(FLOW_REPORTS)/ir_signoff_$$net.png \
	    --rail $$net --die $$1 $$2 || exit 1; \
	done

clean_flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
