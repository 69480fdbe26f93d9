# MODEL CHECKING
# Runs outside CI. Each verifier is single-threaded and must finish within five minutes.

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_DEPTHS := 2 3 4
MODEL_CC := cc -O2 -mcx16
MODEL_RUMUR := rumur --threads 1 --pack-state off
MODEL_TIME := 300

MODEL_RUNS := $(MODEL_BUILD)/vrf_messages.pass $(foreach depth,$(MODEL_DEPTHS),$(MODEL_BUILD)/vrf_pipeline_depth$(depth).pass)

model: model-tool $(MODEL_RUNS)

model-bug: model-tool $(MODEL_BUILD)/short_merge_window.fail

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }

# SOURCES PER DEPTH
$(MODEL_BUILD)/vrf_pipeline_depth%.m: $(MODEL_SOURCE)/vrf_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  DEPTH: 4; /  DEPTH: $*; /' $< > $@
	grep -q '^  DEPTH: $*; ' $@

$(MODEL_BUILD)/vrf_messages.m: $(MODEL_SOURCE)/vrf_messages.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# The seeded bug shortens the merge window by one edge.
$(MODEL_BUILD)/short_merge_window.m: $(MODEL_SOURCE)/vrf_pipeline.m tests/cases/murphi/short_merge_window.patch
	@mkdir -p $(MODEL_BUILD)
	cp $< $@
	patch --quiet --no-backup-if-mismatch $@ tests/cases/murphi/short_merge_window.patch

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME) ./$< > $(MODEL_BUILD)/$*.out 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.out; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.out
	grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.out | tail -n 1 | sed 's/^[[:space:]]*/$*: /'
	touch $@

# A seeded bug passes only when the verifier reports a wrong read.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	! timeout $(MODEL_TIME) ./$< > $(MODEL_BUILD)/$*.out 2>&1
	grep -E 'Assertion failed.*read returned' $(MODEL_BUILD)/$*.out
	touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
.PHONY: model model-bug model-tool
