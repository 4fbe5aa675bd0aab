TOP := scatter_classifier
DESIGN ?= design.json
BUILD ?= build
THREADS ?= 8
CPUS ?= 0-7
# The die outline is frozen with the RTL: 53% utilization of the core and a 1.5:1 rectangle gave it at commit
# 607f28d (the floorplan stage computes it afresh when OUTLINE is set empty).
OUTLINE ?= 2364.39 1576.26
KERNEL_WIDTH ?=
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# A release whose floorplan or placement differs names its own script for the stage, and the files it reads.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
PLACE_SCRIPT ?= flow/place.tcl
PLACE_INPUTS ?=
CTS_SCRIPT ?= flow/cts.tcl
CTS_INPUTS ?=
GROUTE_SCRIPT ?= flow/global_route.tcl
GROUTE_INPUTS ?=
ECO_SCRIPT ?= flow/eco.tcl
ECO_INPUTS ?=
# Files that every layout stage of a release reads besides its own script, such as a stage wrapper
STAGE_INPUTS ?=

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TOP THREADS OUTLINE KERNEL_WIDTH

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQ_DIR := $(shell realpath -m $(BUILD))/eq
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOW_DIR)/$(TOP).floorplan.odb
SPREAD_DB := $(FLOW_DIR)/$(TOP).placed.odb
PLACED_DB := $(FLOW_DIR)/$(TOP).scan_enable.odb
PLACED_DEF := $(FLOW_DIR)/$(TOP).scan_enable.def
PLACED_NETLIST := $(FLOW_DIR)/$(TOP).scan_enable.v
REPORT := $(FLOW_DIR)/reports/timing.txt
PICTURE := runs/$(TOP)_placed.png
CTS_DB := $(FLOW_DIR)/$(TOP).cts.odb
GROUTE_DB := $(FLOW_DIR)/$(TOP).groute.odb
ROUTED_DB := $(FLOW_DIR)/$(TOP).routed.odb
ECO_DB := $(FLOW_DIR)/$(TOP).eco.odb
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
VIEWS_DIR := $(BUILD)/views
VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib .v .spef _slow.sdc _fast.sdc _shift_slow.sdc _shift_fast.sdc)
ROUTED_PICTURE := runs/$(TOP)_routed.png

include tools/tools.mk
include eco/medians/medians.mk
include k5/k5.mk
include spares/spares.mk
include eco/rev1/rev1.mk
include f130/f130.mk
include lp/lp.mk

.PHONY: synth floorplan place cts groute route eco gds views eq eq-final early check-floorplan check-start check-final clock-tree \
        scan-enable picture routed-picture pin-table ci-flow signoff block-signoff signoff-release clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DB) $(REPORT)
cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTED_DB)
eco: $(FINAL_DEF)
gds: $(FINAL_GDS)
views: $(VIEWS)
picture: $(PICTURE)
routed-picture: $(ROUTED_PICTURE)

