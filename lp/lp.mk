# RELEASE 1.6: THE SINGLE-PORT MEMORY DERIVATIVE scatter_classifier_lp
# Release 1.4's function with the TDI partial sums and the line buffers on single-port 256x64 SRAMs that hold two
# columns a word, built from its RTL as a block of its own, with its own outline and release 1.3's spare cells. Its
# sources are release 1.4's source copy with the derivative's changed and new RTL files (lp/source.sh). Every layout
# stage and timing script runs through lp/stage.tcl, which gives the block's scripts both SRAM types.
LP_TOP := scatter_classifier_lp
LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_DESIGN := lp/design.json
LP_CONFIG := signoff/$(LP_TOP).toml
LP_RTL_SOURCES := $(sort $(wildcard lp/rtl/*.sv))
LP_FAULT_SOURCES := $(sort $(wildcard lp/faults/*.patch))
LP_SRAMS := $(SRAM) RM_IHPSG13_1P_256x64_c2_bm_bist
LP_STAGE_INPUTS := lp/stage.tcl lp/sram_types.tcl
# The derivative's outline, from the floorplan's own rule (53% starting utilization over the core, 1.5:1, whole
# rows) on its first synthesis (run lp-1), and never derived again
LP_OUTLINE ?= 2171.61 1447.74
# That synthesis's standard cells with their scan growth, and the SRAMs, in um2, against which the floorplan check
# holds the die at 53% within 0.5 points
LP_START_AREA ?= 1627525
LP_START_UTILIZATION := 53.0 0.5
# Release 1.0's pins, whose edges, shapes and order the derivative keeps: its final DEF, or in CI, which does not
# route release 1.0, its floorplan DEF, where the pins stand as in the final one
LP_PIN_DEF ?= $(FINAL_DEF)

LP_MAKE = $(MAKE) --no-print-directory TOP=$(LP_TOP) BUILD=$(LP_BUILD) DESIGN=$(LP_DESIGN) SIGNOFF_CONFIG=$(LP_CONFIG) \
  OUTLINE="$(LP_OUTLINE)" KERNEL_WIDTH= TB_DIR=$(LP_SRC)/tb START_UTILIZATION="$(LP_START_UTILIZATION)" \
  START_AREA="$(LP_START_AREA)" PIN_TABLE=doc/pin_table_lp.rst SRAM_MASTERS="$(LP_SRAMS)" STAGE_WRAPPER=lp/stage.tcl \
  STAGE_INPUTS="$(LP_STAGE_INPUTS)" FLOORPLAN_SCRIPT=lp/floorplan.tcl FLOORPLAN_INPUTS="flow/pdn.tcl $(LP_PIN_DEF)" \
  PIN_DEF=$(LP_PIN_DEF) GDS_SCRIPT=lp/gds.py \
  PLACE_SCRIPT=lp/place.tcl PLACE_INPUTS="spares/place.tcl flow/place.tcl spares/spares.tcl" \
  ECO_SCRIPT=lp/eco.tcl ECO_INPUTS=flow/eco.tcl

LP_TARGETS := synth floorplan place cts groute route eco gds views eq eq-final \
              check-floorplan check-final clock-tree scan-enable scan-shift x-check check-views \
              pin-table test-long test-widths
.PHONY: lp lp-source lp-test lp-signoff lp-model-test $(addprefix lp-,$(LP_TARGETS))

lp-source: $(LP_SRC)/ready

$(LP_BUILD)/source.sha: FORCE
	@$(call stamp,$@,$(LP_RTL_SOURCES) $(LP_FAULT_SOURCES) lp/source.sh scripts/move_faults.sh,)

# The sources, and release 1.4's planted faults moved onto the copy with the derivative's own
$(LP_SRC)/ready: $(LP_BUILD)/source.sha $(REV1_SRC)/ready
	lp/source.sh $(REV1_SRC) $(LP_SRC)
	TOP_FILE=$(LP_TOP).sv scripts/move_faults.sh $(LP_SRC) $(LP_BUILD)/faults lp/faults
	touch $@

# Every stage and check of the release
$(addprefix lp-,$(LP_TARGETS)): lp-%: $(LP_SRC)/ready
	+$(LP_MAKE) $*

lp: $(LP_SRC)/ready
	+$(LP_MAKE) gds views

# The function checks that sign-off makes on the derivative's RTL and bench
lp-test: $(LP_SRC)/ready
	signoff run $(LP_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/lp_test

# Sign-off's early checks on the placed layout, run from the project's root like every sign-off run
lp-early: lp-place
	$(PIN) signoff run $(LP_CONFIG) --early $(LP_BUILD)/flow/$(LP_TOP).scan_enable.def

# CI's flow: placement, equivalence, the early checks, and the floorplan checks with the starting utilization
lp-ci-flow:
	$(MAKE) lp-place
	$(MAKE) lp-eq
	$(MAKE) lp-early
	$(MAKE) lp-check-floorplan

# SRAM MODEL
# The single-port SRAM's simulation model against its operation table, in both simulators
LP_MODEL_DIR := $(LP_BUILD)/model_test
lp-model-test:
	mkdir -p $(LP_MODEL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(LP_MODEL_DIR)/obj \
	  --top-module sram_1p_model_tb tb/models/sram_1p_model.v tests/sram_1p_model_tb.sv \
	  -o $(abspath $(LP_MODEL_DIR))/sram_1p_model_tb > $(LP_MODEL_DIR)/build.log 2>&1 || { tail -20 $(LP_MODEL_DIR)/build.log; exit 1; }
	$(LP_MODEL_DIR)/sram_1p_model_tb > $(LP_MODEL_DIR)/two_state.log 2>&1 || true
	printf '%s\n' tb/models/sram_1p_model.v tests/sram_1p_model_tb.sv > $(LP_MODEL_DIR)/files.f
	$(call simulator,sram_1p_model_tb) $(LP_MODEL_DIR)/files.f > $(LP_MODEL_DIR)/four_state.log 2>&1 || true
	for log in two_state four_state; do \
	  echo "$$log: $$(grep -o 'MODEL \(PASS\|FAIL\)' $(LP_MODEL_DIR)/$$log.log | tail -1)"; \
	  test "$$(grep -v '^- ' $(LP_MODEL_DIR)/$$log.log | tail -1)" = "MODEL PASS" || status=1; \
	done; exit $${status:-0}

# TIMING TABLE
# Release 1.5's table of worst paths by unit and by the paths that the plan names, at the slow corner with
# propagated clocks and sign-off's derates, on the layout after clock tree synthesis (or LP_TABLE_DB)
LP_TABLE_DB ?= $(LP_BUILD)/flow/$(LP_TOP).cts.odb
LP_TABLE ?= $(LP_BUILD)/checks/timing_table.txt
LP_TABLE_SPEF ?=
.PHONY: lp-timing-table lp-timing-final
lp-timing-table: STAGE_WRAPPER = lp/stage.tcl
lp-timing-table:
	mkdir -p $(dir $(LP_TABLE))
	TOP=$(LP_TOP) FLOW_INPUT=$(LP_TABLE_DB) TABLE=$(LP_TABLE) \
	  $(if $(LP_TABLE_SPEF),TABLE_SPEF=$(LP_TABLE_SPEF)) $(call timing,f130/timing_table.tcl,$(LP_TABLE).log)
	cat $(LP_TABLE)

lp-timing-final:
	$(MAKE) lp-timing-table LP_TABLE_DB=$(LP_BUILD)/flow/$(LP_TOP).eco.odb LP_TABLE_SPEF=$(LP_VIEWS_DIR)/$(LP_TOP).spef \
	  LP_TABLE=$(LP_CHECKS)/timing_final.txt

# OWN CHECKS OF THE FINAL LAYOUT
# The block's checks (clock tree, scan enable, the routed netlist against the derivative's RTL, floorplan, starting
# utilization, scan shift, X check, views), then the abstract view's pins against release 1.0's (the same edges,
# layers, shapes and order along each edge), and release 1.3's spare checks on the derivative's own layout: reach,
# ties at METAL_REV 1, and the mapping of release 1.4's change list as a sample change, which must map.
LP_DEF := $(LP_BUILD)/final/$(LP_TOP).def
LP_VIEWS_DIR := $(LP_BUILD)/views
LP_CHECKS := $(LP_BUILD)/checks
LP_CHECK_TARGETS := lp-clock-tree lp-scan-enable lp-eq-final lp-check-final lp-check-start lp-scan-shift lp-x-check \
                    lp-check-views lp-check-lef lp-check-reach lp-check-ties lp-check-mapping lp-test-widths
.PHONY: lp-checks lp-check-start lp-check-lef lp-check-reach lp-check-ties lp-check-mapping
lp-checks lp-check-start lp-check-lef lp-check-reach lp-check-ties lp-check-mapping: SRAM_MASTERS = $(LP_SRAMS)

lp-checks:
	status=0; \
	for check in $(LP_CHECK_TARGETS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# The floorplan as it stands, against the first synthesis's area: 53.0% within 0.5 points, 1.5:1
lp-check-start:
	FLOORPLAN_DEF=$(LP_BUILD)/flow/$(LP_TOP).floorplan.def START_UTILIZATION="$(LP_START_UTILIZATION)" \
	  START_AREA="$(LP_START_AREA)" $(PIN) openroad -no_init -exit scripts/check_start.tcl

lp-check-lef:
	mkdir -p $(LP_CHECKS)
	python3 scripts/compare_lef.py --pin-order $(VIEWS_DIR)/$(TOP).lef $(LP_VIEWS_DIR)/$(LP_TOP).lef \
	  > $(LP_CHECKS)/lef.txt; status=$$?; cat $(LP_CHECKS)/lef.txt; exit $$status

lp-check-reach:
	$(call spares_check,reach,$(LP_DEF))

lp-check-ties: SPARES_METAL_REV = 1
lp-check-ties:
	$(call spares_check,ties,$(LP_DEF))

# The sample is release 1.4's change list with its revision ties those of the next revision, METAL_REV 2, as on
# release 1.5
LP_SAMPLE := $(LP_CHECKS)/sample_change.txt
lp-check-mapping: SPARES_CHANGE = $(LP_SAMPLE)
lp-check-mapping:
	mkdir -p $(LP_CHECKS)
	sed '/^# METAL_REV 1$$/,$$d' spares/changes/status_dropped_beats.txt > $(LP_SAMPLE)
	printf '%s\n' '# METAL_REV 2' 'tie u_registers.g_revision[0].u_bit.g_high.u_cell revision_tie_0_opposite' \
	  'tie u_registers.g_revision[1].u_bit.g_low.u_cell revision_tie_1_opposite' >> $(LP_SAMPLE)
	grep -q '^gate read_3 ' $(LP_SAMPLE)
	$(call spares_check,mapping,$(LP_DEF))

# SIGN-OFF
# The sign-off command from the project's root, then every own check. The LEF check reads release 1.0's views, which
# make signoff has built by then, so that they are built here too when this release is signed off alone.
# LP_SIGNOFF_FLAGS adds options to this release's run alone, such as --record for its first rows.
LP_SIGNOFF_FLAGS ?=
lp-signoff: lp
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF_ENV) $(PIN) signoff run $(LP_CONFIG) --out $(BUILD)/signoff/lp -j $(THREADS) $(SIGNOFF_FLAGS) \
	  $(LP_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) lp-checks || status=1; \
	exit $$status

lp-signoff-release:
	$(SIGNOFF_ENV) $(PIN) signoff run $(LP_CONFIG) --release --out $(BUILD)/signoff/lp_release -j $(THREADS)

# PICTURES
# The spare clusters and revision ties marked in red on the final layout, and the global route's track usage by
# gcell before detailed routing
LP_PICTURE := runs/$(LP_TOP)_final.png
LP_CONGESTION := runs/$(LP_TOP)_congestion.png
.PHONY: lp-pictures
lp-pictures: $(LP_PICTURE) $(LP_CONGESTION)

$(LP_PICTURE): $(LP_DEF) scripts/marked_picture.py
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=640 PICTURE_MARK='^(spare_|revision_tie_)' SRAM_MASTERS="$(LP_SRAMS)" \
	  $(PIN) $(PYTHON_EXE) scripts/marked_picture.py

$(LP_CONGESTION): STAGE_WRAPPER = lp/stage.tcl
$(LP_CONGESTION): $(LP_BUILD)/flow/$(LP_TOP).groute.odb scripts/congestion_map.tcl scripts/congestion_map.py
	CONGESTION_DB=$< CONGESTION_CSV=$(LP_BUILD)/flow/congestion.csv CONGESTION_MACROS=$(LP_BUILD)/flow/macros.csv \
	  $(call read_database,scripts/congestion_map.tcl,$(LP_BUILD)/flow/congestion_map.log)
	CONGESTION_CSV=$(LP_BUILD)/flow/congestion.csv CONGESTION_MACROS=$(LP_BUILD)/flow/macros.csv CONGESTION_PICTURE=$@ \
	  $(PIN) $(PYTHON_EXE) scripts/congestion_map.py > $(LP_BUILD)/flow/congestion.txt
	cat $(LP_BUILD)/flow/congestion.txt

# POWER TRIAL
# Power at the slow corner before detailed routing: the workload run of the bench on the RTL, with a VCD of the
# design from the end of reset, read on the layout after clock tree synthesis (or LP_POWER_DB) with parasitics
# estimated from placement (or LP_POWER_PARASITICS=global_routing on the global-routed layout). lp-power-calibration
# runs the same on release 1.4's final layout, whose sign-off figure is known.
LP_POWER_DIR ?= $(LP_BUILD)/power_trial
LP_POWER_DB ?= $(LP_BUILD)/flow/$(LP_TOP).cts.odb
LP_POWER_PARASITICS ?= placement
LP_POWER_SPEF ?=
REV1_POWER_DB ?= $(REV1_FLOW)/$(TOP).final.odb
.PHONY: lp-power-trial lp-power-calibration

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$1"))["files"]))')
workload_arguments = $(shell python3 -c 'import json; design = json.load(open("$1")); \
  print(design["bench"]["plusargs"][0], "+period_ns=%s" % design["clocks"][0]["period_ns"])')

# $(call power_trial,DESIGN,SOURCE,TOP,DATABASE,DIR)
define power_trial
mkdir -p $5
$(PIN) verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $5/obj \
  --top-module power_trial_tb $(call design_files,$1) $2/tb/models/sram_model.v $2/tb/models/sram_1p_model.v \
  $2/tb/models/cells.v $2/tb/scatter_classifier_tb.sv lp/power_trial_tb.sv -o $(abspath $5)/power_trial_tb \
  > $5/build.log 2>&1 || { tail -20 $5/build.log; exit 1; }
$(PIN) $5/power_trial_tb $(call workload_arguments,$1) +vcd=$5/workload.vcd > $5/bench.log 2>&1 || true
test "$$(grep -v '^- ' $5/bench.log | tail -1)" = "BENCH PASS" || { tail -5 $5/bench.log; exit 1; }
$(PIN) python3 lp/flatten_vcd.py --scope power_trial_tb.bench.dut --cells u_macro,u_cell $5/workload.vcd $5/design.vcd
rm $5/workload.vcd
TOP=$3 FLOW_INPUT=$4 POWER_VCD=$5/design.vcd POWER_SCOPE=power_trial_tb/bench/dut \
  POWER_PARASITICS=$(LP_POWER_PARASITICS) POWER_SPEF=$(LP_POWER_SPEF) $(call timing,lp/power_trial.tcl,$5/power.log)
grep '^POWER ' $5/power.log
endef

lp-power-trial: STAGE_WRAPPER = lp/stage.tcl
lp-power-trial: $(LP_SRC)/ready
	$(call power_trial,$(LP_DESIGN),$(LP_SRC),$(LP_TOP),$(LP_POWER_DB),$(LP_POWER_DIR))

# Sign-off gave release 1.4 68.8 mW, of which 48.4 mW in the SRAMs and 4.9 mW in the clock network.
lp-power-calibration: STAGE_WRAPPER = lp/stage.tcl
lp-power-calibration: $(REV1_SRC)/ready
	$(call power_trial,$(REV1_DESIGN),$(REV1_SRC),$(TOP),$(REV1_POWER_DB),$(LP_POWER_DIR)/rev1)

# POWER SPLIT
# Sign-off's power by instance, split into the SRAMs of each type, the clock network and logic, for this release and
# release 1.4
LP_POWER_TABLE ?= $(BUILD)/signoff/lp/power/instances.tsv
REV1_POWER_TABLE ?= $(BUILD)/signoff/rev1/power/instances.tsv
.PHONY: lp-power-split
lp-power-split:
	status=0; \
	for table in $(LP_POWER_TABLE) $(REV1_POWER_TABLE); do python3 lp/power_split.py $$table || status=1; done; \
	exit $$status
