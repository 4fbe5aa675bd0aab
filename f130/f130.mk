# RELEASE 1.5: THE 130 MHz SPEED GRADE scatter_classifier_f130
# Release 1.4's function closed at a 7.69 ns core clock and 15.38 ns AXI clock, built from its RTL on release 1.0's
# outline and pin places, with release 1.3's spare cells. Its sources are release 1.4's source copy with the grade's
# changed RTL files (f130/source.sh). The layout scripts read the constraints as constraints/func.sdc, so the
# release's stages run in a working folder whose entries are links to the project's, but for constraints/func.sdc,
# which is the grade's own (f130/constraints/func.sdc). The folder lies outside the project, so that sign-off's
# copies of the project take no link into it, and each copy makes its own.
F130_BUILD := $(BUILD)/f130
F130_SRC := $(F130_BUILD)/src
F130_DESIGN := f130/design.json
F130_CONFIG := signoff/$(TOP)_f130.toml
F130_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(F130_DESIGN)"))["files"]))' 2>/dev/null)
F130_CHANGED_RTL := $(sort $(wildcard f130/rtl/*.sv))
F130_FAULT_SOURCES := $(sort $(wildcard f130/faults/*.patch))
F130_ROOT := $(or $(TMPDIR),/tmp)/$(TOP)_f130_$(shell printf '%s' '$(CURDIR)' | sha256sum | cut -c1-12)
# Pins come from release 1.0's final DEF; CI reads the same pins from its floorplan, and sign-off's frozen check
# holds them to the final DEF.
F130_PIN_DEF ?= $(FINAL_DEF)
# The SRAM clock pins lead the mean arrival at their read data capture registers by this window at the slow corner,
# and the other sinks keep within F130_SINK_SKEW of each other (Speed grade at 130 MHz, the SRAM read path).
F130_LEAD := 0.25 0.35
F130_SINK_SKEW := 0.25
# A read data capture register stands within this distance of its SRAM pin, pin centre to D pin, along x and y
F130_CAPTURE_REACH := 30.0

F130_MAKE = $(MAKE) --no-print-directory -C $(F130_ROOT) BUILD=$(F130_BUILD) DESIGN=$(F130_DESIGN) \
  SIGNOFF_CONFIG=$(F130_CONFIG) KERNEL_WIDTH= TB_DIR=$(F130_SRC)/tb PIN_TABLE=doc/pin_table_f130.rst \
  FLOORPLAN_SCRIPT=f130/floorplan.tcl FLOORPLAN_INPUTS="spares/floorplan.tcl flow/floorplan.tcl $(F130_PIN_DEF)" \
  PIN_DEF=$(F130_PIN_DEF) PLACE_SCRIPT=f130/place.tcl \
  PLACE_INPUTS="spares/place.tcl flow/place.tcl spares/spares.tcl f130/capture.tcl" \
  CTS_SCRIPT=f130/cts.tcl CTS_INPUTS="flow/cts.tcl f130/capture.tcl f130/lead.tcl" \
  GROUTE_SCRIPT=f130/global_route.tcl GROUTE_INPUTS="flow/global_route.tcl f130/capture.tcl f130/lead.tcl" \
  ECO_SCRIPT=f130/eco.tcl ECO_INPUTS="flow/eco.tcl f130/capture.tcl f130/lead.tcl" CLOCK_LEAD="$(F130_LEAD)" CLOCK_SINK_SKEW=$(F130_SINK_SKEW) \
  CAPTURE_REACH=$(F130_CAPTURE_REACH)

F130_TARGETS := synth floorplan place cts groute route eco gds views picture routed-picture eq eq-final \
                check-floorplan check-final clock-tree scan-enable scan-shift x-check check-views pin-table test-long
.PHONY: f130 f130-source f130-root f130-test f130-signoff f130-signoff-release f130-early f130-ci-flow \
        $(addprefix f130-,$(F130_TARGETS))

f130-source: $(F130_SRC)/ready

$(F130_BUILD)/source.sha: FORCE
	@$(call stamp,$@,$(F130_CHANGED_RTL) $(F130_FAULT_SOURCES) f130/source.sh scripts/move_faults.sh,)

# The sources, and release 1.4's planted faults moved onto the copy with the grade's own
$(F130_SRC)/ready: $(F130_BUILD)/source.sha $(REV1_SRC)/ready
	f130/source.sh $(REV1_SRC) $(F130_SRC)
	scripts/move_faults.sh $(F130_SRC) $(F130_BUILD)/faults f130/faults
	touch $@

# The working folder, made again on every call, since a copy of the project needs links of its own
f130-root:
	mkdir -p $(F130_ROOT)/constraints
	for entry in $(filter-out constraints,$(wildcard *)); do ln -sfn $(CURDIR)/$$entry $(F130_ROOT)/$$entry; done
	ln -sfn $(CURDIR)/f130/constraints/func.sdc $(F130_ROOT)/constraints/func.sdc
	ln -sfn $(CURDIR)/constraints/shift.sdc $(F130_ROOT)/constraints/shift.sdc

# Every stage and check of the release, in the working folder
$(addprefix f130-,$(F130_TARGETS)): f130-%: $(F130_SRC)/ready f130-root
	+$(F130_MAKE) $*

f130: $(F130_SRC)/ready f130-root
	+$(F130_MAKE) gds views

# Sign-off's early checks on the placed layout, run from the project's root like every sign-off run
f130-early: f130-place
	$(PIN) signoff run $(F130_CONFIG) --early $(F130_BUILD)/flow/$(TOP).scan_enable.def

# CI's flow: placement, equivalence, the early checks and the floorplan check with the capture registers' reach
f130-ci-flow:
	$(MAKE) f130-place
	$(MAKE) f130-eq
	$(MAKE) f130-early
	$(MAKE) f130-check-floorplan

# The function checks that sign-off makes on the release's RTL and bench
f130-test: $(F130_SRC)/ready
	signoff run $(F130_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/f130_test

# TIMING TABLE
# The worst path of every unit and of the paths that the speed grade's plan names, at the slow corner with
# propagated clocks, on the layout after clock tree synthesis (or F130_TABLE_DB), for the RTL decisions
F130_TABLE_DB ?= $(F130_BUILD)/flow/$(TOP).cts.odb
F130_TABLE ?= $(F130_BUILD)/checks/timing_table.txt
F130_TABLE_SPEF ?=
.PHONY: f130-timing-table
f130-timing-table: f130-root
	mkdir -p $(dir $(F130_TABLE))
	cd $(F130_ROOT) && FLOW_INPUT=$(F130_TABLE_DB) TABLE=$(F130_TABLE) $(if $(F130_TABLE_SPEF),TABLE_SPEF=$(F130_TABLE_SPEF)) \
	  $(call timing,f130/timing_table.tcl,$(F130_TABLE).log)
	cat $(F130_TABLE)

# OWN CHECKS OF THE FINAL LAYOUT
# The block's checks in the working folder (clock tree with the lead window, scan enable, the routed netlist against
# the grade's RTL, floorplan with the capture registers' reach, scan shift, X check, views), then the abstract view's
# outline and pins against release 1.3's, and release 1.3's spare checks on the grade's own layout: reach, ties at
# METAL_REV 1, and the mapping of release 1.4's change list as a sample change, which must map.
F130_DEF := $(F130_BUILD)/final/$(TOP).def
F130_VIEWS_DIR := $(F130_BUILD)/views
F130_CHECKS := $(F130_BUILD)/checks
F130_CHECK_TARGETS := f130-clock-tree f130-scan-enable f130-eq-final f130-check-final f130-scan-shift f130-x-check \
                      f130-check-views f130-check-lef f130-check-reach f130-check-ties f130-check-mapping
.PHONY: f130-checks f130-check-lef f130-check-reach f130-check-ties f130-check-mapping

f130-checks:
	status=0; \
	for check in $(F130_CHECK_TARGETS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# The abstract view against release 1.3's: outline, pins, their shapes and layers the same; the statements that
# follow the wiring (obstructions, the pins' antenna figures) listed
f130-check-lef:
	mkdir -p $(F130_CHECKS)
	python3 scripts/compare_lef.py --list-layout $(SPARES_BUILD)/views/$(TOP).lef $(F130_VIEWS_DIR)/$(TOP).lef \
	  > $(F130_CHECKS)/lef.txt; status=$$?; cat $(F130_CHECKS)/lef.txt; exit $$status

f130-check-reach:
	$(call spares_check,reach,$(F130_DEF))

f130-check-ties: SPARES_METAL_REV = 1
f130-check-ties:
	$(call spares_check,ties,$(F130_DEF))

# The sample is release 1.4's change list with its revision ties those of the next revision on this base, METAL_REV
# 2: bit 0 back to its tie-low twin and bit 1 onto its tie-high twin.
F130_SAMPLE := $(F130_CHECKS)/sample_change.txt
f130-check-mapping: SPARES_CHANGE = $(F130_SAMPLE)
f130-check-mapping:
	mkdir -p $(F130_CHECKS)
	sed '/^# METAL_REV 1$$/,$$d' spares/changes/status_dropped_beats.txt > $(F130_SAMPLE)
	printf '%s\n' '# METAL_REV 2' 'tie u_registers.g_revision[0].u_bit.g_high.u_cell revision_tie_0_opposite' \
	  'tie u_registers.g_revision[1].u_bit.g_low.u_cell revision_tie_1_opposite' >> $(F130_SAMPLE)
	grep -q '^gate read_3 ' $(F130_SAMPLE)
	$(call spares_check,mapping,$(F130_DEF))

# SIGN-OFF
# The sign-off command from the project's root, then every own check. The checks above read the built files as they
# stand, so that a planted fault's damaged copy is what they judge.
# F130_SIGNOFF_FLAGS adds options to this release's run alone, such as --record for its first rows.
F130_SIGNOFF_FLAGS ?=
f130-signoff: f130
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF_ENV) $(PIN) signoff run $(F130_CONFIG) --out $(BUILD)/signoff/f130 -j $(THREADS) $(SIGNOFF_FLAGS) \
	  $(F130_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) f130-checks || status=1; \
	exit $$status

f130-signoff-release:
	$(SIGNOFF_ENV) $(PIN) signoff run $(F130_CONFIG) --release --out $(BUILD)/signoff/f130_release -j $(THREADS)

# PICTURES
# The spare clusters, revision ties and SRAM clock chains marked in red on the final layout, and the global route's
# track usage by gcell before detailed routing
F130_PICTURE := runs/$(TOP)_f130_routed.png
F130_CONGESTION := runs/$(TOP)_f130_congestion.png
.PHONY: f130-pictures
f130-pictures: $(F130_PICTURE) $(F130_CONGESTION)

$(F130_PICTURE): $(F130_DEF) scripts/marked_picture.py
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=640 PICTURE_MARK='^(spare_|revision_tie_|u_\S+_clock_delay_)' \
	  $(PIN) $(PYTHON_EXE) scripts/marked_picture.py

$(F130_CONGESTION): $(F130_BUILD)/flow/$(TOP).groute.odb scripts/congestion_map.tcl scripts/congestion_map.py
	CONGESTION_DB=$< CONGESTION_CSV=$(F130_BUILD)/flow/congestion.csv CONGESTION_MACROS=$(F130_BUILD)/flow/macros.csv \
	  $(call read_database,scripts/congestion_map.tcl,$(F130_BUILD)/flow/congestion_map.log)
	CONGESTION_CSV=$(F130_BUILD)/flow/congestion.csv CONGESTION_MACROS=$(F130_BUILD)/flow/macros.csv CONGESTION_PICTURE=$@ \
	  $(PIN) $(PYTHON_EXE) scripts/congestion_map.py > $(F130_BUILD)/flow/congestion.txt
	cat $(F130_BUILD)/flow/congestion.txt

# TIMING TABLE OF THE FINAL LAYOUT
# The same table on the final database with the hand-off SPEF, for the run record
.PHONY: f130-timing-final
f130-timing-final:
	$(MAKE) f130-timing-table F130_TABLE_DB=$(F130_BUILD)/flow/$(TOP).eco.odb F130_TABLE_SPEF=$(F130_VIEWS_DIR)/$(TOP).spef \
	  F130_TABLE=$(F130_CHECKS)/timing_final.txt