# STAMPS
# A stage is redone when the content of its inputs or settings changes, whatever their dates.
stamp = mkdir -p $(dir $1) && { sha256sum $2 && echo '$3'; } > $1.new && { cmp -s $1.new $1 && rm $1.new || mv $1.new $1; }

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL)" || { echo "no file list in $(DESIGN)"; exit 1; }
	@$(call stamp,$@,$(RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc,KERNEL_WIDTH=$(KERNEL_WIDTH) SRAM_MASTERS=$(SRAM_MASTERS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/files.txt
	$(call synthesize,$(SYNTH_DIR)/files.txt,$(SYNTH_DIR))

# FLOORPLAN
$(FLOW_DIR)/floorplan.sha: $(NETLIST) FORCE
	@$(call stamp,$@,$< flow/setup.tcl tools/hooks.tcl $(FLOORPLAN_SCRIPT) flow/scan.tcl flow/pdn.tcl constraints/func.sdc $(FLOORPLAN_INPUTS) $(STAGE_INPUTS),OUTLINE=$(OUTLINE))

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.sha
	$(call layout,$(FLOORPLAN_SCRIPT),$(NETLIST),$(FLOW_DIR)/floorplan.log)

# PLACEMENT
$(FLOW_DIR)/place.sha: $(FLOORPLAN_DB) FORCE
	@$(call stamp,$@,$< flow/setup.tcl tools/hooks.tcl $(PLACE_SCRIPT) flow/scan.tcl constraints/func.sdc $(PLACE_INPUTS) $(STAGE_INPUTS),)

$(SPREAD_DB): $(FLOW_DIR)/place.sha
	$(call layout,$(PLACE_SCRIPT),$(FLOORPLAN_DB),$(FLOW_DIR)/place.log)

# SCAN ENABLE TREE
$(FLOW_DIR)/scan_enable.sha: $(SPREAD_DB) FORCE
	@$(call stamp,$@,$< flow/setup.tcl tools/hooks.tcl flow/scan_enable.tcl constraints/func.sdc $(STAGE_INPUTS),)

$(PLACED_DB): $(FLOW_DIR)/scan_enable.sha
	$(call layout,flow/scan_enable.tcl,$(SPREAD_DB),$(FLOW_DIR)/scan_enable.log)

$(FLOW_DIR)/report.sha: $(PLACED_DB) FORCE
	@$(call stamp,$@,$< flow/setup.tcl tools/hooks.tcl flow/report.tcl constraints/func.sdc constraints/shift.sdc $(STAGE_INPUTS),)

$(REPORT): $(FLOW_DIR)/report.sha
	$(call layout,flow/report.tcl,$(PLACED_DB),$(FLOW_DIR)/report.log)

# CLOCK TREES
$(FLOW_DIR)/cts.sha: $(PLACED_DB) FORCE
	@$(call stamp,$@,$< flow/setup.tcl tools/hooks.tcl $(CTS_SCRIPT) constraints/func.sdc $(CTS_INPUTS) $(STAGE_INPUTS),)

$(CTS_DB): $(FLOW_DIR)/cts.sha
	$(call layout,$(CTS_SCRIPT),$(PLACED_DB),$(FLOW_DIR)/cts.log)

# ROUTING
$(FLOW_DIR)/groute.sha: $(CTS_DB) FORCE
	@$(call stamp,$@,$< flow/setup.tcl tools/hooks.tcl $(GROUTE_SCRIPT) constraints/func.sdc $(GROUTE_INPUTS) $(STAGE_INPUTS),)

$(GROUTE_DB): $(FLOW_DIR)/groute.sha
	$(call layout,$(GROUTE_SCRIPT),$(CTS_DB),$(FLOW_DIR)/groute.log)

$(FLOW_DIR)/route.sha: $(GROUTE_DB) FORCE
	@$(call stamp,$@,$< flow/setup.tcl tools/hooks.tcl flow/route.tcl constraints/func.sdc $(STAGE_INPUTS),)

$(ROUTED_DB): $(FLOW_DIR)/route.sha
	$(call layout,flow/route.tcl,$(GROUTE_DB),$(FLOW_DIR)/route.log)

# ECO
$(FLOW_DIR)/eco.sha: $(ROUTED_DB) FORCE
	@$(call stamp,$@,$< flow/setup.tcl tools/hooks.tcl $(ECO_SCRIPT) constraints/func.sdc $(ECO_INPUTS) $(STAGE_INPUTS),)

$(ECO_DB): $(FLOW_DIR)/eco.sha
	$(call layout,$(ECO_SCRIPT),$(ROUTED_DB),$(FLOW_DIR)/eco.log)

$(FINAL_DEF): $(ECO_DB)
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_DIR)/$(TOP).eco.def $@

# GDS
# A release with other macros names its own merge script
GDS_SCRIPT ?= flow/gds.py
$(FINAL_GDS): $(FINAL_DEF) $(GDS_SCRIPT)
	FINAL_DEF=$(FINAL_DEF) FINAL_GDS=$@ $(PIN) $(PYTHON_EXE) $(GDS_SCRIPT) > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	grep '^GDS ' $(FINAL_DIR)/gds.log

# VIEWS
# Each Liberty view and hand-off SDC comes from a session that has only its own corner loaded.
$(VIEWS_DIR)/views.sha: $(ECO_DB) FORCE
	@$(call stamp,$@,$< flow/views.tcl scripts/shift_views.tcl constraints/func.sdc constraints/shift.sdc $(STAGE_INPUTS),)

$(VIEWS) &: $(VIEWS_DIR)/views.sha
	mkdir -p $(VIEWS_DIR)
	$(call views,all,$(ECO_DB),$(VIEWS_DIR)/views.log)
	$(call views,slow,$(ECO_DB),$(VIEWS_DIR)/views_slow.log)
	$(call views,fast,$(ECO_DB),$(VIEWS_DIR)/views_fast.log)
	$(call shift_views,$(ECO_DB),$(VIEWS_DIR))

# The shift mode's hand-off SDC, one corner a session
define shift_views
for corner in slow fast; do \
  VIEW_CORNER=$$corner FLOW_INPUT=$1 VIEWS_DIR=$2 $(call timing,scripts/shift_views.tcl,$2/views_shift_$$corner.log); \
done
endef

# CHECKS
eq: $(PLACED_DB)
	$(call equivalence,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR))

# The final netlist, with the clock trees, repair and hold cells, against the RTL
eq-final: $(VIEWS)
	$(call equivalence,$(VIEWS_DIR)/$(TOP).v,$(SYNTH_DIR)/stages,$(EQ_DIR)_final)

early: $(PLACED_DB)
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DB)
	PLACED_DEF=$(PLACED_DEF) CAPTURE_REACH="$(CAPTURE_REACH)" $(PIN) openroad -no_init -exit scripts/check_floorplan.tcl
	$(if $(START_UTILIZATION),$(MAKE) check-start)

