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

ci-bench: bench-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci_signoff -j $(THREADS)

ci-synth: synth

ci-place: place

ci-eqcheck: eqcheck

ci-early: early

ci-floorplan: check-floorplan test-check-floorplan

# tool names and the synthesis recipe
include tools/tools.mk

# testbench runs, on the bench with the PHY lost cases applied
include tb/bench.mk
include scripts/bench_src.mk

# protocol models (outside CI)
include models/model.mk

# floorplan, placement, clock tree, routing, views
include flow/flow.mk

# spare cells and their check
-include scripts/spares.mk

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

# power of a layout by unit, domain and SRAM
-include scripts/power.mk

# release 1.1's floorplan from its commit, the start of the frozen pin order
-include scripts/release11.mk

# Release 1.2: the layout from synthesis with its GDS and views, then the
# sign-off command beside every own check of the same layout. Each part runs
# to its end and leaves its status and log in $(SIGNOFF_PARTS_DIR), so that
# make -j runs them side by side and the last step lists what failed.
SIGNOFF_CONFIG    = signoff/longridge_dptx.toml
SIGNOFF_ARGS     ?=
SIGNOFF_CHECKS    = own-checks check-lef views-timing eqcheck-synth eqcheck-routed gls check-spares
SIGNOFF_PARTS_DIR = $(BUILD)/signoff_parts

.PHONY: signoff signoff-command eqcheck-synth eqcheck-routed $(addprefix signoff-part-,$(SIGNOFF_CHECKS))
SIGNOFF_PARTS = $(addprefix signoff-part-,$(SIGNOFF_CHECKS))

signoff: signoff-command $(SIGNOFF_PARTS)
	@failed=""; for part in command $(SIGNOFF_CHECKS); do \
	  status=$$(cat $(SIGNOFF_PARTS_DIR)/$$part.status 2>/dev/null || echo missing); \
	  echo "$$part: $$status"; [ "$$status" = 0 ] || failed="$$failed $$part"; done; \
	 tail -n 1 $(SIGNOFF_PARTS_DIR)/command.log; \
	 if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "every part passed"

signoff-command: gds views bench-src release-1.1-floorplan
	@mkdir -p $(SIGNOFF_PARTS_DIR)
	@echo "sign-off command: $(SIGNOFF_PARTS_DIR)/command.log"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_PARTS_DIR)/command.log 2>&1; \
	 echo $$? > $(SIGNOFF_PARTS_DIR)/command.status; tail -n 3 $(SIGNOFF_PARTS_DIR)/command.log

# A static pattern, since make looks for no implicit rule of a phony target.
$(SIGNOFF_PARTS): signoff-part-%: gds views bench-src
	@mkdir -p $(SIGNOFF_PARTS_DIR)
	@echo "$*: $(SIGNOFF_PARTS_DIR)/$*.log"
	@$(MAKE) --no-print-directory $* > $(SIGNOFF_PARTS_DIR)/$*.log 2>&1; \
	 echo $$? > $(SIGNOFF_PARTS_DIR)/$*.status; tail -n 2 $(SIGNOFF_PARTS_DIR)/$*.log

# equivalence of the RTL with the synthesized and with the routed netlist
eqcheck-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(SYNTH_NETLIST) EQ_DIR=$(BUILD)/eqcheck_synth

eqcheck-routed: $(PNR_DIR)/eco.odb
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PNR_DIR)/eco.v EQ_DIR=$(BUILD)/eqcheck_routed
