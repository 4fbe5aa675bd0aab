# RELEASE 1.2: THE KERNEL_WIDTH 5 DERIVATIVE scatter_classifier_k5
# The derivative is release 1.1's design at KERNEL_WIDTH 5, hardened from its RTL as a block of its own. Its sources
# are made under its build folder from release 1.0's files and release 1.1's patches (k5/source.sh), and the
# release's own recipes and flow scripts build, check and sign it off, with the derivative's name, design
# description, outline, build folder and testbenches.
K5_TOP := scatter_classifier_k5
K5_BUILD := $(BUILD)/k5
K5_SRC := $(K5_BUILD)/src
K5_DESIGN := k5/design.json
K5_CONFIG := signoff/$(K5_TOP).toml
# The derivative's outline, from the floorplan's own rule (53% starting utilization over the core, 1.5:1, whole
# rows) on its first synthesis; set K5_OUTLINE empty to compute it again.
K5_OUTLINE ?= 2387.07 1591.38
K5_START_UTILIZATION := 53.0 0.5
K5_FAULT_SOURCES := $(sort $(wildcard tests/faults/*.patch eco/medians/faults/*.patch k5/faults/*.patch))

K5_MAKE = $(MAKE) --no-print-directory TOP=$(K5_TOP) BUILD=$(K5_BUILD) DESIGN=$(K5_DESIGN) SIGNOFF_CONFIG=$(K5_CONFIG) \
  OUTLINE="$(K5_OUTLINE)" KERNEL_WIDTH= TB_DIR=$(K5_SRC)/tb START_UTILIZATION="$(K5_START_UTILIZATION)" \
  PIN_TABLE=doc/pin_table_k5.rst

K5_TARGETS := synth floorplan place cts groute route eco gds views picture routed-picture eq eq-final early \
              check-floorplan check-start check-final clock-tree scan-enable scan-shift x-check check-views ci-flow \
              block-signoff signoff-release pin-table test-long
.PHONY: k5 k5-source k5-test k5-signoff $(addprefix k5-,$(K5_TARGETS))

k5-source: $(K5_SRC)/ready

$(K5_BUILD)/source.sha: FORCE
	@$(call stamp,$@,$(RELEASE_SOURCES) $(MEDIANS_PATCHES) $(K5_FAULT_SOURCES) k5/source.sh scripts/move_faults.sh,)

# The sources, and the planted faults of releases 1.0 and 1.1 moved onto the copy with the derivative's own
$(K5_SRC)/ready: $(K5_BUILD)/source.sha
	k5/source.sh $(K5_SRC)
	scripts/move_faults.sh $(K5_SRC) $(K5_BUILD)/faults k5/faults
	touch $@

# Every stage and check of the release, on the derivative
$(addprefix k5-,$(K5_TARGETS)): k5-%: $(K5_SRC)/ready
	+$(K5_MAKE) $*

k5: $(K5_SRC)/ready
	+$(K5_MAKE) gds views

k5-signoff: k5-block-signoff

# The function checks that sign-off makes on the derivative's RTL and bench
k5-test: $(K5_SRC)/ready
	signoff run $(K5_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/k5_test
