# longridge-dptx build

BUILD    ?= build
PACE_DEPTH ?= 12
THREADS  ?= 4

# The part: the UHD derivative, or the base part with BLOCK=longridge_dptx.
# Both come from the same RTL; the derivative's define names its top and
# sets its store. A build folder holds one part at a time.
BLOCK ?= longridge_dptx_uhd
ifeq ($(BLOCK),longridge_dptx_uhd)
BLOCK_DEFINES = DPTX_UHD
BLOCK_DESIGN  = design_uhd.json
STORE_MASTER  = fakeram7_256x256
PIN_ORDER_DOC = doc/pin_order_uhd.rst
SPARES_LIST   = doc/spares_uhd.txt
PICTURE_DIR   = doc/images/uhd
else ifeq ($(BLOCK),longridge_dptx)
BLOCK_DEFINES =
BLOCK_DESIGN  = design.json
STORE_MASTER  = fakeram_256x128
PIN_ORDER_DOC = doc/pin_order.rst
SPARES_LIST   = doc/spares.txt
PICTURE_DIR   = doc/images
else
$(error BLOCK must be longridge_dptx_uhd or longridge_dptx)
endif
# The speed grade: lclk at 1.5 GHz (release 2.1) or 1.25 GHz (release 2.0
# and the base part's releases). The grade sets lclk's period; hclk and the
# forwarded clocks are lclk divided by two, and the constraints derive every
# period-bound exception from it. These are the only lines that hold a
# grade's period: the constraints, synthesis, the layout flow and the own
# checks read it from here through the environment, and each grade's
# sign-off configuration and design description name it for the sign-off
# command.
GRADE ?= $(if $(filter longridge_dptx_uhd,$(BLOCK)),1500,1250)
ifeq ($(GRADE),1500)
LCLK_PERIOD_PS = 666.7
LCLK_PERIOD_NS = 0.6667
GRADE_SUFFIX   = _1500
GRADE_DESIGN   = design_uhd_1500.json
FROZEN_START_TARGET = release-2.0-layout
# the frozen check's bad start, and the timed runs that must fail on release
# 2.0's netlist at this grade's periods
GRADE_CHECKS        = test-frozen-start20 test-gls-release20
PICTURE_DIR  := doc/images/uhd_1500
else ifeq ($(GRADE),1250)
LCLK_PERIOD_PS = 800
LCLK_PERIOD_NS = 0.8
GRADE_SUFFIX   =
GRADE_DESIGN   = $(BLOCK_DESIGN)
FROZEN_START_TARGET = release-1.1-ports
GRADE_CHECKS        = test-frozen-start
else
$(error GRADE must be 1500 or 1250)
endif
ifeq ($(BLOCK)$(GRADE),longridge_dptx1500)
$(error the base part has the 1.25 GHz grade alone: GRADE=1250)
endif
# hclk, lclk divided by two, and half of lclk's period (its high phase)
HCLK_PERIOD_PS := $(shell awk "BEGIN { print 2 * $(LCLK_PERIOD_PS) }")
LCLK_HALF_PS   := $(shell awk "BEGIN { print $(LCLK_PERIOD_PS) / 2 }")
BLOCK_DESIGN := $(GRADE_DESIGN)
BLOCK_CONFIG  = signoff/$(BLOCK)$(GRADE_SUFFIX).toml
export GRADE LCLK_PERIOD_PS
MACRO_MASTERS = fakeregfile_128x64 $(STORE_MASTER) fakeregfile_64x64
# the defines as a simulator's file list takes them
BLOCK_DEFINE_ARGS = $(addprefix +define+,$(addsuffix =1,$(BLOCK_DEFINES)))
export BLOCK

.PHONY: all ci signoff model bench-base
all: place

# CI: the benches of both parts, and the part's flow through global
# placement with its equivalence, constraint and floorplan checks, in this
# order
CI_STEPS = model-ref bench bench-base synth place eqcheck early floorplan
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

# The bench steps run alone, so the sign-off command may share out every
# core but one among its compiles and runs. The last core is left for the
# command itself and the small tools that it does not count.
CI_BENCH_THREADS ?= $(shell cores=$$(nproc); echo $$(( cores > 1 ? cores - 1 : 1 )))

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci.sh

ci-model-ref:
	python3 model/test_ref.py
	python3 model/gen_vectors.py --check

ci-bench: bench-src
	$(SIGNOFF) run $(BLOCK_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/ci_signoff -j $(CI_BENCH_THREADS)

# the base part's bench, whatever the part
BASE_CONFIG        = signoff/longridge_dptx.toml
BASE_BENCH_CHECKS  = design,bench
BASE_BENCH_THREADS ?= $(THREADS)

bench-base: bench-src
	$(SIGNOFF) run $(BASE_CONFIG) --only $(BASE_BENCH_CHECKS) --out $(BUILD)/ci_bench_base -j $(BASE_BENCH_THREADS)

ci-bench-base: BASE_BENCH_THREADS = $(CI_BENCH_THREADS)
ci-bench-base: bench-base

ci-synth: synth

ci-place: place

ci-eqcheck: eqcheck

ci-early: early

ci-floorplan: check-floorplan test-check-floorplan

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
