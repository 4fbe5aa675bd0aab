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

MEDIANS_START := $(MEDIANS_DIR)/start
MEDIANS_SYNTH := $(MEDIANS_DIR)/synth
MEDIANS_FLOW := $(MEDIANS_DIR)/flow
MEDIANS_FINAL := $(MEDIANS_DIR)/final
MEDIANS_VIEWS_DIR := $(MEDIANS_DIR)/views
MEDIANS_CHECKS := $(MEDIANS_DIR)/checks
MEDIANS_NETLIST := $(MEDIANS_SYNTH)/$(TOP).v
MEDIANS_EDIT := $(MEDIANS_DIR)/edit/read_path.v
MEDIANS_DEF := $(MEDIANS_FINAL)/$(TOP).def
MEDIANS_GDS := $(MEDIANS_FINAL)/$(TOP).gds
MEDIANS_VIEWS := $(addprefix $(MEDIANS_VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib .v .spef _slow.sdc _fast.sdc _shift_slow.sdc \
                                      _shift_fast.sdc)
MEDIANS_PICTURE := runs/$(TOP)_medians.png

.PHONY: medians medians-source medians-test medians-checks medians-signoff medians-signoff-release medians-picture

medians: $(MEDIANS_GDS) $(MEDIANS_VIEWS) $(MEDIANS_NETLIST)
medians-source: $(MEDIANS_SRC)/ready
medians-picture: $(MEDIANS_PICTURE)

# PATCHED SOURCES
$(MEDIANS_DIR)/source.sha: FORCE
	@$(call stamp,$@,$(RELEASE_SOURCES) $(MEDIANS_PATCHES),)

$(MEDIANS_SRC)/ready: $(MEDIANS_DIR)/source.sha
	rm -rf $(MEDIANS_SRC) && mkdir -p $(MEDIANS_SRC)/tests
	cp -r rtl model tb $(MEDIANS_SRC)/
	for patch in $(MEDIANS_PATCHES); do patch -p1 -s -d $(MEDIANS_SRC) < $$patch || exit 1; done
	python3 $(MEDIANS_SRC)/model/make_cases.py -d $(MEDIANS_SRC)/tests/cases > $(MEDIANS_DIR)/cases.log
	touch $@

# START
# Release 1.0's final DEF, its constraints and its scan chains, copied once the release is built
$(MEDIANS_START)/start.sha: $(FINAL_DEF) FORCE
	@$(call stamp,$@,$(FINAL_DEF) constraints/func.sdc $(FLOW_DIR)/scan_chains.txt,)

$(MEDIANS_START)/$(TOP).def: $(MEDIANS_START)/start.sha
	cp $(FINAL_DEF) $@
	cp constraints/func.sdc $(MEDIANS_START)/$(TOP).sdc
	cp $(FLOW_DIR)/scan_chains.txt $(MEDIANS_START)/scan_chains.txt

# SYNTHESIS OF THE PATCHED RTL
# With the release's script and settings; the result is the reference of the equivalence checks.
$(MEDIANS_SYNTH)/inputs.sha: $(MEDIANS_SRC)/ready FORCE
	@$(call stamp,$@,$(MEDIANS_RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc,KERNEL_WIDTH=$(KERNEL_WIDTH))

$(MEDIANS_NETLIST): $(MEDIANS_SYNTH)/inputs.sha
	printf '%s\n' $(MEDIANS_RTL) > $(MEDIANS_SYNTH)/files.txt
	$(call synthesize,$(MEDIANS_SYNTH)/files.txt,$(MEDIANS_SYNTH))

# THE EDIT'S CELLS
$(MEDIANS_DIR)/edit/inputs.sha: $(MEDIANS_SRC)/ready FORCE
	@$(call stamp,$@,$(MEDIANS_SRC)/rtl/sc_pkg.sv eco/medians/read_path.sv eco/medians/read_path.sdc tools/tools.mk,)

$(MEDIANS_EDIT): $(MEDIANS_DIR)/edit/inputs.sha
	$(call synthesize_module,median_read_path,$(MEDIANS_SRC)/rtl/sc_pkg.sv eco/medians/read_path.sv,eco/medians/read_path.sdc,$@)

# LAYOUT
# The start DEF is read into a database, the edit is placed and its nets routed, and hold is repaired over the
# whole block.
MEDIANS_LAYOUT_ENV = ECO_OUT=$(MEDIANS_FLOW) START_DEF=$(MEDIANS_START)/$(TOP).def EDIT_NETLIST=$(MEDIANS_EDIT)

$(MEDIANS_FLOW)/start.sha: $(MEDIANS_START)/$(TOP).def FORCE
	@$(call stamp,$@,$< eco/medians/start.tcl,)

$(MEDIANS_FLOW)/$(TOP).start.odb: $(MEDIANS_FLOW)/start.sha
	$(MEDIANS_LAYOUT_ENV) $(call layout,eco/medians/start.tcl,,$(MEDIANS_FLOW)/start.log)

$(MEDIANS_FLOW)/edit.sha: $(MEDIANS_FLOW)/$(TOP).start.odb $(MEDIANS_EDIT) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) flow/setup.tcl tools/hooks.tcl eco/medians/edit.tcl constraints/func.sdc,)

