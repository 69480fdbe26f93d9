# CONTINUOUS INTEGRATION
# scripts/ci.sh runs the steps; each step is a target here or in the other areas.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	scripts/ci.sh

ci-signoff-slice:
	$(SIGNOFF) run signoff/vrf_slice.toml --only $(CI_FUNCTION_CHECKS) -j 6 --out build/signoff-ci/vrf_slice

ci-signoff-top:
	$(SIGNOFF) run signoff/vrf.toml --only $(CI_FUNCTION_CHECKS) -j 6 --out build/signoff-ci/vrf

# Release 1.1's bench and coverage, on the patched copy of the RTL.
ci-signoff-eco: eco-src
	$(SIGNOFF) run signoff/vrf_eco.toml --only $(CI_FUNCTION_CHECKS) -j 6 --out build/signoff-ci/vrf_eco

# Release 1.2's bench and coverage, on its own patched copy.
ci-signoff-meco: meco-src
	$(SIGNOFF) run signoff/vrf_meco.toml --only $(CI_FUNCTION_CHECKS) -j 6 --out build/signoff-ci/vrf_meco

.PHONY: ci ci-signoff-slice ci-signoff-top ci-signoff-eco ci-signoff-meco

ci-top-early: build/vrf/synth/vrf.v slice-power-view
	$(SIGNOFF) run signoff/vrf.toml --early build/vrf/synth/vrf.v --out build/signoff-ci/vrf-early

.PHONY: ci-top-early
