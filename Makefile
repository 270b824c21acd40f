# longridge-dptx build

BUILD    ?= build
PACE_DEPTH ?= 12
THREADS  ?= 4

# The level: one part in one outline at one speed grade. The level selects
# the part's top module, the layout settings with its outline, pin table and
# spare grid, the sign-off configuration and the own checks' figures, so
# that a make of the base part on the main line builds its current outline.
# Releases 1.2 and 1.3 (LEVEL=longridge_dptx) and 2.0
# (LEVEL=longridge_dptx_uhd) sign off only at their release commits.
LEVEL ?= longridge_dptx_compact
ifeq ($(origin BLOCK),command line)
$(error the level selects the part: LEVEL=$(BLOCK) or LEVEL=$(BLOCK)_compact, not BLOCK=$(BLOCK))
endif
ifeq ($(LEVEL),longridge_dptx_compact)
BLOCK          = longridge_dptx
GRADE          = 1250
PIN_ORDER_DOC  = doc/pin_order_compact.rst
SPARES_LIST    = doc/spares_compact.txt
PICTURE_DIR    = doc/images/compact
# the trial placement's pass mark by region
TRIAL_CHECKS   = region-density test-region-density
else ifeq ($(LEVEL),longridge_dptx)
BLOCK          = longridge_dptx
GRADE          = 1250
PIN_ORDER_DOC  = doc/pin_order.rst
SPARES_LIST    = doc/spares.txt
PICTURE_DIR    = doc/images
else ifeq ($(LEVEL),longridge_dptx_uhd)
BLOCK          = longridge_dptx_uhd
GRADE          = 1250
PIN_ORDER_DOC  = doc/pin_order_uhd.rst
SPARES_LIST    = doc/spares_uhd.txt
PICTURE_DIR    = doc/images/uhd
else ifeq ($(LEVEL),longridge_dptx_uhd_1500)
BLOCK          = longridge_dptx_uhd
GRADE          = 1500
PIN_ORDER_DOC  = doc/pin_order_uhd.rst
SPARES_LIST    = doc/spares_uhd.txt
PICTURE_DIR    = doc/images/uhd_1500
else
$(error LEVEL must be longridge_dptx_compact, longridge_dptx, longridge_dptx_uhd or longridge_dptx_uhd_1500)
endif
# The level whose planned figures the own floorplan and utilization checks
# must fail on
OTHER_LEVEL    = $(if $(filter longridge_dptx_compact,$(LEVEL)),longridge_dptx,longridge_dptx_compact)
# layout settings, configuration and limits of the level
LEVEL_SETTINGS = flow/blocks/$(LEVEL).tcl
BLOCK_CONFIG   = signoff/$(LEVEL).toml
LEVEL_LIMITS   = signoff/$(LEVEL).limits.toml

# The part: the UHD derivative's define names its top and sets its store.
# A build folder holds one level at a time.
ifeq ($(BLOCK),longridge_dptx_uhd)
BLOCK_DEFINES = DPTX_UHD
STORE_MASTER  = fakeram7_256x256
else
BLOCK_DEFINES =
STORE_MASTER  = fakeram_256x128
endif

# The speed grade: lclk at 1.5 GHz (release 2.1) or 1.25 GHz (release 2.0
# and the base part's releases). The grade sets lclk's period; hclk and the
# forwarded clocks are lclk divided by two, and the constraints derive every
# period-bound exception from it. These are the only lines that hold a
# grade's period: the constraints, synthesis, the layout flow and the own
# checks read it from here through the environment, and each level's
# sign-off configuration and design description name it for the sign-off
# command.
ifeq ($(GRADE),1500)
LCLK_PERIOD_PS = 666.7
LCLK_PERIOD_NS = 0.6667
BLOCK_DESIGN   = design_uhd_1500.json
FROZEN_START_TARGET = release-2.0-layout
# the frozen check's bad start, and the timed runs that must fail on release
# 2.0's netlist at this grade's periods
GRADE_CHECKS        = test-frozen-start20 test-gls-release20
else
LCLK_PERIOD_PS = 800
LCLK_PERIOD_NS = 0.8
BLOCK_DESIGN   = $(if $(filter longridge_dptx_uhd,$(BLOCK)),design_uhd.json,design.json)
FROZEN_START_TARGET = release-1.1-ports
GRADE_CHECKS        = test-frozen-start
endif
# hclk, lclk divided by two, and half of lclk's period (its high phase)
HCLK_PERIOD_PS := $(shell awk "BEGIN { print 2 * $(LCLK_PERIOD_PS) }")
LCLK_HALF_PS   := $(shell awk "BEGIN { print $(LCLK_PERIOD_PS) / 2 }")
export LEVEL GRADE LCLK_PERIOD_PS
MACRO_MASTERS = fakeregfile_128x64 $(STORE_MASTER) fakeregfile_64x64
# the defines as a simulator's file list takes them
BLOCK_DEFINE_ARGS = $(addprefix +define+,$(addsuffix =1,$(BLOCK_DEFINES)))
export BLOCK

.PHONY: all ci signoff model bench-other
all: place

# CI: two lanes side by side. One runs the level's bench with coverage and
# mutants; the other runs the level's flow through global placement with
# its equivalence, early and floorplan checks on CI_FLOW_THREADS, and then
# the other part's bench. The benches share out the other cores but one,
# which is left for the sign-off command itself and the small tools that it
# does not count.
CI_BENCH_STEPS = model-ref bench
CI_FLOW_STEPS  = synth place eqcheck early floorplan bench-other
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_FLOW_THREADS  ?= 4
CI_BENCH_THREADS ?= $(shell cores=$$(nproc); left=$$(( cores - $(CI_FLOW_THREADS) - 1 )); echo $$(( left > 1 ? left : 1 )))

