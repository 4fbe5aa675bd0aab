# RELEASE 1.4: METAL-ONLY REVISION 1
# STATUS bit 3 (DROPPED_BEATS is not 0) and METAL_REV 1, made on release 1.3's spares in the interconnect alone.
# Release 1.3's sources and layout stay as they are: the patches of this folder are applied to a copy of release
# 1.3's sources under the build folder, and the edit works on release 1.3's final layout, copied aside as its start.
REV1_BUILD := $(BUILD)/rev1
REV1_SRC := $(REV1_BUILD)/src
REV1_DESIGN := eco/rev1/design.json
REV1_CONFIG := signoff/$(TOP)_rev1.toml
REV1_PATCHES := $(sort $(wildcard eco/rev1/*.patch))
REV1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV1_DESIGN)"))["files"]))' 2>/dev/null)
REV1_CHANGE ?= spares/changes/status_dropped_beats.txt

REV1_START := $(REV1_BUILD)/start
REV1_SYNTH := $(REV1_BUILD)/synth
REV1_FLOW := $(REV1_BUILD)/flow
REV1_FINAL := $(REV1_BUILD)/final
REV1_VIEWS_DIR := $(REV1_BUILD)/views
REV1_CHECKS := $(REV1_BUILD)/checks
REV1_NETLIST := $(REV1_SYNTH)/$(TOP).v
REV1_DEF := $(REV1_FINAL)/$(TOP).def
REV1_GDS := $(REV1_FINAL)/$(TOP).gds

.PHONY: rev1 rev1-source rev1-test rev1-test-long rev1-start rev1-synth rev1-mapping rev1-route rev1-views rev1-eq-edit \
        rev1-signoff rev1-signoff-release

rev1-source: $(REV1_SRC)/ready

# Only the long run crosses line 4096
rev1-test-long: $(REV1_SRC)/ready
	+$(MAKE) --no-print-directory BUILD=$(REV1_BUILD) DESIGN=$(REV1_DESIGN) TB_DIR=$(REV1_SRC)/tb test-long

# PATCHED SOURCES
$(REV1_BUILD)/source.sha: FORCE
	@$(call stamp,$@,$(RELEASE_SOURCES) $(MEDIANS_PATCHES) $(SPARES_PATCHES) $(REV1_PATCHES) $(SPARES_FAULT_SOURCES) \
	  $(wildcard eco/rev1/faults/*.patch) spares/source.sh eco/rev1/source.sh scripts/move_faults.sh,)

# The sources, and release 1.3's planted faults moved onto the copy with the release's own
$(REV1_SRC)/ready: $(REV1_BUILD)/source.sha
	eco/rev1/source.sh $(REV1_SRC)
	scripts/move_faults.sh $(REV1_SRC) $(REV1_BUILD)/faults eco/rev1/faults
	touch $@

# The function checks that sign-off makes on the release's RTL and bench
rev1-test: $(REV1_SRC)/ready
	signoff run $(REV1_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/rev1_test

# START
# Release 1.3's final database and DEF, its constraints and its scan chains, copied once that release is built
SPARES_FINAL_DB := $(SPARES_BUILD)/flow/$(TOP).eco.odb

$(REV1_START)/start.sha: FORCE
	@$(call stamp,$@,$(SPARES_FINAL_DEF) $(SPARES_FINAL_DB) constraints/func.sdc $(SPARES_BUILD)/flow/scan_chains.txt,)

$(REV1_START)/$(TOP).def: $(REV1_START)/start.sha
	cp $(SPARES_FINAL_DEF) $@
	cp $(SPARES_FINAL_DB) $(REV1_START)/$(TOP).odb
	cp constraints/func.sdc $(REV1_START)/$(TOP).sdc
	cp $(SPARES_BUILD)/flow/scan_chains.txt $(REV1_START)/scan_chains.txt
	sha256sum $@

rev1-start: $(REV1_START)/$(TOP).def

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence checks and of sign-off's netlist comparison
$(REV1_SYNTH)/inputs.sha: $(REV1_SRC)/ready FORCE
	@$(call stamp,$@,$(REV1_RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc,KERNEL_WIDTH=)

$(REV1_NETLIST): $(REV1_SYNTH)/inputs.sha
	printf '%s\n' $(REV1_RTL) > $(REV1_SYNTH)/files.txt
	$(call synthesize,$(REV1_SYNTH)/files.txt,$(REV1_SYNTH))

rev1-synth: $(REV1_NETLIST)

# MAPPING
# The mapping check on the start layout names the spare of every gate of the change
REV1_MAP := $(REV1_FLOW)/mapping.txt

$(REV1_FLOW)/mapping.sha: $(REV1_START)/$(TOP).def FORCE
	@$(call stamp,$@,$< $(REV1_CHANGE) spares/check_mapping.tcl spares/spare_cells.tcl,)

$(REV1_MAP): $(REV1_FLOW)/mapping.sha
	rm -f $@
	SPARES_MAP=$@ $(call spares_check,mapping,$(REV1_START)/$(TOP).def) > $(REV1_FLOW)/mapping.log 2>&1 \
	  || { grep -E 'FAIL|FIGURE' $(REV1_FLOW)/mapping.log; exit 1; }
	grep -E '^FIGURE' $(REV1_FLOW)/mapping.log

rev1-mapping: $(REV1_MAP)

# EDIT
# Connections only: each gate of the change onto its spare, and METAL_REV bit 0 onto its tie-high twin
REV1_ENV = REV1_FLOW=$(REV1_FLOW) REV1_MAP=$(REV1_MAP) REV1_CHANGE=$(REV1_CHANGE)

$(REV1_FLOW)/edit.sha: $(REV1_MAP) FORCE
	@$(call stamp,$@,$(REV1_START)/$(TOP).odb $(REV1_MAP) $(REV1_CHANGE) eco/rev1/edit.tcl,)

$(REV1_FLOW)/$(TOP).edit.def: $(REV1_FLOW)/edit.sha
	$(REV1_ENV) $(call layout,eco/rev1/edit.tcl,$(REV1_START)/$(TOP).odb,$(REV1_FLOW)/edit.log)

# The edited netlist against release 1.4's RTL, before any wire is drawn
rev1-eq-edit: $(REV1_FLOW)/$(TOP).edit.def $(REV1_NETLIST)
	$(call equivalence,$(REV1_FLOW)/$(TOP).edit.v,$(REV1_SYNTH)/stages,$(shell realpath -m $(REV1_BUILD))/eq_edit,$(REV1_RTL))

# WIRES OF THE CHANGED NETS
# Wires on pins that left a net are cut, and the plan names the nets to route whole and the branches to add
$(REV1_FLOW)/$(TOP).pruned.def: $(REV1_FLOW)/$(TOP).edit.def eco/rev1/wires.py
	python3 eco/rev1/wires.py prune $< $(REV1_FLOW)/moved_pins.txt $(REV1_FLOW)/net_pins.txt \
	  $(PLATFORM)/lef/sg13g2_tech.lef $@ $(REV1_FLOW)/plan.txt > $(REV1_FLOW)/prune.log || { tail -5 $(REV1_FLOW)/prune.log; exit 1; }
	tail -1 $(REV1_FLOW)/prune.log

# The branches are routed in a scratch session, with every other wire held, then spliced into the layout and
# checked by the router. A pass routes again the nets that the check names, a branch to the next pin of its net;
# a pass with nothing to route copies the layout.
rev1_splice = python3 eco/rev1/wires.py splice $1 $2/branches.def $2/branches.txt $(PLATFORM)/lef/sg13g2_tech.lef $3 $4 \
  > $3.log || { tail -5 $3.log; exit 1; }

define rev1_pass
REV1_PASS_DIR=$1 REV1_BASE_DEF=$1/base.def REV1_PLAN=$1/plan.txt REV1_SEED=$2 $(call layout,eco/rev1/route.tcl,,$1/route.log)
$(call rev1_splice,$1/base.def,$1,$1/spliced.def)
CHECK_DEF=$1/spliced.def CHECK_REPORT=$1/check.rpt $(call layout,eco/rev1/check_wires.tcl,,$1/check.log)
endef

define rev1_repair
mkdir -p $2
python3 eco/rev1/wires.py repair $1/plan.txt $1/branches.txt $1/check.rpt $(REV1_FLOW)/changed_nets.txt $2/plan.txt \
  $2/skip.txt
$(call rev1_splice,$1/base.def,$1,$2/base.def,$2/skip.txt)
endef

$(REV1_FLOW)/route.sha: $(REV1_FLOW)/$(TOP).pruned.def FORCE
	@$(call stamp,$@,$< $(REV1_FLOW)/plan.txt eco/rev1/route.tcl eco/rev1/check_wires.tcl eco/rev1/wires.py tools/metal_change.tcl,THREADS=$(THREADS))

$(REV1_FLOW)/pass5/spliced.def: $(REV1_FLOW)/route.sha
	rm -rf $(REV1_FLOW)/pass* && mkdir -p $(REV1_FLOW)/pass1
	cp $(REV1_FLOW)/$(TOP).pruned.def $(REV1_FLOW)/pass1/base.def
	cp $(REV1_FLOW)/plan.txt $(REV1_FLOW)/pass1/plan.txt
	$(call rev1_pass,$(REV1_FLOW)/pass1,0)
	$(call rev1_repair,$(REV1_FLOW)/pass1,$(REV1_FLOW)/pass2)
	$(call rev1_pass,$(REV1_FLOW)/pass2,1)
	$(call rev1_repair,$(REV1_FLOW)/pass2,$(REV1_FLOW)/pass3)
	$(call rev1_pass,$(REV1_FLOW)/pass3,2)
	$(call rev1_repair,$(REV1_FLOW)/pass3,$(REV1_FLOW)/pass4)
	$(call rev1_pass,$(REV1_FLOW)/pass4,3)
	$(call rev1_repair,$(REV1_FLOW)/pass4,$(REV1_FLOW)/pass5)
	$(call rev1_pass,$(REV1_FLOW)/pass5,4)

# FINAL LAYOUT
# The pass with the fewest violations left, the earliest of equals. The database and views are made from the flow's
# copy and the hand-off DEF is a copy of it, as in every other release, so that a check on a damaged hand-off DEF
# reads the views of the layout as routed.
REV1_ROUTED := $(REV1_FLOW)/$(TOP).routed.def

$(REV1_ROUTED): $(REV1_FLOW)/pass5/spliced.def
	best=$$(for log in $(REV1_FLOW)/pass*/check.log; do \
	  echo "$$(awk '/^ROUTE/ {print $$2}' $$log) $$(dirname $$log)"; done | sort -s -n -k1,1 | head -1); \
	echo "ROUTE final layout from $${best#* }, $${best%% *} violations left"; cp $${best#* }/spliced.def $@

$(REV1_DEF): $(REV1_ROUTED)
	mkdir -p $(REV1_FINAL)
	cp $< $@
	sha256sum $@

rev1-route: $(REV1_DEF)

# FINAL DATABASE
# The spliced DEF read into a database, which the views and timing reports start from
REV1_DB := $(REV1_FLOW)/$(TOP).final.odb

$(REV1_FLOW)/final.sha: $(REV1_ROUTED) FORCE
	@$(call stamp,$@,$< eco/rev1/final.tcl,)

$(REV1_DB): $(REV1_FLOW)/final.sha
	REV1_FLOW=$(REV1_FLOW) REV1_ROUTED=$(REV1_ROUTED) $(call layout,eco/rev1/final.tcl,,$(REV1_FLOW)/final.log)

$(REV1_GDS): $(REV1_DEF) flow/gds.py
	FINAL_DEF=$(REV1_DEF) FINAL_GDS=$@ $(PIN) $(PYTHON_EXE) flow/gds.py > $(REV1_FINAL)/gds.log 2>&1 \
	  || { tail -20 $(REV1_FINAL)/gds.log; exit 1; }
	grep '^GDS ' $(REV1_FINAL)/gds.log

# VIEWS
REV1_VIEWS := $(addprefix $(REV1_VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib .v .spef _slow.sdc _fast.sdc _shift_slow.sdc \
                                  _shift_fast.sdc)

$(REV1_VIEWS_DIR)/views.sha: $(REV1_DB) FORCE
	@$(call stamp,$@,$< flow/views.tcl scripts/shift_views.tcl constraints/func.sdc constraints/shift.sdc,)

$(REV1_VIEWS) &: $(REV1_VIEWS_DIR)/views.sha
	mkdir -p $(REV1_VIEWS_DIR)
	$(call views,all,$(REV1_DB),$(REV1_VIEWS_DIR)/views.log,$(REV1_VIEWS_DIR))
	$(call views,slow,$(REV1_DB),$(REV1_VIEWS_DIR)/views_slow.log,$(REV1_VIEWS_DIR))
	$(call views,fast,$(REV1_DB),$(REV1_VIEWS_DIR)/views_fast.log,$(REV1_VIEWS_DIR))
	$(call shift_views,$(REV1_DB),$(REV1_VIEWS_DIR))

rev1-views: $(REV1_VIEWS)
rev1: $(REV1_GDS) $(REV1_VIEWS) $(REV1_NETLIST)

# JUDGING THE ROUTE
# Nets rerouted against the edit's list and the layers of the new wires, and the slack of the new paths, of the
# west pin registers and of the worst hold endpoints at both corners in both modes, beside release 1.3's
.PHONY: rev1-wires rev1-paths rev1-picture

rev1-wires: $(REV1_DEF)
	mkdir -p $(REV1_CHECKS)
	python3 eco/rev1/wires.py compare $(REV1_START)/$(TOP).def $(REV1_DEF) $(REV1_FLOW)/changed_nets.txt \
	  $(PLATFORM)/lef/sg13g2_tech.lef > $(REV1_CHECKS)/wires.txt; status=$$?; cat $(REV1_CHECKS)/wires.txt; exit $$status

rev1_paths = PATHS_MODE=$1 PATHS_LABEL=$2 PATHS_DEF=$3 PATHS_SPEF=$4 $(PIN) openroad -no_init -exit eco/rev1/new_paths.tcl \
  > $(REV1_CHECKS)/paths_$2_$1.log 2>&1 || { tail -20 $(REV1_CHECKS)/paths_$2_$1.log; exit 1; }

rev1-paths: $(REV1_VIEWS)
	mkdir -p $(REV1_CHECKS)
	for mode in func shift; do \
	  $(call rev1_paths,$$mode,rev0,$(SPARES_FINAL_DEF),$(SPARES_BUILD)/views/$(TOP).spef); \
	  $(call rev1_paths,$$mode,rev1,$(REV1_DEF),$(REV1_VIEWS_DIR)/$(TOP).spef); \
	done
	grep -h '^PATHS' $(REV1_CHECKS)/paths_rev0_*.log $(REV1_CHECKS)/paths_rev1_*.log > $(REV1_CHECKS)/paths.txt
	cat $(REV1_CHECKS)/paths.txt

# The used spares and the new wiring marked on the final layout
rev1-picture: runs/$(TOP)_rev1_routed.png

REV1_USED := $(shell awk '$$1 == "gate" {print $$4} $$1 == "tie" {print $$3}' $(REV1_MAP) 2>/dev/null | paste -sd'|')

runs/$(TOP)_rev1_routed.png: $(REV1_DEF) scripts/marked_picture.py eco/rev1/new_wires.py
	python3 eco/rev1/new_wires.py $(REV1_START)/$(TOP).def $(REV1_DEF) $(REV1_FLOW)/new_wires.txt
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=640 PICTURE_MARK='^($(REV1_USED))$$' PICTURE_WIRES=$(REV1_FLOW)/new_wires.txt \
	  $(PIN) $(PYTHON_EXE) scripts/marked_picture.py

# OWN CHECKS
# Release 1.3's scripts on the revision's layout, views and netlists. The scan chains are release 1.3's, since the
# edit adds no register. The spare checks hold METAL_REV to 1, and the mapping check lists the spares left near the
# read data register, since the change itself is made.
REV1_CHECK_TARGETS := rev1-clock-tree rev1-scan-enable rev1-eq-final rev1-check-final rev1-scan-shift rev1-x-check \
                      rev1-check-views rev1-check-lef rev1-check-reach rev1-check-ties rev1-check-mapping-report \
                      rev1-wires

.PHONY: rev1-checks $(REV1_CHECK_TARGETS)

rev1-checks:
	status=0; \
	for check in $(REV1_CHECK_TARGETS); do $(MAKE) $$check || status=1; done; \
	exit $$status

rev1-clock-tree: $(REV1_DEF) $(REV1_VIEWS)
	$(call clock_tree_check,$(REV1_DEF),$(REV1_VIEWS_DIR),$(REV1_CHECKS))

rev1-scan-enable: $(REV1_DEF) $(REV1_VIEWS)
	$(call scan_enable_check,$(REV1_DEF),$(REV1_VIEWS_DIR),$(REV1_CHECKS))

rev1-eq-final: $(REV1_VIEWS) $(REV1_NETLIST)
	$(call equivalence,$(REV1_VIEWS_DIR)/$(TOP).v,$(REV1_SYNTH)/stages,$(shell realpath -m $(REV1_BUILD))/eq_final,$(REV1_RTL))

rev1-check-final: $(REV1_DEF)
	$(call check_final,$(REV1_DEF))

rev1-scan-shift: $(REV1_VIEWS)
	SIMULATOR="$(call simulator,scan_shift_tb)" scripts/scan_shift $(REV1_VIEWS_DIR)/$(TOP).v \
	  $(REV1_START)/scan_chains.txt $(REV1_CHECKS) $(REV1_SRC)/tb/scan_shift_tb.sv

rev1-x-check: $(REV1_NETLIST)
	SIMULATOR="$(call simulator,x_check_tb)" RTL="$(REV1_RTL)" scripts/x_check $(REV1_NETLIST) $(REV1_CHECKS) $(REV1_SRC)/tb/x_check_tb.sv

rev1-check-views: $(REV1_DEF) $(REV1_VIEWS)
	$(call views_check,$(REV1_DEF),$(REV1_VIEWS_DIR),$(REV1_CHECKS))

# The abstract view against release 1.3's, statement by statement in any order, since the edit changes no pin,
# outline or obstruction above Metal4
rev1-check-lef: $(REV1_VIEWS)
	mkdir -p $(REV1_CHECKS)
	python3 scripts/compare_lef.py $(SPARES_BUILD)/views/$(TOP).lef $(REV1_VIEWS_DIR)/$(TOP).lef > $(REV1_CHECKS)/lef.txt; \
	  status=$$?; cat $(REV1_CHECKS)/lef.txt; exit $$status

rev1-check-reach: $(REV1_DEF)
	$(call spares_check,reach,$(REV1_DEF))

rev1-check-ties: SPARES_METAL_REV = 1
rev1-check-ties: $(REV1_DEF)
	$(call spares_check,ties,$(REV1_DEF))

rev1-check-mapping-report: SPARES_MAPPING = report
rev1-check-mapping-report: $(REV1_DEF)
	$(call spares_check,mapping,$(REV1_DEF))

# SIGN-OFF
rev1-signoff: $(REV1_GDS) $(REV1_VIEWS) $(REV1_NETLIST)
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF_ENV) $(PIN) signoff run $(REV1_CONFIG) --out $(BUILD)/signoff/rev1 -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) rev1-checks || status=1; \
	exit $$status

rev1-signoff-release:
	$(SIGNOFF_ENV) $(PIN) signoff run $(REV1_CONFIG) --release --out $(BUILD)/signoff/rev1_release -j $(THREADS)
