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

# PICTURES
# $(call picture,CONFIG,DEF,PNG)
define picture
LEVEL_CONFIG=$(1) IMAGE_DEF=$(2) IMAGE_PNG=$(3) QT_QPA_PLATFORM=offscreen \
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

# EARLY SIGN-OFF
# $(call signoff_early,CONFIG,DEF,OUT)
define signoff_early
$(SIGNOFF) run $(1) --early $(2) --out $(3)
endef
