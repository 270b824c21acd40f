# Timed simulation of the routed netlist: the bench and the scan shift on the
# netlist with SDF from the routed extraction, slow corner at its maximum
# delays and fast corner at its minimum, with the cells' timing checks on and
# a watch on every gated clock pin.

GLS_DIR       ?= $(BUILD)/gls
GLS_NETLIST   ?= $(BUILD)/pnr/eco.v
GLS_SPEF_SS   ?= $(VIEWS_DIR)/$(BLOCK)_SS.spef
GLS_SPEF_FF   ?= $(VIEWS_DIR)/$(BLOCK)_FF.spef
GLS_SDC       ?= constraints/func.sdc
GLS_CHAINS    ?= $(dir $(GLS_NETLIST))chains.txt
GLS_BENCH_FILES ?= $(BENCH_PART_FILES)
GLS_PATCH     ?= eco/tb_timed.patch
GLS_ALLOWED   ?= tests/cases/gls_allowed.txt
GLS_CORNERS   ?= SS FF
GLS_RUNS      ?= regs:11 reset_lrst:2 workload:1 linkloss:8 sendall:7
# the design description that gives each run its other plusargs
GLS_DESIGN    ?= $(BLOCK_DESIGN)
GLS_SCAN_RUNS ?= scan_shift:1
# seconds before a run is stopped and fails
GLS_TIMEOUT   ?= 3600

# Violations in the first 4 ns come from the netlist leaving its unknown
# start, before any clock has run a cycle, and are counted but not judged.
GLS_SETTLE_NS ?= 4
# bounds of the reset ports in the constraints (ps): lclk's period for the
# link and pixel resets, fclk's for the fabric reset
GLS_RESET_BOUNDS ?= lrst_n=$(LCLK_PERIOD_PS) pxrst_n=$(LCLK_PERIOD_PS) frst_n=1000
# A third of lclk's high phase, the shortest of any clock, rounded down to
# 10 ps (130 at 800 ps, 110 at 666.7 ps). A pulse this short on a gated
# clock pin is a glitch.
GLS_GLITCH_PS ?= $(shell awk "BEGIN { print int($(LCLK_HALF_PS) / 30) * 10 }")