ci:
	CI_LANES="$(CI_BENCH_STEPS):$(CI_FLOW_STEPS)" CI_FLOW_THREADS=$(CI_FLOW_THREADS) scripts/ci.sh

ci-model-ref:
	python3 model/test_ref.py
	python3 model/gen_vectors.py --check

ci-bench: bench-src
	$(SIGNOFF) run $(BLOCK_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci_signoff -j $(CI_BENCH_THREADS)

# the other part's bench: the derivative's at 1.5 GHz beside the base
# part, and the base part's beside the derivative
OTHER_CONFIG        = $(if $(filter longridge_dptx,$(BLOCK)),signoff/longridge_dptx_uhd_1500.toml,signoff/longridge_dptx_compact.toml)
OTHER_BENCH_CHECKS  = design,bench
OTHER_BENCH_THREADS ?= $(THREADS)

bench-other: bench-src
	$(SIGNOFF) run $(OTHER_CONFIG) --only $(OTHER_BENCH_CHECKS) --out $(BUILD)/ci_bench_other -j $(OTHER_BENCH_THREADS)

ci-bench-other: OTHER_BENCH_THREADS = $(CI_BENCH_THREADS)
ci-bench-other: bench-other

ci-synth: synth

ci-place: place

ci-eqcheck: eqcheck

ci-early: early

ci-floorplan: check-floorplan test-check-floorplan $(TRIAL_CHECKS)

# tool names and the synthesis recipe
include tools/tools.mk

# testbench runs, and the benches of both parts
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

# pictures of the layout
-include scripts/pictures.mk

# timed simulation of the routed netlist
-include scripts/gls.mk

# timed runs of release 2.0's netlist at this grade, which must fail
-include scripts/gls_release20.mk

# the mutant ring_ready inverted, caught by a timed run of the routed netlist
-include scripts/ring_ready.mk

# the mutant FULL_UPDATE loaded at the rising hclk edge, in timed runs of the routed netlist
-include scripts/full_update.mk

# density of the trial placement by region
-include scripts/region_density.mk

# power of a layout by unit, domain and SRAM
-include scripts/power.mk

# release 1.1's floorplan from its commit, the start of the frozen pin order
-include scripts/release11.mk

# release 2.0's routed layout from its commit, the start of the 1.5 GHz grade's frozen check
-include scripts/release20.mk

# Sign-off of the part: the sign-off command on its configuration beside
# every own check of the same layout. Each part runs to its end and leaves
# its status and log in the parts folder, so that make -j runs them side by
# side and the last step lists what failed.
# This make builds the layout, its GDS and views, the benches and the
# checks' testbenches before any part starts. A part's own make then finds
# them built, so that no file is written by two makes at once.
SIGNOFF_ARGS      ?=
SIGNOFF_CHECKS     = own-checks check-lef views-timing eqcheck-synth eqcheck-routed gls check-spares \
                     check-floorplan test-ring-ready test-full-update-rise $(GRADE_CHECKS)
SIGNOFF_PARTS_DIR  = $(BUILD)/signoff_parts
SIGNOFF_PARTS      = $(addprefix signoff-part-,$(SIGNOFF_CHECKS))
SIGNOFF_INPUTS     = gds views bench-src $(SYNTH_NETLIST) $(PART_TESTS) $(FROZEN_START_TARGET)

.PHONY: signoff-command eqcheck-synth eqcheck-routed $(SIGNOFF_PARTS)

signoff: signoff-command $(SIGNOFF_PARTS)
	@failed=""; for part in command $(SIGNOFF_CHECKS); do \
	  status=$$(cat $(SIGNOFF_PARTS_DIR)/$$part.status 2>/dev/null || echo missing); \
	  echo "$$part: $$status"; [ "$$status" = 0 ] || failed="$$failed $$part"; done; \
	 tail -n 1 $(SIGNOFF_PARTS_DIR)/command.log; \
	 if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "every part passed"

signoff-command: $(SIGNOFF_INPUTS)
	@mkdir -p $(SIGNOFF_PARTS_DIR)
	@echo "sign-off command on $(BLOCK_CONFIG): $(SIGNOFF_PARTS_DIR)/command.log"
	@$(SIGNOFF) run $(BLOCK_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_PARTS_DIR)/command.log 2>&1; \
	 echo $$? > $(SIGNOFF_PARTS_DIR)/command.status; tail -n 3 $(SIGNOFF_PARTS_DIR)/command.log

# A static pattern, since make looks for no implicit rule of a phony target.
$(SIGNOFF_PARTS): signoff-part-%: $(SIGNOFF_INPUTS)
	@mkdir -p $(SIGNOFF_PARTS_DIR)
	@echo "$*: $(SIGNOFF_PARTS_DIR)/$*.log"
	@$(MAKE) --no-print-directory $* > $(SIGNOFF_PARTS_DIR)/$*.log 2>&1; \
	 echo $$? > $(SIGNOFF_PARTS_DIR)/$*.status; tail -n 2 $(SIGNOFF_PARTS_DIR)/$*.log

# The mutants' timed runs share the timed simulation's folder and its SDF
# stamps, so they run one after the other, after it.
signoff-part-test-ring-ready: signoff-part-gls
signoff-part-test-full-update-rise: signoff-part-test-ring-ready

# equivalence of the RTL with the synthesized and with the routed netlist
eqcheck-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(SYNTH_NETLIST) EQ_DIR=$(BUILD)/eqcheck_synth

eqcheck-routed: $(PNR_DIR)/eco.odb
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PNR_DIR)/eco.v EQ_DIR=$(BUILD)/eqcheck_routed