# The floorplan's starting utilization and aspect, where START_UTILIZATION gives the target and tolerance, over the
# first synthesis's area where START_AREA gives it
START_UTILIZATION ?=
START_AREA ?=
# A release that places its SRAM read data capture registers by the pins gives their greatest distance in CAPTURE_REACH
CAPTURE_REACH ?=
check-start: $(FLOORPLAN_DB)
	test -n "$(START_UTILIZATION)" || { echo "check-start: no START_UTILIZATION"; exit 1; }
	FLOORPLAN_DEF=$(FLOW_DIR)/$(TOP).floorplan.def START_UTILIZATION="$(START_UTILIZATION)" START_AREA="$(START_AREA)" \
	  $(PIN) openroad -no_init -exit scripts/check_start.tcl

# CHECKS OF A FINAL LAYOUT
# Each takes the final DEF, the views folder and the checks folder, so that release 1.0 and its ECO run the same.
check_final = PLACED_DEF=$1 CAPTURE_REACH="$(CAPTURE_REACH)" $(PIN) openroad -no_init -exit scripts/check_floorplan.tcl

# A release whose SRAM clock pins lead by design gives the window in CLOCK_LEAD and the other sinks' skew bar in
# CLOCK_SINK_SKEW; every other release holds them to at most 0.1 ns ahead.
CLOCK_LEAD ?=
CLOCK_SINK_SKEW ?=
define clock_tree_check
mkdir -p $3 && rm -f $3/clock_tree.txt
CLOCK_DEF=$1 CLOCK_SPEF=$2/$(TOP).spef FIGURE=$3/clock_tree.txt CLOCK_LEAD="$(CLOCK_LEAD)" CLOCK_SINK_SKEW="$(CLOCK_SINK_SKEW)" \
  $(PIN) openroad -no_init -exit scripts/clock_tree.tcl
endef

