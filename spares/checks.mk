# SPARE CELL CHECKS
# Reach, ties and change mapping on one layout, the placed one unless SPARES_CHECK_DEF names another. The mapping
# check maps SPARES_CHANGE, the release 1.4 change unless named otherwise, and writes its result to SPARES_MAP when
# that names a file. The tie check holds the revision field to SPARES_METAL_REV (0 for release 1.3, 1 for release
# 1.4).
SPARES_PLACED_DEF = $(SPARES_BUILD)/flow/$(TOP).scan_enable.def
SPARES_FINAL_DEF = $(SPARES_BUILD)/final/$(TOP).def
SPARES_CHECK_DEF ?= $(SPARES_PLACED_DEF)
SPARES_CHANGE ?= spares/changes/status_dropped_beats.txt
SPARES_METAL_REV ?= 0
SPARES_MAP ?=
SPARES_MAPPING ?=

spares_check = SPARES_DEF=$2 SPARES_CHANGE=$(SPARES_CHANGE) SPARES_METAL_REV=$(SPARES_METAL_REV) \
  $(if $(SPARES_MAP),SPARES_MAP=$(SPARES_MAP)) $(if $(SPARES_MAPPING),SPARES_MAPPING=$(SPARES_MAPPING)) \
  $(PIN) openroad -no_init -exit spares/check_$1.tcl

.PHONY: spares-check-reach spares-check-ties spares-check-mapping spares-check-mapping-report spares-checks-placed \
        spares-checks-final

spares-check-reach spares-check-ties spares-check-mapping: spares-check-%:
	$(call spares_check,$*,$(SPARES_CHECK_DEF))

# The free spares near the read data register, for a layout whose change is already made
spares-check-mapping-report: SPARES_MAPPING = report
spares-check-mapping-report:
	$(call spares_check,mapping,$(SPARES_CHECK_DEF))

spares-checks-placed: SPARES_LAYOUT = $(SPARES_PLACED_DEF)
spares-checks-final: SPARES_LAYOUT = $(SPARES_FINAL_DEF)
spares-checks-placed spares-checks-final:
	$(call spares_check,reach,$(SPARES_LAYOUT))
	$(call spares_check,ties,$(SPARES_LAYOUT))
	$(call spares_check,mapping,$(SPARES_LAYOUT))
