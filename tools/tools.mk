# TOOLS
PIN := taskset -c $(CPUS)
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
# Every SRAM master of the release, the block's own first. The scripts read the list from the environment.
SRAM_MASTERS ?= $(SRAM)
export SRAM_MASTERS
sram_masters = $(or $(strip $(SRAM_MASTERS)),$(SRAM))

# SYNTHESIS
# $(call synthesize,FILE_LIST,OUT_DIR). A constraint that names nothing (SDC-002) fails the step.
define synthesize
THREADS=$(THREADS) $(PIN) gatesyn --run-record $2/run.json tools/synth.tcl $(TOP) $1 $2 > $2/synth.log 2>&1 \
  || { tail -20 $2/synth.log; exit 1; }
! grep 'SDC-002' $2/synth.log || { echo "synthesis: a constraint names nothing"; exit 1; }
grep -E 'FLOW-040|PROOF-001' $2/synth.log
endef

# $(call synthesize_module,MODULE,FILES,SDC,NETLIST) maps one small module on its own, with the block's cells and
# polarity rule, for a netlist edit.
define synthesize_module
$(PIN) gatesyn --top $1 --lib $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lef $(PLATFORM)/lef/sg13g2_tech.lef \
  --same-polarity --threads $(THREADS) --sdc $3 -o $4 $2 > $4.log 2>&1 || { tail -20 $4.log; exit 1; }
grep -E 'FLOW-040' $4.log
endef

# PLACE AND ROUTE
# A release may name a STAGE_WRAPPER script, which the tool runs in place of each stage's script, given as STAGE_SCRIPT.
STAGE_WRAPPER ?=
stage_run = STAGE_SCRIPT=$1 $(PIN) laypnr -exit $(or $(STAGE_WRAPPER),$1)

# $(call layout,SCRIPT,INPUT,LOG). A constraint that names nothing (STA warnings "not found") fails the step.
define layout
FLOW_INPUT=$2 OUT_DIR=$(FLOW_DIR) $(call stage_run,$1) > $3 2>&1 || { tail -30 $3; exit 1; }
! grep -E '\[WARNING STA-[0-9]+\].* not found' $3 || { echo "$1: a constraint names nothing"; exit 1; }
grep -E '^(FLOORPLAN|SCAN|SCAN_TREE|PLACE|REPORT|CTS|GROUTE|ROUTE|ECO|START|EDIT|REPAIR) ' $3 || true
endef

# VIEWS
# $(call views,CORNER,INPUT,LOG[,DIR]) writes the hand-off views of one session: all (LEF, netlist, SPEF, SDC),
# slow or fast (Liberty), into the release's views folder or DIR.
define views
VIEW_CORNER=$1 FLOW_INPUT=$2 VIEWS_DIR=$(or $4,$(VIEWS_DIR)) $(call stage_run,flow/views.tcl) > $3 2>&1 || { tail -30 $3; exit 1; }
endef

# TIMING
# $(call timing,SCRIPT,LOG) runs a timing script on the timer that writes the Liberty views.
define timing
$(call stage_run,$1) > $2 2>&1 || { tail -20 $2; exit 1; }
endef

# DATABASE READS
# $(call read_database,SCRIPT,LOG) runs a script that reads a layout database, which only the place-and-route
# tool can open.
define read_database
$(call stage_run,$1) > $2 2>&1 || { tail -20 $2; exit 1; }
endef

# EQUIVALENCE
# The checker's copy of each SRAM master's Liberty: the first as in/sram.lib, the others under their own names
sram_copy = in/$(if $(filter $(firstword $(sram_masters)),$1),sram,$1).lib

# $(call equivalence,NETLIST,STAGES,DIR[,RTL]), against the release's RTL or the files RTL. The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. The scan outputs are taken off both sides, and
# scan_en is held low, so the comparison is of functional operation.
define equivalence
rm -rf $3 && mkdir -p $3/in
gatesyn ref --top $(TOP) --lib $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(sram_masters),--lib $(SRAM_VIEWS)/lib/$(master)_slow_1p08V_125C.lib) --remove-port scan_out \
  $(if $(KERNEL_WIDTH),-G KERNEL_WIDTH=$(KERNEL_WIDTH)) -o $3/in/ref.v $(or $4,$(RTL)) > $3/ref.log 2>&1 \
  || { tail -20 $3/ref.log; exit 1; }
python3 tools/drop_port.py scan_out < $1 > $3/in/netlist.v
cp -r $2 $3/in/stages
cp $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $3/in/cells.lib
$(foreach master,$(sram_masters),cp $(SRAM_VIEWS)/lib/$(master)_slow_1p08V_125C.lib $3/$(call sram_copy,$(master)) &&) true
sed -e 's/@TOP@/$(TOP)/g' -e 's/@THREADS@/$(THREADS)/g' \
  -e "s|@SRAM_LIBERTY@|$(foreach master,$(sram_masters),, '$(call sram_copy,$(master))')|" tools/eqcheck.yaml > $3/job.yaml
cd $3 && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status
endef

# SIMULATION
# $(call simulator,TOP) is the four-state simulator's command for one testbench, to be followed by a file list and
# plusargs. Specify blocks are off, so the kit's cells switch without delay.
simulator = taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS) -nospecify --top $1 -f

# TOOLS PRESENT
.PHONY: check-tools
check-tools:
	@for command in gatesyn laypnr poppy eqcheck; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