# The shift mode holds scan_en high, so its own check times it as the tester switches it
define scan_enable_check
mkdir -p $3 && rm -f $3/scan_enable.txt
SCAN_DEF=$1 SCAN_SPEF=$2/$(TOP).spef FIGURE=$3/scan_enable.txt $(PIN) openroad -no_init -exit scripts/scan_enable.tcl
endef

check-final: $(FINAL_DEF)
	$(call check_final,$(FINAL_DEF))

clock-tree: $(FINAL_DEF) $(VIEWS)
	$(call clock_tree_check,$(FINAL_DEF),$(VIEWS_DIR),$(CHECKS_DIR))

scan-enable: $(FINAL_DEF) $(VIEWS)
	$(call scan_enable_check,$(FINAL_DEF),$(VIEWS_DIR),$(CHECKS_DIR))

ci-flow:
	$(MAKE) place
	$(MAKE) eq
	$(MAKE) early
	$(MAKE) check-floorplan

# PIN TABLE
# Generated from the LEF abstract, and committed with the documents
PIN_TABLE ?= doc/pin_table.rst
pin-table: $(VIEWS)
	python3 doc/pin_table.py $(VIEWS_DIR)/$(TOP).lef > $(PIN_TABLE)

# PICTURE
$(PICTURE): $(PLACED_DB) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -exit flow/picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -exit flow/picture.tcl \
	  > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# SIGN-OFF
# Every stage is rebuilt as needed, then the sign-off command and the project's own checks run for each release:
# 1.0, 1.1 (the ECO on its final layout), 1.2 (the KERNEL_WIDTH 5 derivative, built from its RTL), 1.3 (spare cells
# and the revision field, built from its RTL on release 1.0's pins), 1.4 (metal revision 1 on release 1.3's final
# layout), 1.5 (the 130 MHz speed grade, built from release 1.4's RTL on release 1.0's pins) and 1.6 (the single-port
# memory derivative, built from its RTL on its own outline with release 1.0's pin order). Release 1.0's layout comes
# first, since releases 1.1, 1.3, 1.4, 1.5 and 1.6 start from it, then release 1.3's, 1.5's and 1.6's. Then three
# lanes run side by side, with the same thread count: releases 1.4, 1.3 and 1.6 on the main cores, releases 1.2 and
# 1.1 on LANE_CPUS, and release 1.0 on LANE_CPUS, then release 1.5 on the main cores. No lane waits for another's
# sign-off, every release runs whatever the others give, and the target fails if any failed.
LANE_CPUS ?= 8-14

.PHONY: signoff-lanes signoff-lane-revision signoff-lane-derivatives signoff-lane-base

signoff:
	$(MAKE) gds
	$(MAKE) spares
	$(MAKE) f130
	$(MAKE) lp
	$(MAKE) -k -j3 signoff-lanes

signoff-lanes: signoff-lane-revision signoff-lane-derivatives signoff-lane-base

signoff-lane-revision:
	status=0; \
	$(MAKE) rev1-signoff || status=1; \
	$(MAKE) spares-signoff || status=1; \
	$(MAKE) lp-signoff || status=1; \
	exit $$status

signoff-lane-derivatives:
	status=0; \
	$(MAKE) CPUS=$(LANE_CPUS) k5-signoff || status=1; \
	$(MAKE) CPUS=$(LANE_CPUS) medians-signoff || status=1; \
	exit $$status

signoff-lane-base:
	status=0; \
	$(MAKE) CPUS=$(LANE_CPUS) block-signoff || status=1; \
	$(MAKE) f130-signoff || status=1; \
	exit $$status

