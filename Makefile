# longridge-dptx build

BUILD    ?= build
PACE_DEPTH ?= 12
THREADS  ?= 4

.PHONY: all ci signoff model
all: place

# CI: the bench of release 1.1 and its checks, the flow of release 1.0
# through global placement with its equivalence, constraint and floorplan
# checks, in this order
CI_STEPS = model-ref bench synth place eqcheck early floorplan
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci.sh

ci-model-ref:
	python3 model/test_ref.py
	python3 model/gen_vectors.py --check

ci-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci_signoff -j $(THREADS)

ci-synth: synth

ci-place: place

ci-eqcheck: eqcheck

ci-early: early

ci-floorplan: check-floorplan test-check-floorplan

# tool names and the synthesis recipe
include tools/tools.mk

# testbench runs
include tb/bench.mk

# protocol models (outside CI)
include models/model.mk

# floorplan, placement, clock tree, routing, views
include flow/flow.mk

# clock tree, routing, ECO and GDS
-include flow/route.mk

# hand-off views and their checks
-include flow/views.mk

# the project's own checks of targets that sign-off does not measure
-include scripts/checks.mk

# pictures of the released layout, and the comparison of two releases' layouts
-include scripts/pictures.mk

# timed simulation of the routed netlist
-include scripts/gls.mk

# release 1.1: the ECO on the released layout
-include eco/eco.mk

# Release 1.1: the flow of release 1.0 to its routed layout, the ECO on it,
# GDS and views, then the sign-off command and every own check of the
# changed layout, each to its end
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS = eco-own-checks eco-check-lef eco-views-timing eco-eqcheck eco-gls eco-compare

signoff: eco-gds eco-views
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); status=$$?; \
	  for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; status=1; }; done; \
	  exit $$status

# release 1.0 alone, as it was signed off
signoff-1.0: gds views
	$(SIGNOFF) run signoff/longridge_dptx.toml -j $(THREADS) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) own-checks || status=1; $(MAKE) check-lef || status=1; exit $$status
