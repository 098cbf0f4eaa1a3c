# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# The flow runs OpenROAD-flow-scripts with the place-and-route tool in OpenROAD's place.
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# The tree builder spends skew on timing unless -max_skew bounds it. 30 ps is sign-off's skew window at the port
# registers (5% of the period or 30 ps, whichever is less) in either speed grade.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# The hold repair of the scan-in pins (flow/scan_hold.tcl) mends only the pins under its margin. Without the option
# the layout tool pads every pin that meets hold by less than about 12 ps, which on one layout put 612 buffers on
# scan-in pins that already met their 5 ps.
export SCAN_HOLD_ARGS = -hold_missed_only

# The BIST-mode setup pass (flow/bist_repair.tcl) changes only the cells on the paths that it mends. Without the
# option the layout tool sizes every cell together for slack and area.
export BIST_REPAIR_ARGS = -few_cells

TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RTL_FILES  ?= $(addprefix $(TOOLS_ROOT)/,$(shell python3 -c 'import json; print(*json.load(open("$(TOOLS_ROOT)/design.json"))["files"])'))
SYNTH_DIR  := $(TOOLS_ROOT)/build/synth

# LIBRARIES
# Slow corner in all three thresholds. The SRAM goes last, because the first file sets the units.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeram_256x64.lib

# SYNTHESIS
# The netlist, its stages for the equivalence check, the reference design and the reports land in SYNTH_DIR.
SYNTH_INPUTS := $(TOOLS_ROOT)/tools/tools.mk $(TOOLS_ROOT)/tools/synth.tcl $(TOOLS_ROOT)/constraints/cbe_func.sdc \
  $(TOOLS_ROOT)/constraints/cbe_common.sdc $(TOOLS_ROOT)/constraints/cbe_grade.sdc $(TOOLS_ROOT)/design.json \
  $(TOOLS_ROOT)/build/synth/grade $(RTL_FILES)

$(SYNTH_DIR)/cbe.v: $(SYNTH_INPUTS)
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	cd $(TOOLS_ROOT) && LIBERTY="$(SLOW_LIBERTY)" $(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json \
	  tools/synth.tcl cbe constraints/cbe_func.sdc \
	  $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "^Note: \[FLOW-040\]\|^Note: \[PROOF-001\]" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

.PHONY: synth
synth: $(SYNTH_DIR)/cbe.v

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its own folder, so each job runs in the real build folder,
# with its inputs one folder below. Only exit 0 is a pass.
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBERTY))))
EQCHECK_DIR = $(shell realpath -m $(SYNTH_DIR))/eqcheck

# eqcheck_job FOLDER TEMPLATE: writes the job from its template and runs it
define eqcheck_job
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" $(TOOLS_ROOT)/tools/$(2) > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -1 eqcheck.out; exit $$status
endef

# The synthesized netlist against the RTL, guided by the synthesis stages
.PHONY: eqcheck
eqcheck: $(SYNTH_DIR)/cbe.v
	rm -rf $(EQCHECK_DIR)/rtl
	mkdir -p $(EQCHECK_DIR)/rtl/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_DIR)/rtl/in/
	cp $(SYNTH_DIR)/cbe.v $(EQCHECK_DIR)/rtl/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/rtl/in/stages
	$(call eqcheck_job,$(EQCHECK_DIR)/rtl,eqcheck_rtl.yaml)

# A netlist of the layout against the synthesized one, register by register, after the proof above. That proof
# holds for the layout only if the flow started from the same netlist, which is checked first. The layout's scan
# chains are stitched, so the scan outputs come off copies of both netlists and the job holds the scan enable low.
# A direct proof against the RTL was still searching after ten minutes; this one takes seconds.
LAYOUT_NETLIST ?= $(TOOLS_ROOT)/build/flow/results/asap7/cbe/base/3_place.v
LAYOUT_SYNTH_NETLIST ?= $(dir $(LAYOUT_NETLIST))1_2_yosys.v
WITHOUT_SCAN_OUT := perl -0pe 's/,\s*test_scan_out\s*\)/)/; s/\btest_scan_out\s*,\s*//; s/\boutput\s*\[7:0\]\s*test_scan_out\s*;/wire [7:0] test_scan_out;/'

.PHONY: eqcheck-layout
eqcheck-layout: eqcheck $(LAYOUT_NETLIST)
	cmp $(LAYOUT_SYNTH_NETLIST) $(SYNTH_DIR)/cbe.v
	rm -rf $(EQCHECK_DIR)/layout
	mkdir -p $(EQCHECK_DIR)/layout/in
	$(WITHOUT_SCAN_OUT) $(SYNTH_DIR)/cbe.v > $(EQCHECK_DIR)/layout/in/golden.v
	$(WITHOUT_SCAN_OUT) $(LAYOUT_NETLIST) > $(EQCHECK_DIR)/layout/in/netlist.v
	$(call eqcheck_job,$(EQCHECK_DIR)/layout,eqcheck_netlists.yaml)