# One block: the sign-off command and every own check on its final layout. Sign-off's planted faults call make
# again from the project's root, so the variables that a derivative's recipes were given are taken off their
# environment, or the faults' make would build into the derivative's folder twice over.
SIGNOFF_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD -u DESIGN -u SIGNOFF_CONFIG -u OUTLINE -u TB_DIR \
  -u START_UTILIZATION -u PIN_TABLE -u FLOORPLAN_SCRIPT -u FLOORPLAN_INPUTS -u PLACE_SCRIPT -u PLACE_INPUTS -u PIN_DEF \
  -u CTS_SCRIPT -u CTS_INPUTS -u GROUTE_SCRIPT -u GROUTE_INPUTS -u ECO_SCRIPT -u ECO_INPUTS -u CLOCK_LEAD -u CLOCK_SINK_SKEW -u CAPTURE_REACH \
  -u START_AREA -u SRAM_MASTERS -u STAGE_WRAPPER -u STAGE_INPUTS -u GDS_SCRIPT

# SIGNOFF_FLAGS adds options to the sign-off run, such as --record after a change that moves its figures.
SIGNOFF_FLAGS ?=
block-signoff: $(FINAL_GDS) $(VIEWS)
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF_ENV) $(PIN) signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) scan-enable || status=1; \
	$(MAKE) eq-final || status=1; \
	$(MAKE) check-final || status=1; \
	$(if $(START_UTILIZATION),$(MAKE) check-start || status=1;) \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) x-check || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

