# power record of a routed layout: power by component, unit, clock domain and SRAM

# The RTL, bench and constraints of the commit POWER_REV, or of the working
# tree where it is empty. Release 1.1 is POWER_REV=cdb939b with
# LEVEL=longridge_dptx and the instance table and DEF of its release run.
POWER_REV       ?=
POWER_INSTANCES ?= $(BUILD)/signoff/$(LEVEL)/power/instances.tsv
POWER_DEF       ?= $(PNR_DIR)/eco.def
POWER_DIR       ?= $(BUILD)/power
POWER_REPORT    ?= $(wildcard $(dir $(patsubst %/,%,$(dir $(POWER_INSTANCES))))report.json)
POWER_TEST      ?= workload
POWER_SEED      ?= 1
POWER_PLUSARGS  ?= +test=$(POWER_TEST) +seed=$(POWER_SEED) +period_ns=$(LCLK_PERIOD_NS)

# The window starts at the workload's own measurement start (FIGURE
# workload_from_ns) and runs to the end of the run. That start moves with
# lclk's period, so each grade has its own, and the run must meet it to
# the 0.1 ns of the FIGURE line.
POWER_FROM_PS_1250 = 5299100
POWER_FROM_PS_1500 = 5292400
POWER_FROM_PS   ?= $(POWER_FROM_PS_$(GRADE))

POWER_SRC   = $(POWER_DIR)/src
POWER_SDC   = $(POWER_SRC)/constraints/func.sdc
POWER_NLDM  = $(PLATFORM_DIR)/lib/NLDM
POWER_LIBS  = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
                $(wildcard $(POWER_NLDM)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*))) \
              $(foreach macro,$(MACRO_MASTERS),$(POWER_NLDM)/$(macro).lib)
POWER_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
POWER_BENCH = dptx_tb_pkg.sv dptx_line_rx.sv dptx_fab_check.sv longridge_dptx_tb.sv

POWER_DOMAINS  = $(POWER_DIR)/clock_domains.tsv
POWER_ACTIVITY = $(POWER_DIR)/activity.saif
POWER_COUNTS   = $(POWER_DIR)/counts.txt
POWER_RECORD   = $(POWER_DIR)/record
POWER_ARGS     = --def $(POWER_DEF) --domains $(POWER_DOMAINS) --liberty $(POWER_LIBS) \
                 --limits $(POWER_SRC)/$(POWER_LIMITS) \
                 --saif $(POWER_ACTIVITY) --counts $(POWER_COUNTS)

.PHONY: power-src power-activity power-record test-power-record

# RTL, bench and constraints of the part. The working tree's bench takes
# the part's patches; an older commit's takes the ECO patches that its tree
# holds.
POWER_DESIGN  = $(BLOCK_DESIGN)
POWER_LIMITS  = $(LEVEL_LIMITS)
POWER_TREE    = rtl tb eco constraints $(POWER_DESIGN) $(POWER_LIMITS)
POWER_PATCHES = $(if $(POWER_REV),eco/rtl.patch eco/tb.patch,$(BENCH_PART_PATCHES))

power-src:
	@mkdir -p $(POWER_DIR)
	@if [ -n "$(POWER_REV)" ]; then \
	   stamp=$$(git rev-parse --verify -q "$(POWER_REV)^{commit}") || { echo "power-src: no commit $(POWER_REV)"; exit 1; }; \
	 else \
	   stamp=$$(find $(POWER_TREE) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-16); \
	 fi; \
	 if [ "$$(cat $(POWER_SRC)/stamp 2>/dev/null)" != "$$stamp lclk=$(LCLK_PERIOD_PS)" ]; then \
	   rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC) && \
	   if [ -n "$(POWER_REV)" ]; then git archive -o $(POWER_DIR)/src.tar $$stamp $(POWER_TREE); \
	   else tar -cf $(POWER_DIR)/src.tar $(POWER_TREE); fi && \
	   tar -xf $(POWER_DIR)/src.tar -C $(POWER_SRC) && rm $(POWER_DIR)/src.tar && \
	   for patch in $(POWER_PATCHES); do \
	     if [ -f $(POWER_SRC)/$$patch ]; then patch -s -p1 -d $(POWER_SRC) < $(POWER_SRC)/$$patch || exit 1; \
	     elif [ -z "$(POWER_REV)" ]; then echo "power-src: no $$patch"; exit 1; fi; \
	   done && \
	   echo "$$stamp lclk=$(LCLK_PERIOD_PS)" > $(POWER_SRC)/stamp && echo "power-src: $(or $(POWER_REV),the working tree) in $(POWER_SRC)"; \
	 fi