# Tool-neutral names for the proofs, which the root Makefile calls
.PHONY: equivalence equivalence-layout
equivalence: eqcheck
equivalence-layout: eqcheck-layout

# EQUIVALENCE WITH RELEASE 1.3
# The current RTL against release 1.3's, register by register, with each library clock gate read as the enable of the
# registers behind it. Both sides are written as references of word cells and lowered by Yosys to its one-bit cells,
# because eqcheck reads word cells in the golden only. Two jobs prove each lowering against its own reference, and a
# third compares the lowered designs.
# Release 1.3 by its commit, the one that the tag v1.3 names: a checkout may carry the history without the tags
RELEASE13_COMMIT := 8056a6b958d74708c120ffc3a1802ec3968e08a4
RELEASE13_DIR  := $(TOOLS_ROOT)/build/release13
RELEASE13_EQ    = $(shell realpath -m $(RELEASE13_DIR))/eqcheck
RELEASE13_WALL ?= 1800

REFERENCE_LIBS := $(foreach lib,$(SLOW_LIBERTY),--lib $(lib))
GATE_LIBS      := $(filter %SEQ_RVT_SS_nldm_220123.lib %fakeram_256x64.lib,$(SLOW_LIBERTY))

# one_bit_cells WORDS GATES: Yosys's word cells to its one-bit cells. Undefined bits are tied to 0 on both sides; the
# job on each side's own reference, whose x stays free, shows that no register or port depends on them. Registers
# that nothing reads stay, so that they pair too.
define one_bit_cells
	yosys -q -l $(RELEASE13_EQ)/$(notdir $(basename $(2))).log -p 'read_liberty -lib $(GATE_LIBS); read_verilog -icells $(1); hierarchy -top cbe; \
	  techmap; setundef -zero; setattr -set keep 1 t:$$_DFF_* t:$$_DLATCH_*; opt_clean; \
	  write_verilog -noattr -noexpr $(2)'
endef

# release13_job NAME: writes the job NAME from its template and runs it with a wall-clock bound
define release13_job
	@sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@WALL@|$(RELEASE13_WALL)|" \
	  $(TOOLS_ROOT)/tools/eqcheck_release13_$(1).yaml > $(RELEASE13_EQ)/$(1).yaml
	cd $(RELEASE13_EQ) && start=$$(date +%s); \
	  timeout $$(($(RELEASE13_WALL) + 120)) $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	  echo "$(1): exit $$status after $$(($$(date +%s) - start)) s"; tail -1 $(1).out; exit $$status
endef

# Release 1.3's RTL with the functional mends made since, so that the proof shows the gating alone changed nothing
RELEASE13_MENDS := $(TOOLS_ROOT)/tests/equivalence/release13_mends.patch

$(RELEASE13_DIR)/src/design.json: $(RELEASE13_MENDS)
	rm -rf $(RELEASE13_DIR)/src
	mkdir -p $(RELEASE13_DIR)/src
	git -C $(TOOLS_ROOT) archive $(RELEASE13_COMMIT) rtl design.json | tar -x -C $(RELEASE13_DIR)/src
	patch -p1 -N -s -d $(RELEASE13_DIR)/src < $(RELEASE13_MENDS)

# The references are written anew on each run, because a file list given on the command line can name older files
.PHONY: eqcheck-release13
eqcheck-release13: $(RELEASE13_DIR)/src/design.json
	rm -rf $(RELEASE13_EQ)
	mkdir -p $(RELEASE13_EQ)/in
	cd $(RELEASE13_DIR)/src && $(GATESYN) ref --top cbe $(REFERENCE_LIBS) --ignore-assertions \
	  --findings $(RELEASE13_EQ)/release13.findings -o $(RELEASE13_EQ)/in/release13.v \
	  $$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])') > $(RELEASE13_EQ)/release13_ref.log 2>&1 \
	  || (cat $(RELEASE13_EQ)/release13_ref.log; exit 1)
	$(GATESYN) ref --top cbe $(REFERENCE_LIBS) --ignore-assertions --findings $(RELEASE13_EQ)/current.findings \
	  -o $(RELEASE13_EQ)/in/current.v $(RTL_FILES) > $(RELEASE13_EQ)/current_ref.log 2>&1 \
	  || (cat $(RELEASE13_EQ)/current_ref.log; exit 1)
	$(call one_bit_cells,$(RELEASE13_EQ)/in/release13.v,$(RELEASE13_EQ)/in/release13_gates.v)
	$(call one_bit_cells,$(RELEASE13_EQ)/in/current.v,$(RELEASE13_EQ)/in/current_gates.v)
	$(call release13_job,release13)
	$(call release13_job,current)
	$(call release13_job,gated)
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["registers"]; \
	  print("gated:", r["paired"], "registers paired,", r["renamed_count"], "of them under another name")' \
	  $(RELEASE13_EQ)/gated.json

.PHONY: equivalence-release13
equivalence-release13: eqcheck-release13