GLS_FIELD_SS = max
GLS_FIELD_FF = min
GLS_SOURCES  = $(GLS_DIR)/src/tb
GLS_GLITCH   = $(GLS_DIR)/glitch
GLS_CELLS    = $(addprefix $(GLS_DIR)/cells/,primitives.v cells_R.v cells_L.v cells_SL.v)
GLS_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
GLS_MACROS   = $(sort $(wildcard rtl/macros/*.v))
GLS_MONITOR  = scripts/gls_glitch.sv $(GLS_GLITCH)/pins.sv
GLS_FILES    = $(GLS_CELLS) $(GLS_MACROS) $(GLS_NETLIST) \
  $(addprefix $(GLS_SOURCES)/,$(notdir $(GLS_BENCH_FILES))) scripts/gls_resets.sv $(GLS_MONITOR)
GLS_SCAN_FILES = $(GLS_CELLS) $(GLS_MACROS) $(GLS_NETLIST) $(PART_TEST_DIR)/scan_tb.sv $(GLS_MONITOR)

.PHONY: gls test-gls gls-sdf gls-force gls-monitor
.PRECIOUS: $(GLS_DIR)/sdf_%.hash

gls-sdf: $(foreach corner,$(GLS_CORNERS),$(GLS_DIR)/$(BLOCK)_$(corner).sdf)

# cell models with 1 ps steps, one copy a threshold voltage
$(GLS_CELLS) &: scripts/gls_cells.py $(GLS_KIT_MODELS)
	$(PYTHON) scripts/gls_cells.py --out $(GLS_DIR)/cells $(GLS_KIT_MODELS)

# the bench with the port timing of a netlist
$(GLS_SOURCES)/stamp: $(GLS_BENCH_FILES) $(GLS_PATCH)
	@rm -rf $(GLS_SOURCES) && mkdir -p $(GLS_SOURCES)
	@cp $(GLS_BENCH_FILES) $(GLS_SOURCES)/
	@patch -s -p1 --no-backup-if-mismatch -d $(GLS_DIR)/src < $(GLS_PATCH)
	@touch $@

# the glitch monitor on every clock gate output and SRAM clock pin of the netlist
gls-monitor: $(GLS_GLITCH)/pins.sv

# The monitor is written again when its bound changes with the grade.
$(GLS_GLITCH)/bound: gls-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; echo "glitch $(GLS_GLITCH_PS) ps, settle $(GLS_SETTLE_NS) ns" > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(GLS_GLITCH)/pins.sv $(GLS_GLITCH)/clock_pins.txt &: scripts/gls_glitch.py $(GLS_NETLIST) $(GLS_MACROS) scripts/gls.mk \
    $(GLS_GLITCH)/bound
	@$(PYTHON) scripts/gls_glitch.py --netlist $(GLS_NETLIST) --macros $(GLS_MACROS) \
	  --bound-ps $(GLS_GLITCH_PS) --settle-ns $(GLS_SETTLE_NS) \
	  --monitor $(GLS_GLITCH)/pins.sv --pins $(GLS_GLITCH)/clock_pins.txt

# SDF at each corner from the routed netlist and its extraction. The SDF is
# written again when the hash of its inputs changes. The netlist and the
# extraction are taken as they stand and never rebuilt from here.
$(GLS_DIR)/sdf_%.hash: gls-force
	@mkdir -p $(GLS_DIR)
	@for file in $(GLS_NETLIST) $(GLS_SPEF_$*) $(GLS_SDC); do \
	  if [ ! -f $$file ]; then echo "timed runs: no $$file"; exit 1; fi; done
	@new=$@.new.$$$$; { sha256sum scripts/gls_sdf.tcl scripts/layout_views.tcl $(GLS_NETLIST) $(GLS_SPEF_$*) $(GLS_SDC) \
	   && echo "lclk=$(LCLK_PERIOD_PS)"; } > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(GLS_DIR)/$(BLOCK)_%.sdf: $(GLS_DIR)/sdf_%.hash
	@echo "SDF $*: $(GLS_DIR)/sdf_$*.log"
	@BLOCK=$(BLOCK) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* NETLIST=$(GLS_NETLIST) SPEF=$(GLS_SPEF_$*) SDC=$(GLS_SDC) SDF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/gls_sdf.tcl > $(GLS_DIR)/sdf_$*.log 2>&1 \
	  || { tail -n 20 $(GLS_DIR)/sdf_$*.log; exit 1; }

gls-force:

# The timed bench's reset bound is the constraints' bound of lrst_n and
# pxrst_n, one lclk period.
$(GLS_DIR)/files.f: $(GLS_CELLS) $(GLS_SOURCES)/stamp $(GLS_GLITCH)/pins.sv scripts/gls.mk $(GLS_GLITCH)/bound
	@printf '%s\n' +define+RESET_BOUND_NS=$(LCLK_PERIOD_NS) $(GLS_FILES) > $@

$(GLS_DIR)/scan_files.f: $(GLS_CELLS) $(GLS_GLITCH)/pins.sv $(PART_TEST_DIR)/scan_tb.sv scripts/gls.mk
	@printf '%s\n' $(GLS_SCAN_FILES) > $@

GLS_CHECK_READ = $(PYTHON) scripts/gls_check.py $(SIM_TIMED_READ) \
  --clock-pins $(GLS_GLITCH)/clock_pins.txt --glitch-ps $(GLS_GLITCH_PS) \
  --settle-ns $(GLS_SETTLE_NS) $(addprefix --reset-bound ,$(GLS_RESET_BOUNDS))
GLS_CHECK = $(GLS_CHECK_READ) --allowed $(GLS_ALLOWED)

gls_test = $(firstword $(subst :, ,$(1)))
gls_seed = $(lastword $(subst :, ,$(1)))

# One timed run and its verdict:
# $(call gls_run,corner,name,seed,SDF,folder,file list,top,plusargs,start of the pass line,check options)
define gls_run
mkdir -p $(5); start=$$(date +%s); \
 timeout $(GLS_TIMEOUT) $(call SIM_TIMED,$(6),$(GLS_FIELD_$(1)),$(4),$(5)/violations.tsv,$(3),$(7)) \
   $(8) > $(5)/sim.log 2>&1; \
 status=$$?; echo $$status > $(5)/status; \
 if [ $$status -eq 124 ]; then echo "timed out after $(GLS_TIMEOUT) s" >> $(5)/sim.log; fi; \
 echo $$(( $$(date +%s) - start )) > $(5)/seconds; \
 $(GLS_CHECK) --name "$(2) $(1)" --scope $(7).dut --pass-line "$(9)" $(10) --log $(5)/sim.log --status $(5)/status \
   --report $(5)/violations.tsv --out $(5)/verdict.txt
endef

# A run of the bench takes its other plusargs from the design description,
# as in the RTL runs: $(call gls_bench,corner,test:seed,SDF,folder)
define gls_bench
extra=$$(sed -n "s/^ *\"+test=$(call gls_test,$(2)) +seed=[0-9]* *\([^\"]*\)\".*/\1/p" $(GLS_DESIGN)); \
 $(call gls_run,$(1),$(call gls_test,$(2)),$(call gls_seed,$(2)),$(3),$(4),$(GLS_DIR)/files.f,longridge_dptx_tb,\
   +test=$(call gls_test,$(2)) +seed=$(call gls_seed,$(2)) $$extra +period_ns=$(LCLK_PERIOD_NS),BENCH PASS)
endef

# The scan shift runs every chain at sclk with scan_en and test_mode high,
# which opens every clock gate, so every watched pin must toggle. It takes
# the functional SDF, because the timer writes the same file from the
# shift-mode constraints: $(call gls_scan,corner,name:seed,folder)
define gls_scan
$(call gls_run,$(1),$(call gls_test,$(2)),$(call gls_seed,$(2)),$(GLS_DIR)/$(BLOCK)_$(1).sdf,$(3),\
  $(GLS_DIR)/scan_files.f,scan_tb,+chains=$(GLS_CHAINS),scan: PASS,--all-toggle)
endef

GLS_ALL = $(foreach corner,$(GLS_CORNERS), \
  $(foreach run,$(GLS_RUNS),$(corner)/$(call gls_test,$(run))) \
  $(foreach run,$(GLS_SCAN_RUNS),$(corner)/$(call gls_test,$(run))))

gls_folder = $(GLS_DIR)/$(1)/$(call gls_test,$(2))

# every run at every corner, each to its end, then the summary
gls: $(GLS_DIR)/files.f $(GLS_DIR)/scan_files.f gls-sdf
	$(if $(SIM_TIMED),,$(error tools/tools.mk must define SIM_TIMED))
	@if [ -n "$(GLS_SCAN_RUNS)" ] && [ ! -f $(GLS_CHAINS) ]; then echo "timed runs: no $(GLS_CHAINS)"; exit 1; fi
	@rm -f $(GLS_DIR)/gls.rpt
	@failed=0; \
	 $(foreach corner,$(GLS_CORNERS), \
	   $(foreach run,$(GLS_RUNS), \
	     echo "== $(call gls_test,$(run)) at $(corner): $(call gls_folder,$(corner),$(run))/sim.log"; \
	     { $(call gls_bench,$(corner),$(run),$(GLS_DIR)/$(BLOCK)_$(corner).sdf,\
	         $(call gls_folder,$(corner),$(run))); } || failed=1;) \
	   $(foreach run,$(GLS_SCAN_RUNS), \
	     echo "== $(call gls_test,$(run)) at $(corner): $(call gls_folder,$(corner),$(run))/sim.log"; \
	     { $(call gls_scan,$(corner),$(run),$(call gls_folder,$(corner),$(run))); } || failed=1;)) \
	 { echo "timed runs of $(GLS_NETLIST) (seconds of build and run)"; \
	   for run in $(GLS_ALL); do folder=$(GLS_DIR)/$$run; \
	     if [ -f $$folder/verdict.txt ]; then sed "1s/\$$/, $$(cat $$folder/seconds) s/" $$folder/verdict.txt; \
	     else echo "$$run: FAIL, no verdict"; fi; done; } > $(GLS_DIR)/gls.rpt; \
	 if [ $$failed -ne 0 ]; then echo "timed runs failed, see $(GLS_DIR)/gls.rpt"; exit 1; fi; \
	 echo "timed runs passed, see $(GLS_DIR)/gls.rpt"

# The check must fail on an SDF with one register path slowed into the setup
# window of its capturing flop, on a violation table it can't read, on
# violations at a clock gate and an SRAM, on an SDF with one clock gate
# clipping its low phase, and on an allowed list that covers a clock gate or
# an SRAM, each for its reason.
GLS_BAD_FLOP   ?= u_segbuf/g_full_sync[0].u_sync/sync_q$$_DFF_P_
GLS_BAD_PERIOD ?= $(LCLK_PERIOD_PS)
GLS_BAD_RUN    ?= reset_lrst:2
# the gate of the first fabric stage, on fclk with its 500 ps low phase
GLS_BAD_GATE   ?= u_fabpipe/u_fab_a/u_gate/u_icg
GLS_BAD_GATE_LOW_PS ?= 500
# Shorter than the bound, and longer than the flops' own width limits of
# about 60 ps, so that only the glitch monitor sees it.
GLS_BAD_PULSE_PS ?= 100
GLS_CASE_DIR    = $(GLS_DIR)/cases

# $(call expect_gls_failure,what,log,words the log must hold), with the check's status in $$status
define expect_gls_failure
if [ $$status -eq 0 ]; then echo "timed run: the check passed $(1)"; exit 1; fi; \
 if grep -qF -- '$(3)' $(2); then echo "timed run: fails on $(1), as it should"; \
 else echo "timed run: failed on $(1), but not for its reason"; tail -n 5 $(2); exit 1; fi
endef

test-gls: $(GLS_DIR)/files.f $(GLS_DIR)/$(BLOCK)_SS.sdf
	@mkdir -p $(GLS_CASE_DIR)
	@$(PYTHON) scripts/gls_bad_sdf.py --sdf $(GLS_DIR)/$(BLOCK)_SS.sdf --out $(GLS_CASE_DIR)/slowed_SS.sdf \
	  --capture '$(GLS_BAD_FLOP)' --period $(GLS_BAD_PERIOD) --field $(GLS_FIELD_SS)
	@{ $(call gls_bench,SS,$(GLS_BAD_RUN),$(GLS_CASE_DIR)/slowed_SS.sdf,$(GLS_CASE_DIR)/slowed); } \
	   > $(GLS_CASE_DIR)/slowed.log 2>&1; status=$$?; \
	 grep -E 'FAIL|not allowed|VIOLATION' $(GLS_CASE_DIR)/slowed.log | head -n 4; \
	 grep -F ' at $(GLS_BAD_FLOP),' $(GLS_CASE_DIR)/slowed.log | grep VIOLATION > $(GLS_CASE_DIR)/slowed_reason.log; \
	 $(call expect_gls_failure,its slowed register path,$(GLS_CASE_DIR)/slowed_reason.log,VIOLATION)
	@sed -f tests/cases/gls_unreadable.sed $(GLS_CASE_DIR)/slowed/violations.tsv > $(GLS_CASE_DIR)/unreadable.tsv
	@$(GLS_CHECK) --name "unreadable report" --scope longridge_dptx_tb.dut --log $(GLS_CASE_DIR)/slowed/sim.log \
	  --status $(GLS_CASE_DIR)/slowed/status --report $(GLS_CASE_DIR)/unreadable.tsv \
	  --out $(GLS_CASE_DIR)/unreadable.txt > $(GLS_CASE_DIR)/unreadable.log 2>&1; status=$$?; \
	 grep unreadable: $(GLS_CASE_DIR)/unreadable.log; \
	 $(call expect_gls_failure,an unreadable report,$(GLS_CASE_DIR)/unreadable.log,: times )
	@awk -v scope=longridge_dptx_tb.dut -f tests/cases/gls_clock_violations.awk $(GLS_GLITCH)/clock_pins.txt \
	  $(GLS_CASE_DIR)/slowed/violations.tsv > $(GLS_CASE_DIR)/clock_violations.tsv
	@$(GLS_CHECK) --name "violations at clock pins" --scope longridge_dptx_tb.dut --log $(GLS_CASE_DIR)/slowed/sim.log \
	  --status $(GLS_CASE_DIR)/slowed/status --report $(GLS_CASE_DIR)/clock_violations.tsv \
	  --out $(GLS_CASE_DIR)/clock_violations.txt > $(GLS_CASE_DIR)/clock_violations.log 2>&1; status=$$?; \
	 grep 'at clock gates and SRAMs$$' $(GLS_CASE_DIR)/clock_violations.log; \
	 $(call expect_gls_failure,violations at a clock gate and an SRAM,$(GLS_CASE_DIR)/clock_violations.log,\
	   2 timing-check violations at clock gates and SRAMs)
	@$(PYTHON) scripts/gls_glitch_sdf.py --sdf $(GLS_DIR)/$(BLOCK)_SS.sdf --out $(GLS_CASE_DIR)/clipped_SS.sdf \
	  --gate '$(GLS_BAD_GATE)' --low-ps $(GLS_BAD_GATE_LOW_PS) --pulse-ps $(GLS_BAD_PULSE_PS)
	@{ $(call gls_bench,SS,$(GLS_BAD_RUN),$(GLS_CASE_DIR)/clipped_SS.sdf,$(GLS_CASE_DIR)/clipped); } \
	   > $(GLS_CASE_DIR)/clipped.log 2>&1; status=$$?; \
	 grep -E 'FAIL|GLITCH|pulses' $(GLS_CASE_DIR)/clipped.log | head -n 4; \
	 $(call expect_gls_failure,a clock gate clipping its low phase,$(GLS_CASE_DIR)/clipped.log,\
	   first: $(GLS_BAD_GATE)/GCLK low for)
	@$(GLS_CHECK_READ) --allowed tests/cases/gls_allowed_clocks.txt --name "allowed clock pins" \
	  --scope longridge_dptx_tb.dut --log $(GLS_CASE_DIR)/slowed/sim.log --status $(GLS_CASE_DIR)/slowed/status \
	  --report $(GLS_CASE_DIR)/slowed/violations.tsv --out $(GLS_CASE_DIR)/allowed_clocks.txt \
	  > $(GLS_CASE_DIR)/allowed_clocks.log 2>&1; status=$$?; \
	 grep 'allowed pattern' $(GLS_CASE_DIR)/allowed_clocks.log; \
	 $(call expect_gls_failure,an allowed clock gate,$(GLS_CASE_DIR)/allowed_clocks.log,matches the clock gate); \
	 $(call expect_gls_failure,an allowed SRAM,$(GLS_CASE_DIR)/allowed_clocks.log,matches the SRAM)
