TOP := scatter_classifier
DESIGN ?= design.json
BUILD ?= build
THREADS ?= 8
CPUS ?= 0-7
OUTLINE ?=
KERNEL_WIDTH ?=
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TOP THREADS OUTLINE KERNEL_WIDTH

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQ_DIR := $(shell realpath -m $(BUILD))/eq
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOW_DIR)/$(TOP).floorplan.odb
PLACED_DB := $(FLOW_DIR)/$(TOP).placed.odb
PLACED_DEF := $(FLOW_DIR)/$(TOP).placed.def
PLACED_NETLIST := $(FLOW_DIR)/$(TOP).placed.v
REPORT := $(FLOW_DIR)/reports/timing.txt
PICTURE := runs/$(TOP)_placed.png

include tools/tools.mk

.PHONY: synth floorplan place eq early check-floorplan picture ci-flow clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DB) $(REPORT)
picture: $(PICTURE)

# STAMPS
# A stage is redone when the content of its inputs or settings changes, whatever their dates.
stamp = mkdir -p $(dir $1) && { sha256sum $2 && echo '$3'; } > $1.new && { cmp -s $1.new $1 && rm $1.new || mv $1.new $1; }

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL)" || { echo "no file list in $(DESIGN)"; exit 1; }
	@$(call stamp,$@,$(RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc,KERNEL_WIDTH=$(KERNEL_WIDTH))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/files.txt
	$(call synthesize,$(SYNTH_DIR)/files.txt,$(SYNTH_DIR))

# FLOORPLAN
$(FLOW_DIR)/floorplan.sha: $(NETLIST) FORCE
	@$(call stamp,$@,$< flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl constraints/func.sdc,OUTLINE=$(OUTLINE))

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.sha
	$(call layout,flow/floorplan.tcl,$(NETLIST),$(FLOW_DIR)/floorplan.log)

# PLACEMENT
$(FLOW_DIR)/place.sha: $(FLOORPLAN_DB) FORCE
	@$(call stamp,$@,$< flow/setup.tcl flow/place.tcl flow/scan.tcl constraints/func.sdc,)

$(PLACED_DB): $(FLOW_DIR)/place.sha
	$(call layout,flow/place.tcl,$(FLOORPLAN_DB),$(FLOW_DIR)/place.log)

$(FLOW_DIR)/report.sha: $(PLACED_DB) FORCE
	@$(call stamp,$@,$< flow/setup.tcl flow/report.tcl constraints/func.sdc constraints/shift.sdc,)

$(REPORT): $(FLOW_DIR)/report.sha
	$(call layout,flow/report.tcl,$(PLACED_DB),$(FLOW_DIR)/report.log)

# CHECKS
eq: $(PLACED_DB)
	$(call equivalence,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR))

early: $(PLACED_DB)
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DB)
	PLACED_DEF=$(PLACED_DEF) $(PIN) openroad -no_init -exit scripts/check_floorplan.tcl

ci-flow:
	$(MAKE) place
	$(MAKE) eq
	$(MAKE) early
	$(MAKE) check-floorplan

# PICTURE
$(PICTURE): $(PLACED_DB) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -exit flow/picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/eq

# VERIFICATION
SIGNOFF_CORES ?= 4

.PHONY: model-test cases test signoff-bench

model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/test

# OWN CHECKS
CHECKS_DIR := $(BUILD)/checks
CHECK_CPUS ?= 8-11
CHECK_THREADS ?= 4

.PHONY: scan-shift x-check

scan-shift: $(PLACED_DB)
	SIMULATOR="$(call simulator,scan_shift_tb)" scripts/scan_shift $(PLACED_NETLIST) $(FLOW_DIR)/scan_chains.txt $(CHECKS_DIR)

x-check: $(NETLIST)
	SIMULATOR="$(call simulator,x_check_tb)" RTL="$(RTL)" scripts/x_check $(NETLIST) $(CHECKS_DIR)
