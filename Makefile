# longridge-dptx build

BUILD    ?= build
PACE_DEPTH ?= 12
THREADS  ?= 4

.PHONY: all ci signoff signoff12 signoff13 model
all: place

# CI: the bench of the release and its checks, the flow through global
# placement with its equivalence, constraint and floorplan checks, and the
# synthesis of release 1.3's RTL with its equivalence, in this order
CI_STEPS = model-ref bench synth place eqcheck early floorplan synth13
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

# The bench step runs alone, so the sign-off command may share out every
# core but one among its compiles and runs. The last core is left for the
# command itself and the small tools that it does not count.
CI_BENCH_THREADS ?= $(shell cores=$$(nproc); echo $$(( cores > 1 ? cores - 1 : 1 )))

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci.sh

ci-model-ref:
	python3 model/test_ref.py
	python3 model/gen_vectors.py --check

ci-bench: eco13-src
	$(SIGNOFF) run $(SIGNOFF13_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci_signoff -j $(CI_BENCH_THREADS)

ci-synth: synth

ci-place: place

ci-eqcheck: eqcheck

ci-early: early

ci-floorplan: check-floorplan test-check-floorplan

ci-synth13: eqcheck13-synth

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

# the mutant ring_ready inverted, caught by a timed run of the routed netlist
-include scripts/ring_ready.mk

# power of a layout by unit, domain and SRAM
-include scripts/power.mk

# release 1.1's floorplan from its commit, the start of the frozen pin order
-include scripts/release11.mk

# release 1.3: the change in metal on release 1.2's layout
-include eco/layout13.mk

# release 1.3: its RTL and bench, synthesis, equivalence and own checks
include scripts/eco13.mk

# Sign-off of a release: the sign-off command beside every own check of the
# same layout. Each part runs to its end and leaves its status and log in
# the release's parts folder, so that make -j runs them side by side and the
# last step lists what failed. make signoff is that of the latest release.
SIGNOFF_ARGS ?=

signoff: signoff13

# $(call signoff_command,parts folder,configuration)
define signoff_command
	@mkdir -p $(1)
	@echo "sign-off command: $(1)/command.log"
	@$(SIGNOFF) run $(2) -j $(THREADS) $(SIGNOFF_ARGS) > $(1)/command.log 2>&1; \
	 echo $$? > $(1)/command.status; tail -n 3 $(1)/command.log
endef

# $(call signoff_part,parts folder,part)
define signoff_part
	@mkdir -p $(1)
	@echo "$(2): $(1)/$(2).log"
	@$(MAKE) --no-print-directory $(2) > $(1)/$(2).log 2>&1; \
	 echo $$? > $(1)/$(2).status; tail -n 2 $(1)/$(2).log
endef

# $(call signoff_verdict,parts folder,parts)
define signoff_verdict
	@failed=""; for part in command $(2); do \
	  status=$$(cat $(1)/$$part.status 2>/dev/null || echo missing); \
	  echo "$$part: $$status"; [ "$$status" = 0 ] || failed="$$failed $$part"; done; \
	 tail -n 1 $(1)/command.log; \
	 if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "every part passed"
endef

# Release 1.2: the layout from synthesis with its GDS and views, and the
# floorplan of release 1.1 for the frozen pin order.
SIGNOFF12_CONFIG    = signoff/longridge_dptx.toml
SIGNOFF12_CHECKS    = own-checks check-lef views-timing eqcheck-synth eqcheck-routed gls check-spares
SIGNOFF12_PARTS_DIR = $(BUILD)/signoff_parts
SIGNOFF12_PARTS     = $(addprefix signoff12-part-,$(SIGNOFF12_CHECKS))

.PHONY: signoff12-command eqcheck-synth eqcheck-routed $(SIGNOFF12_PARTS)

signoff12: signoff12-command $(SIGNOFF12_PARTS)
	$(call signoff_verdict,$(SIGNOFF12_PARTS_DIR),$(SIGNOFF12_CHECKS))

signoff12-command: gds views bench-src release-1.1-floorplan
	$(call signoff_command,$(SIGNOFF12_PARTS_DIR),$(SIGNOFF12_CONFIG))

# A static pattern, since make looks for no implicit rule of a phony target.
$(SIGNOFF12_PARTS): signoff12-part-%: gds views bench-src
	$(call signoff_part,$(SIGNOFF12_PARTS_DIR),$*)

# Release 1.3: the ECO's layout and GDS on release 1.2's rebuilt layout, the
# synthesis of the patched RTL and the patched bench.
SIGNOFF13_CONFIG    = signoff/longridge_dptx_13.toml
SIGNOFF13_CHECKS    = check-release12 eqcheck13-synth eqcheck13-routed own-checks13 check-lef13 views-timing13 \
                      gls13 check-spares13 check-floorplan13 test-ring-ready13
SIGNOFF13_PARTS_DIR = $(BUILD)/eco13/signoff_parts
SIGNOFF13_PARTS     = $(addprefix signoff13-part-,$(SIGNOFF13_CHECKS))
SIGNOFF13_INPUTS    = $(ECO13_PNR_DIR)/eco13.gds synth13 eco13-src views13

.PHONY: signoff13-command $(SIGNOFF13_PARTS)

signoff13: signoff13-command $(SIGNOFF13_PARTS)
	$(call signoff_verdict,$(SIGNOFF13_PARTS_DIR),$(SIGNOFF13_CHECKS))

signoff13-command: $(SIGNOFF13_INPUTS)
	$(call signoff_command,$(SIGNOFF13_PARTS_DIR),$(SIGNOFF13_CONFIG))

$(SIGNOFF13_PARTS): signoff13-part-%: $(SIGNOFF13_INPUTS)
	$(call signoff_part,$(SIGNOFF13_PARTS_DIR),$*)

# The mutant's timed runs share the timed simulation's folder.
signoff13-part-test-ring-ready13: signoff13-part-gls13

# equivalence of the RTL with the synthesized and with the routed netlist
eqcheck-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(SYNTH_NETLIST) EQ_DIR=$(BUILD)/eqcheck_synth

eqcheck-routed: $(PNR_DIR)/eco.odb
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PNR_DIR)/eco.v EQ_DIR=$(BUILD)/eqcheck_routed
