# SPARE CELL CHECKS
# Reach, ties and change mapping on one layout, the placed one unless SPARES_CHECK_DEF names another. The mapping
# check maps SPARES_CHANGE, the release 1.4 change unless named otherwise.
SPARES_PLACED_DEF = $(SPARES_BUILD)/flow/$(TOP).scan_enable.def
SPARES_FINAL_DEF = $(SPARES_BUILD)/final/$(TOP).def
SPARES_CHECK_DEF ?= $(SPARES_PLACED_DEF)
SPARES_CHANGE ?= spares/changes/status_dropped_beats.txt

spares_check = SPARES_DEF=$2 SPARES_CHANGE=$(SPARES_CHANGE) $(PIN) openroad -no_init -exit spares/check_$1.tcl

.PHONY: spares-check-reach spares-check-ties spares-check-mapping spares-checks-placed spares-checks-final

spares-check-reach spares-check-ties spares-check-mapping: spares-check-%:
	$(call spares_check,$*,$(SPARES_CHECK_DEF))

spares-checks-placed: SPARES_LAYOUT = $(SPARES_PLACED_DEF)
spares-checks-final: SPARES_LAYOUT = $(SPARES_FINAL_DEF)
spares-checks-placed spares-checks-final:
	$(call spares_check,reach,$(SPARES_LAYOUT))
	$(call spares_check,ties,$(SPARES_LAYOUT))
	$(call spares_check,mapping,$(SPARES_LAYOUT))
