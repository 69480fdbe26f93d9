# THREADS
# Every tool runs with this many threads, one heavy run at a time.
THREADS := 6

# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQ := eqcheck
PICTURE := openroad
LAYOUT_VIEWER := klayout
SIGNOFF := signoff

# SYNTHESIS
# $(call synthesize,OUT,SETTINGS): SETTINGS are SYNTH_TOP, SYNTH_FILES, SYNTH_SDC and the optional
# SYNTH_* variables of tools/synth.tcl, as NAME=VALUE words.
define synthesize
mkdir -p $(1)
$(2) SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(1) TMPDIR=/tmp $(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -40 $(1)/synth.log; exit 1; }
endef

# PLACE AND ROUTE
# $(call pnr_step,SCRIPT,LOG[,SETTINGS]): one stage script in its own session.
define pnr_step
mkdir -p $(dir $(2))
$(3) NUM_CORES=$(THREADS) $(PNR) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { grep -E "ERROR|Error" $(2) | tail -20; exit 1; }
endef

# FLAT TIMING AND CLOCK REPORT
# $(call flat_tool,STEP,SCRIPT,THREADS): one session of a step of mk/flat.mk, with STEP parasitics,
# timing or clock. laypnr runs each step that it serves; an open tool stands in for a step that
# laypnr failed at, and for that step alone (README.rst, Steps). FLAT_SETTINGS_STEP holds commands
# of the step's tool that the step's script runs once the design is linked.
FLAT_TOOL_parasitics := openroad
FLAT_TOOL_timing := sta
FLAT_TOOL_clock := $(PNR)
# laypnr times the inputs of a gate that one net drives as switching together; OpenSTA, which the
# sign-off runs, takes them one by one.
FLAT_SETTINGS_clock := set_joint_inputs 0
define flat_tool
FLAT_TOOL="$(FLAT_TOOL_$(1))" FLAT_TOOL_SETTINGS="$(FLAT_SETTINGS_$(1))" FLAT_TOOL_MESSAGES=tools/flat_messages.tcl \
  $(FLAT_TOOL_$(1)) -no_splash -threads $(3) -exit $(2)
endef

# PICTURES
# $(call picture,CONFIG,DEF,PNG[,SETTINGS]): SETTINGS are IMAGE_* variables of flow/common/image.tcl.
define picture
$(4) LEVEL_CONFIG=$(1) IMAGE_DEF=$(2) IMAGE_PNG=$(3) QT_QPA_PLATFORM=offscreen \
  $(PICTURE) -no_splash -exit flow/common/image.tcl > $(3).log 2>&1
endef

# GDS MERGE
# $(call gds_merge,DESIGN,DEF,LEFS,GDS,OUT): the kit's technology file with these LEFs, then the
# flow's merge script. The memories are abstracts without layout, so their cells stay empty.
define gds_merge
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --output $(dir $(5))klayout.lyt --lef-files $(3) --reference-dir $(dir $(2))
GDS_ALLOW_EMPTY='fake.*' $(LAYOUT_VIEWER) -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(4)" \
  -rd seal_file="" -rd out_file=$(5) -rd tech_file=$(dir $(5))klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
endef

# EQUIVALENCE
# $(call equivalence,WORK,TOP,RTL,NETLIST,STAGES,LIBS,REMOVED_PORTS,CONSTANTS,CLONED_GATES): the RTL as the
# reference, the netlist against it with the synthesis stages as hints. The checker refuses a
# linked path and inputs in its own folder, so it runs in the real folder with inputs below.
# Scan outputs that the RTL ties low are taken off both sides, and scan_en held low. A layout
# whose clock tree copies a clock gate needs CLONED_GATES allow (default refuse).
define equivalence
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTH) ref --top $(2) $(foreach lib,$(6),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
  -o $(1)/in/ref.v --findings $(1)/in/ref.found $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
$(if $(7),python3 scripts/remove_ports.py $(4) $(2) $(1)/in/net.v $(7),cp $(4) $(1)/in/net.v)
cp -r $(5) $(1)/in/stages
sed -e "s|@TOP@|$(2)|" -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(6),'$(lib)'))|" \
  -e "s|@CONSTANTS@|$(8)|" -e "s|@CLONED_GATES@|$(or $(9),refuse)|" -e "s|@THREADS@|$(THREADS)|" \
  tools/eqcheck/job.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQ) --config job.yaml > equivalence.log 2>&1 || { tail -20 equivalence.log; exit 1; }
endef
empty :=
space := $(empty) $(empty)
comma := ,

# EARLY SIGN-OFF
# $(call signoff_early,CONFIG,DEF,OUT)
define signoff_early
$(SIGNOFF) run $(1) --early $(2) --out $(3)
endef