$(POWER_SRC)/stamp: power-src ;

# RTL run of the bench with the monitor beside it, and the activity of the
# design over the window
power-activity: $(POWER_COUNTS)

$(POWER_COUNTS): $(POWER_SRC)/stamp tests/power_monitor.sv
	$(if $(SIM_POWER),,$(error tools/tools.mk must define SIM_POWER))
	@rm -f $(POWER_COUNTS) $(POWER_ACTIVITY)
	@{ printf '%s\n' $(BLOCK_DEFINE_ARGS) $(POWER_CELLS); ls $(POWER_SRC)/rtl/macros/*.v | LC_ALL=C sort; \
	   ls $(POWER_SRC)/rtl/*.v | LC_ALL=C sort; printf '$(POWER_SRC)/tb/%s\n' $(POWER_BENCH); \
	   echo tests/power_monitor.sv; } > $(POWER_DIR)/files.f
	@echo "power-activity: $(POWER_PLUSARGS) from $(POWER_FROM_PS) ps, log in $(POWER_DIR)/sim.log"
	@$(call SIM_POWER,$(POWER_DIR)/files.f,$(POWER_ACTIVITY),$(POWER_FROM_PS)) $(POWER_PLUSARGS) \
	   +power_from_ps=$(POWER_FROM_PS) +power_counts=$(POWER_COUNTS).new > $(POWER_DIR)/sim.log 2>&1 \
	 || { tail -n 20 $(POWER_DIR)/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/sim.log || { tail -n 20 $(POWER_DIR)/sim.log; echo "power-activity: the bench did not pass"; exit 1; }
	@test -s $(POWER_ACTIVITY) || { echo "power-activity: no activity written"; exit 1; }
	@measure=$$(sed -n 's/^measure_ps //p' $(POWER_COUNTS).new); \
	 if [ "$(POWER_TEST)" = workload ] && \
	    ! awk -v a="$$measure" -v b=$(POWER_FROM_PS) 'BEGIN { exit !(a != "" && a - b < 50 && b - a < 50) }'; then \
	   echo "power-activity: the window starts at $(POWER_FROM_PS) ps and the workload's measurement at" \
	     "$${measure:-no time} ps (POWER_FROM_PS_$(GRADE))"; exit 1; fi
	@mv $(POWER_COUNTS).new $(POWER_COUNTS)

# every flop, clock cell and SRAM clock pin of the layout with its clock
$(POWER_DOMAINS): $(POWER_DEF) $(POWER_SRC)/stamp scripts/power_breakdown.py
	@echo "power-domains: clocks of $(POWER_DEF)"
	@$(PYTHON) scripts/power_breakdown.py domains --def $(POWER_DEF) --sdc $(POWER_SDC) --liberty $(POWER_LIBS) --out $@.new
	@mv $@.new $@

power-record: $(POWER_DOMAINS) $(POWER_COUNTS)
	@echo "power-record: $(POWER_INSTANCES) into $(POWER_RECORD)"
	@$(PYTHON) scripts/power_breakdown.py breakdown --instances $(POWER_INSTANCES) $(POWER_ARGS) \
	  $(if $(POWER_REPORT),--report $(POWER_REPORT)) --out $(POWER_RECORD)

# The breakdown must refuse a power table cut inside a row, one cut after a
# whole row, and one with a field that is not a number.
POWER_BAD = $(POWER_DIR)/bad

define power_bad_case
	@$(PYTHON) scripts/power_breakdown.py breakdown --instances $(1) $(POWER_ARGS) --out $(POWER_BAD)/out \
	   > $(POWER_BAD)/run.log 2>&1; status=$$?; \
	 if [ $$status -ne 1 ]; then cat $(POWER_BAD)/run.log; echo "FAIL: $(notdir $(1)) gave exit $$status, not 1"; exit 1; fi; \
	 grep -q '$(2)' $(POWER_BAD)/run.log || { cat $(POWER_BAD)/run.log; echo "FAIL: $(notdir $(1)) refused for another reason"; exit 1; }; \
	 echo "pass: $(notdir $(1)) refused: $$(tail -n 1 $(POWER_BAD)/run.log)"
endef

test-power-record: $(POWER_DOMAINS) $(POWER_COUNTS)
	@mkdir -p $(POWER_BAD)
	@rows=$$(($$(wc -l < $(POWER_INSTANCES)) / 2)); \
	 head -n $$rows $(POWER_INSTANCES) > $(POWER_BAD)/cut_after_row.tsv; \
	 { head -n $$rows $(POWER_INSTANCES); sed -n "$$((rows + 1))p" $(POWER_INSTANCES) | cut -c1-20 | tr -d '\n'; } \
	   > $(POWER_BAD)/cut_in_row.tsv
	$(call power_bad_case,$(POWER_BAD)/cut_in_row.tsv,is cut short)
	$(call power_bad_case,$(POWER_BAD)/cut_after_row.tsv,instances of the layout are missing)
	$(call power_bad_case,tests/cases/power_bad_number.tsv,is not a number)

# Power of a routed layout on one bench run, from the RTL run's activity
# mapped onto the layout (flop outputs, the cells that the RTL names, the
# ports) and the timer's propagation of the rest. make power-still takes the
# collision run, whose last two frames repeat unchanged with refresh off.
POWER_SPEF        ?= $(dir $(POWER_DEF))views/$(BLOCK)_TT.spef
POWER_RUN_FROM_PS ?= 0
POWER_RUN_ROOT     = $(POWER_DIR)/run

.PHONY: power-still power-run-%

power-still: power-run-collision

power-run-%: $(POWER_SRC)/stamp
	$(if $(SIM_POWER),,$(error tools/tools.mk must define SIM_POWER))
	@set -e; dir=$(POWER_RUN_ROOT)/$*; mkdir -p $$dir; rm -f $$dir/rtl.saif $$dir/layout.saif $$dir/figures.txt; \
	 plusargs=$$(sed -n 's/^ *"+test=$* \([^"]*\)".*/\1/p' $(POWER_SRC)/$(POWER_DESIGN)); \
	 if [ -z "$$plusargs" ]; then echo "power-run: no bench run $* in $(POWER_DESIGN)"; exit 1; fi; \
	 { printf '%s\n' $(BLOCK_DEFINE_ARGS) $(POWER_CELLS); ls $(POWER_SRC)/rtl/macros/*.v | LC_ALL=C sort; \
	   ls $(POWER_SRC)/rtl/*.v | LC_ALL=C sort; printf '$(POWER_SRC)/tb/%s\n' $(POWER_BENCH); \
	   echo tests/power_monitor.sv; } > $$dir/files.f; \
	 echo "power-run: +test=$* $$plusargs from $(POWER_RUN_FROM_PS) ps, log in $$dir/sim.log"; \
	 $(call SIM_POWER,$$dir/files.f,$$dir/rtl.saif,$(POWER_RUN_FROM_PS)) +test=$* $$plusargs +period_ns=$(LCLK_PERIOD_NS) \
	   +power_from_ps=$(POWER_RUN_FROM_PS) +power_counts=$$dir/counts.txt > $$dir/sim.log 2>&1 \
	   || { tail -n 20 $$dir/sim.log; exit 1; }; \
	 grep -q '^BENCH PASS' $$dir/sim.log || { tail -n 20 $$dir/sim.log; echo "power-run: the bench did not pass"; exit 1; }; \
	 $(PYTHON) scripts/power_breakdown.py annotate --def $(POWER_DEF) --liberty $(POWER_LIBS) \
	   --saif $$dir/rtl.saif --out $$dir/layout.saif; \
	 macro_mw=$$($(PYTHON) -c 'import sys, tomllib; print(" ".join(f"{k} {v}" for k, v in \
	   tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(POWER_SRC)/$(POWER_LIMITS)); \
	 echo "power-run: report in $$dir/power.log"; \
	 PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(POWER_DEF) SDC=$(POWER_SDC) SPEF=$(POWER_SPEF) SAIF=$$dir/layout.saif \
	   SCOPE=longridge_dptx_tb/dut OUT=$$dir MACRO_MW="$$macro_mw" REPORT="$(if $(filter workload,$*),$(POWER_REPORT))" \
	   $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/power_run.tcl > $$dir/power.log 2>&1 \
	   || { tail -n 20 $$dir/power.log; exit 1; }; \
	 grep -v '^#' $$dir/figures.txt
