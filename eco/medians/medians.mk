# RELEASE 1.1: BAND MEDIANS
# Release 1.0's sources stay as they are. The patches of this folder are applied to a copy under the build folder,
# and the ECO works on release 1.0's final layout, copied aside as its start.
MEDIANS_DIR := $(BUILD)/medians
MEDIANS_SRC := $(MEDIANS_DIR)/src
MEDIANS_DESIGN := eco/medians/design.json
MEDIANS_CONFIG := signoff/$(TOP)_medians.toml
MEDIANS_PATCHES := $(sort $(wildcard eco/medians/*.patch))
MEDIANS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MEDIANS_DESIGN)"))["files"]))' 2>/dev/null)
RELEASE_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.v))

.PHONY: medians-source medians-test

medians-source: $(MEDIANS_SRC)/ready

# PATCHED SOURCES
$(MEDIANS_DIR)/source.sha: FORCE
	@$(call stamp,$@,$(RELEASE_SOURCES) $(MEDIANS_PATCHES),)

$(MEDIANS_SRC)/ready: $(MEDIANS_DIR)/source.sha
	rm -rf $(MEDIANS_SRC) && mkdir -p $(MEDIANS_SRC)/tests
	cp -r rtl model tb $(MEDIANS_SRC)/
	for patch in $(MEDIANS_PATCHES); do patch -p1 -s -d $(MEDIANS_SRC) < $$patch || exit 1; done
	python3 $(MEDIANS_SRC)/model/make_cases.py -d $(MEDIANS_SRC)/tests/cases > $(MEDIANS_DIR)/cases.log
	touch $@

# FUNCTION CHECKS
medians-test: $(MEDIANS_SRC)/ready
	signoff run $(MEDIANS_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/medians_test