$(MEDIANS_FLOW)/$(TOP).edit.odb: $(MEDIANS_FLOW)/edit.sha
	$(MEDIANS_LAYOUT_ENV) $(call layout,eco/medians/edit.tcl,$(MEDIANS_FLOW)/$(TOP).start.odb,$(MEDIANS_FLOW)/edit.log)

$(MEDIANS_FLOW)/repair.sha: $(MEDIANS_FLOW)/$(TOP).edit.odb FORCE
	@$(call stamp,$@,$< flow/setup.tcl tools/hooks.tcl eco/medians/repair.tcl constraints/func.sdc,)

$(MEDIANS_FLOW)/$(TOP).eco.odb: $(MEDIANS_FLOW)/repair.sha
	$(MEDIANS_LAYOUT_ENV) $(call layout,eco/medians/repair.tcl,$(MEDIANS_FLOW)/$(TOP).edit.odb,$(MEDIANS_FLOW)/repair.log)

$(MEDIANS_DEF): $(MEDIANS_FLOW)/$(TOP).eco.odb
	mkdir -p $(MEDIANS_FINAL)
	cp $(MEDIANS_FLOW)/$(TOP).eco.def $@

$(MEDIANS_GDS): $(MEDIANS_DEF) flow/gds.py
	FINAL_DEF=$(MEDIANS_DEF) FINAL_GDS=$@ $(PIN) $(PYTHON_EXE) flow/gds.py > $(MEDIANS_FINAL)/gds.log 2>&1 \
	  || { tail -20 $(MEDIANS_FINAL)/gds.log; exit 1; }
	grep '^GDS ' $(MEDIANS_FINAL)/gds.log

# VIEWS
$(MEDIANS_VIEWS_DIR)/views.sha: $(MEDIANS_FLOW)/$(TOP).eco.odb FORCE
	@$(call stamp,$@,$< flow/views.tcl scripts/shift_views.tcl constraints/func.sdc constraints/shift.sdc,)

$(MEDIANS_VIEWS) &: $(MEDIANS_VIEWS_DIR)/views.sha
	mkdir -p $(MEDIANS_VIEWS_DIR)
	$(call views,all,$(MEDIANS_FLOW)/$(TOP).eco.odb,$(MEDIANS_VIEWS_DIR)/views.log,$(MEDIANS_VIEWS_DIR))
	$(call views,slow,$(MEDIANS_FLOW)/$(TOP).eco.odb,$(MEDIANS_VIEWS_DIR)/views_slow.log,$(MEDIANS_VIEWS_DIR))
	$(call views,fast,$(MEDIANS_FLOW)/$(TOP).eco.odb,$(MEDIANS_VIEWS_DIR)/views_fast.log,$(MEDIANS_VIEWS_DIR))
	$(call shift_views,$(MEDIANS_FLOW)/$(TOP).eco.odb,$(MEDIANS_VIEWS_DIR))