# The release bars, on the build that make signoff left
signoff-release:
	$(SIGNOFF_ENV) $(PIN) signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release -j $(THREADS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/eq $(BUILD)/eq_final $(FINAL_DIR) $(VIEWS_DIR) $(CHECKS_DIR)/clock_tree.txt $(CHECKS_DIR)/scan_enable.txt \
	  $(CHECKS_DIR)/views $(CHECKS_DIR)/views.txt $(MEDIANS_DIR) $(K5_BUILD) $(SPARES_BUILD) $(REV1_BUILD) $(F130_BUILD) $(LP_BUILD)

# VERIFICATION
SIGNOFF_CORES ?= 4

.PHONY: model-test cases test signoff-bench

model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# Release 1.0's RTL and bench are locked, so its mutants and coverage cannot move. Releases 1.1 to 1.6 run them all,
# and release 1.6's SRAM model is tested on its own.
# The eight runs are independent and go TEST_JOBS at a time; the target fails if any failed.
TEST_JOBS ?= 3
TEST_TARGETS := block-test medians-test k5-test spares-test rev1-test f130-test lp-test lp-model-test
.PHONY: block-test
test:
	$(MAKE) -k -j$(TEST_JOBS) $(TEST_TARGETS)

block-test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/test

# OWN CHECKS
CHECKS_DIR := $(BUILD)/checks
CHECK_CPUS ?= 8-11
CHECK_THREADS ?= 4
# The folder of the testbenches that instantiate the top: the release's, or a derivative's copy
TB_DIR ?= tb

.PHONY: scan-shift x-check check-views

# The routed netlist, with its hold cells and the inverter pairs that repair put into the chains
scan-shift: $(VIEWS)
	SIMULATOR="$(call simulator,scan_shift_tb)" scripts/scan_shift $(VIEWS_DIR)/$(TOP).v $(FLOW_DIR)/scan_chains.txt $(CHECKS_DIR) \
	  $(TB_DIR)/scan_shift_tb.sv

x-check: $(NETLIST)
	SIMULATOR="$(call simulator,x_check_tb)" RTL="$(RTL)" scripts/x_check $(NETLIST) $(CHECKS_DIR) $(TB_DIR)/x_check_tb.sv

# The Liberty views against the routed block under the hand-off SDC, one corner and one view a session, and the
# LEF abstract against the final DEF. The block is timed on the timer that wrote the views, so that both sides
# take a gate's inputs that carry one signal as switching together. The model is timed in OpenROAD, whose Liberty
# reader gives the wrapper the model's bus ports.
define views_check
mkdir -p $3/views && rm -f $3/views.txt $3/views/*.txt
for corner in slow fast; do \
  export VIEWS_CORNER=$$corner VIEWS_DIR=$2 VIEWS_WORK=$3/views FINAL_DEF=$1; \
  log=$3/views/model_$$corner.log; \
  VIEWS_SOURCE=model VIEWS_FIGURES=$3/views/model_$$corner.txt \
    $(PIN) openroad -no_init -exit scripts/view_ports.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
  VIEWS_SOURCE=layout VIEWS_FIGURES=$3/views/layout_$$corner.txt \
    $(call timing,scripts/view_ports.tcl,$3/views/layout_$$corner.log); \
done
VIEWS_DIR=$2 VIEWS_WORK=$3/views FINAL_DEF=$1 FIGURE=$3/views.txt $(PIN) openroad -no_init -exit scripts/check_views.tcl
endef

check-views: $(FINAL_DEF) $(VIEWS)
	$(call views_check,$(FINAL_DEF),$(VIEWS_DIR),$(CHECKS_DIR))

# LONG RUN
# A frame of over 4096 image lines takes two million cycles, too long for the testbench's twelve runs.
BENCH_DIR := $(BUILD)/bench
BENCH := $(BENCH_DIR)/scatter_classifier_tb

.PHONY: test-long test-widths

# Every SRAM model of the bench's folder, since a release may have more than one SRAM type
BENCH_MODELS = $(sort $(wildcard $(TB_DIR)/models/sram*_model.v)) $(TB_DIR)/models/cells.v
$(BENCH): $(DESIGN) $(RTL) $(TB_DIR)/scatter_classifier_tb.sv $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(BENCH_DIR)/obj \
	  --top-module scatter_classifier_tb $(RTL) $(BENCH_MODELS) $(TB_DIR)/scatter_classifier_tb.sv \
	  -o $(abspath $(BENCH)) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

test-long: $(BENCH)
	$(BENCH) +case=wrap +period_ns=8.51 > $(BENCH_DIR)/wrap.log 2>&1 || true
	grep -v '^- ' $(BENCH_DIR)/wrap.log | tail -3
	test "$$(grep -v '^- ' $(BENCH_DIR)/wrap.log | tail -1)" = "BENCH PASS"

# OTHER KERNEL WIDTHS
# Sign-off runs the bench at the block's width of 4 and forbids a bench that overrides it, so each other width is
# built from a copy of the top's source with its default changed. From release 1.3 on the bench checks INFO against a
# width of its own, which the copy of the bench follows.
OTHER_WIDTHS := 5 6
TOP_SOURCE = $(filter %/$(TOP).sv,$(RTL))

$(BENCH_DIR)/width%/scatter_classifier_tb: $(DESIGN) $(RTL) $(TB_DIR)/scatter_classifier_tb.sv $(BENCH_MODELS)
	mkdir -p $(dir $@)
	test -n "$(TOP_SOURCE)"
	sed 's/parameter int KERNEL_WIDTH = 4$$/parameter int KERNEL_WIDTH = $*/' $(TOP_SOURCE) > $(dir $@)$(TOP).sv
	grep -q 'parameter int KERNEL_WIDTH = $*$$' $(dir $@)$(TOP).sv
	sed 's/^\( *localparam int KERNEL_WIDTH = \)4;/\1$*;/' $(TB_DIR)/scatter_classifier_tb.sv > $(dir $@)scatter_classifier_tb.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(dir $@)obj \
	  --top-module scatter_classifier_tb $(filter-out $(TOP_SOURCE),$(RTL)) $(dir $@)$(TOP).sv \
	  $(BENCH_MODELS) $(dir $@)scatter_classifier_tb.sv \
	  -o $(abspath $@) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

test-widths: $(foreach width,$(OTHER_WIDTHS),$(BENCH_DIR)/width$(width)/scatter_classifier_tb)
	for width in $(OTHER_WIDTHS); do \
	  log=$(BENCH_DIR)/width$$width/kernel.log; \
	  $(BENCH_DIR)/width$$width/scatter_classifier_tb +case=kernel_w$$width > $$log 2>&1; \
	  tail -2 $$log; \
	  test "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" || exit 1; \
	done
