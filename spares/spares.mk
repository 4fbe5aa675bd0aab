# RELEASE 1.3: SPARE CELLS AND THE REVISION FIELD
# Release 1.1's function at KERNEL_WIDTH 4, built from its RTL on release 1.0's outline and pin places, with
# spare cells put in after global placement. Its sources are made under its build folder from release 1.0's files,
# release 1.1's patches and the revision field's patches (spares/source.sh), and the release's own recipes run every
# stage and check with its design description, build folder, floorplan and placement scripts.
SPARES_BUILD := $(BUILD)/spares
SPARES_SRC := $(SPARES_BUILD)/src
SPARES_DESIGN := spares/design.json
SPARES_CONFIG := signoff/$(TOP)_spares.toml
SPARES_PATCHES := $(sort $(wildcard spares/*.patch))
SPARES_FAULT_SOURCES := $(sort $(wildcard tests/faults/*.patch eco/medians/faults/*.patch spares/faults/*.patch))
# Pins come from release 1.0's final DEF. CI, which does not route release 1.0, reads the same pins from its
# floorplan, and sign-off's frozen check holds them to the final DEF.
SPARES_PIN_DEF ?= $(FINAL_DEF)

include spares/checks.mk

SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) DESIGN=$(SPARES_DESIGN) SIGNOFF_CONFIG=$(SPARES_CONFIG) \
  KERNEL_WIDTH= TB_DIR=$(SPARES_SRC)/tb PIN_TABLE=doc/pin_table_spares.rst \
  FLOORPLAN_SCRIPT=spares/floorplan.tcl FLOORPLAN_INPUTS="flow/floorplan.tcl $(SPARES_PIN_DEF)" PIN_DEF=$(SPARES_PIN_DEF) \
  PLACE_SCRIPT=spares/place.tcl PLACE_INPUTS="flow/place.tcl spares/spares.tcl"

SPARES_TARGETS := synth floorplan place cts groute route eco gds views picture routed-picture eq eq-final early \
                  check-floorplan check-final clock-tree scan-enable scan-shift x-check check-views ci-flow \
                  block-signoff signoff-release pin-table test-long
.PHONY: spares spares-source spares-test spares-signoff $(addprefix spares-,$(SPARES_TARGETS))

spares-source: $(SPARES_SRC)/ready

$(SPARES_BUILD)/source.sha: FORCE
	@$(call stamp,$@,$(RELEASE_SOURCES) $(MEDIANS_PATCHES) $(SPARES_PATCHES) $(SPARES_FAULT_SOURCES) spares/source.sh \
	  scripts/move_faults.sh,)

# The sources, and the planted faults of releases 1.0 and 1.1 moved onto the copy with the release's own
$(SPARES_SRC)/ready: $(SPARES_BUILD)/source.sha
	spares/source.sh $(SPARES_SRC)
	scripts/move_faults.sh $(SPARES_SRC) $(SPARES_BUILD)/faults spares/faults
	touch $@

$(addprefix spares-,$(SPARES_TARGETS)): spares-%: $(SPARES_SRC)/ready
	+$(SPARES_MAKE) $*

spares: $(SPARES_SRC)/ready
	+$(SPARES_MAKE) gds views

# Sign-off with every own check of the block, then the spare checks on the final layout
spares-signoff:
	status=0; \
	$(MAKE) spares-block-signoff || status=1; \
	$(MAKE) spares-checks-final || status=1; \
	exit $$status

# The function checks that sign-off makes on the release's RTL and bench
spares-test: $(SPARES_SRC)/ready
	signoff run $(SPARES_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/spares_test

# PICTURES
# The spare clusters and revision ties marked in red on the placed and the final layouts
SPARES_PICTURES := runs/$(TOP)_spares_placed.png runs/$(TOP)_spares_routed.png
SPARES_CONGESTION := runs/$(TOP)_spares_congestion.png
.PHONY: spares-pictures
spares-pictures: $(SPARES_PICTURES) $(SPARES_CONGESTION)

runs/$(TOP)_spares_placed.png: $(SPARES_BUILD)/flow/$(TOP).scan_enable.def scripts/marked_picture.py
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=900 PICTURE_MARK='^(spare_|revision_tie_)' $(PIN) $(PYTHON_EXE) scripts/marked_picture.py

runs/$(TOP)_spares_routed.png: $(SPARES_BUILD)/final/$(TOP).def scripts/marked_picture.py
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=640 PICTURE_MARK='^(spare_|revision_tie_)' $(PIN) $(PYTHON_EXE) scripts/marked_picture.py

# CONGESTION MAP
# The global route's track usage by gcell, drawn before detailed routing, with a summary of the fullest gcells
$(SPARES_CONGESTION): $(SPARES_BUILD)/flow/$(TOP).groute.odb scripts/congestion_map.tcl scripts/congestion_map.py
	CONGESTION_DB=$< CONGESTION_CSV=$(SPARES_BUILD)/flow/congestion.csv CONGESTION_MACROS=$(SPARES_BUILD)/flow/macros.csv \
	  $(call read_database,scripts/congestion_map.tcl,$(SPARES_BUILD)/flow/congestion_map.log)
	CONGESTION_CSV=$(SPARES_BUILD)/flow/congestion.csv CONGESTION_MACROS=$(SPARES_BUILD)/flow/macros.csv CONGESTION_PICTURE=$@ \
	  $(PIN) $(PYTHON_EXE) scripts/congestion_map.py > $(SPARES_BUILD)/flow/congestion.txt
	cat $(SPARES_BUILD)/flow/congestion.txt

# DROPPED_BEATS READ PATH
# Its slack on the final layout, for the planned metal fix that lengthens it
.PHONY: spares-read-path
spares-read-path:
	READ_PATH_DEF=$(SPARES_BUILD)/final/$(TOP).def READ_PATH_SPEF=$(SPARES_BUILD)/views/$(TOP).spef \
	  $(PIN) openroad -no_init -exit spares/read_path.tcl > $(SPARES_BUILD)/read_path.txt 2>&1 \
	  || { tail -20 $(SPARES_BUILD)/read_path.txt; exit 1; }
	grep '^READ_PATH ' $(SPARES_BUILD)/read_path.txt