# The cells of the release, its SRAMs and the ECO's cells, drawn from the final DEF, since OpenROAD can highlight
# cells only in its window
$(MEDIANS_PICTURE): $(MEDIANS_DEF) scripts/marked_picture.py
	PICTURE_DEF=$(MEDIANS_DEF) PICTURE=$@ PICTURE_WIDTH=640 PICTURE_MARK='^eco_medians_' $(PIN) $(PYTHON_EXE) scripts/marked_picture.py

# FUNCTION CHECKS
medians-test: $(MEDIANS_SRC)/ready
	signoff run $(MEDIANS_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/medians_test

# OWN CHECKS
# The same scripts as for release 1.0, on the ECO's layout, views and netlists. The scan chains are the release's,
# since the ECO adds no register.
MEDIANS_CHECK_TARGETS := medians-clock-tree medians-scan-enable medians-eq-final medians-check-final medians-scan-shift \
                         medians-x-check medians-check-views

.PHONY: $(MEDIANS_CHECK_TARGETS)

medians-checks:
	status=0; \
	for check in $(MEDIANS_CHECK_TARGETS); do $(MAKE) $$check || status=1; done; \
	exit $$status

medians-clock-tree: $(MEDIANS_DEF) $(MEDIANS_VIEWS)
	$(call clock_tree_check,$(MEDIANS_DEF),$(MEDIANS_VIEWS_DIR),$(MEDIANS_CHECKS))

medians-scan-enable: $(MEDIANS_DEF) $(MEDIANS_VIEWS)
	$(call scan_enable_check,$(MEDIANS_DEF),$(MEDIANS_VIEWS_DIR),$(MEDIANS_CHECKS))

medians-eq-final: $(MEDIANS_VIEWS) $(MEDIANS_NETLIST)
	$(call equivalence,$(MEDIANS_VIEWS_DIR)/$(TOP).v,$(MEDIANS_SYNTH)/stages,$(shell realpath -m $(MEDIANS_DIR))/eq_final,$(MEDIANS_RTL))

medians-check-final: $(MEDIANS_DEF)
	$(call check_final,$(MEDIANS_DEF))

medians-scan-shift: $(MEDIANS_VIEWS)
	SIMULATOR="$(call simulator,scan_shift_tb)" scripts/scan_shift $(MEDIANS_VIEWS_DIR)/$(TOP).v \
	  $(MEDIANS_START)/scan_chains.txt $(MEDIANS_CHECKS) $(MEDIANS_SRC)/tb/scan_shift_tb.sv

# On the synthesized netlist, as for release 1.0. On the routed one the testbench also finds scan_out unknown,
# since the chains end on registers without a reset (run medians-2).
medians-x-check: $(MEDIANS_NETLIST)
	SIMULATOR="$(call simulator,x_check_tb)" RTL="$(MEDIANS_RTL)" scripts/x_check $(MEDIANS_NETLIST) $(MEDIANS_CHECKS) $(MEDIANS_SRC)/tb/x_check_tb.sv

medians-check-views: $(MEDIANS_DEF) $(MEDIANS_VIEWS)
	$(call views_check,$(MEDIANS_DEF),$(MEDIANS_VIEWS_DIR),$(MEDIANS_CHECKS))

# SIGN-OFF
medians-signoff: $(MEDIANS_GDS) $(MEDIANS_VIEWS) $(MEDIANS_NETLIST)
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(PIN) signoff run $(MEDIANS_CONFIG) --out $(BUILD)/signoff/medians -j $(THREADS) || status=1; \
	$(MAKE) medians-checks || status=1; \
	exit $$status

medians-signoff-release:
	$(PIN) signoff run $(MEDIANS_CONFIG) --release --out $(BUILD)/signoff/medians_release -j $(THREADS)
