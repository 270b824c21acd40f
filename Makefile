# longridge-dptx build

BUILD    ?= build
PACE_DEPTH ?= 12
THREADS  ?= 4

.PHONY: all ci signoff model
all: place

# CI: the bench and its checks, the flow through global placement with its
# equivalence, constraint and floorplan checks, in this order
CI_STEPS = model-ref bench synth place eqcheck early floorplan
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci.sh

ci-model-ref:
	python3 model/test_ref.py
	python3 model/gen_vectors.py --check

ci-bench:
	$(SIGNOFF) run signoff/longridge_dptx.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci_signoff -j $(THREADS)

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

# release 1.1: the ECO on the released layout
-include eco/eco.mk

# the whole flow to GDS, the sign-off command and the project's own checks
SIGNOFF_ARGS ?=

signoff: gds views
	$(SIGNOFF) run signoff/longridge_dptx.toml -j $(THREADS) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) own-checks || status=1; $(MAKE) check-lef || status=1; exit $$status
