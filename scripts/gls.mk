# Timed simulation of the routed netlist: the bench on the netlist with SDF
# from the routed extraction, slow corner at its maximum delays and fast
# corner at its minimum, with the cells' timing checks on.

GLS_DIR       ?= $(BUILD)/gls
GLS_NETLIST   ?= $(BUILD)/pnr/eco.v
GLS_SPEF_SS   ?= $(BUILD)/pnr/views/longridge_dptx_SS.spef
GLS_SPEF_FF   ?= $(BUILD)/pnr/views/longridge_dptx_FF.spef
GLS_SDC       ?= constraints/func.sdc
GLS_BENCH_FILES ?= tb/dptx_tb_pkg.sv tb/dptx_line_rx.sv tb/dptx_fab_check.sv tb/longridge_dptx_tb.sv
GLS_PATCH     ?= eco/tb_timed.patch
GLS_ALLOWED   ?= tests/cases/gls_allowed.txt
GLS_CORNERS   ?= SS FF
GLS_RUNS      ?= regs:11 reset_lrst:2 workload:1

# Violations in the first 4 ns come from the netlist leaving its unknown
# start, before any clock has run a cycle, and are counted but not judged.
GLS_SETTLE_NS ?= 4
# bounds of the reset ports in the constraints (ps)
GLS_RESET_BOUNDS ?= lrst_n=800 pxrst_n=800 frst_n=1000

GLS_FIELD_SS = max
GLS_FIELD_FF = min
GLS_SCOPE    = longridge_dptx_tb.dut
GLS_SOURCES  = $(GLS_DIR)/src/tb
GLS_CELLS    = $(addprefix $(GLS_DIR)/cells/,primitives.v cells_R.v cells_L.v cells_SL.v)
GLS_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
GLS_FILES    = $(GLS_CELLS) $(sort $(wildcard rtl/macros/*.v)) $(GLS_NETLIST) \
  $(addprefix $(GLS_SOURCES)/,$(notdir $(GLS_BENCH_FILES))) scripts/gls_resets.sv

.PHONY: gls test-gls gls-sdf gls-force
.PRECIOUS: $(GLS_DIR)/sdf_%.hash

gls-sdf: $(foreach corner,$(GLS_CORNERS),$(GLS_DIR)/longridge_dptx_$(corner).sdf)

# cell models with 1 ps steps, one copy a threshold voltage
$(GLS_CELLS) &: scripts/gls_cells.py $(GLS_KIT_MODELS)
	$(PYTHON) scripts/gls_cells.py --out $(GLS_DIR)/cells $(GLS_KIT_MODELS)

# the bench with the port timing of a netlist
$(GLS_SOURCES)/stamp: $(GLS_BENCH_FILES) $(GLS_PATCH)
	@rm -rf $(GLS_SOURCES) && mkdir -p $(GLS_SOURCES)
	@cp $(GLS_BENCH_FILES) $(GLS_SOURCES)/
	@patch -s -p1 --no-backup-if-mismatch -d $(GLS_DIR)/src < $(GLS_PATCH)
	@touch $@

# SDF at each corner from the routed netlist and its extraction. The SDF is
# written again when the hash of its inputs changes. The netlist and the
# extraction are taken as they stand and never rebuilt from here.
$(GLS_DIR)/sdf_%.hash: gls-force
	@mkdir -p $(GLS_DIR)
	@for file in $(GLS_NETLIST) $(GLS_SPEF_$*) $(GLS_SDC); do \
	  if [ ! -f $$file ]; then echo "timed runs: no $$file"; exit 1; fi; done
	@sha256sum scripts/gls_sdf.tcl scripts/layout_views.tcl $(GLS_NETLIST) $(GLS_SPEF_$*) $(GLS_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GLS_DIR)/longridge_dptx_%.sdf: $(GLS_DIR)/sdf_%.hash
	@echo "SDF $*: $(GLS_DIR)/sdf_$*.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* NETLIST=$(GLS_NETLIST) SPEF=$(GLS_SPEF_$*) SDC=$(GLS_SDC) SDF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/gls_sdf.tcl > $(GLS_DIR)/sdf_$*.log 2>&1 \
	  || { tail -n 20 $(GLS_DIR)/sdf_$*.log; exit 1; }

gls-force:

$(GLS_DIR)/files.f: $(GLS_CELLS) $(GLS_SOURCES)/stamp scripts/gls.mk
	@printf '%s\n' $(GLS_FILES) > $@

GLS_CHECK = $(PYTHON) scripts/gls_check.py $(SIM_TIMED_READ) --allowed $(GLS_ALLOWED) --scope $(GLS_SCOPE) \
  --settle-ns $(GLS_SETTLE_NS) $(addprefix --reset-bound ,$(GLS_RESET_BOUNDS))

# One timed run and its verdict:
# $(call gls_run,corner,test,seed,SDF,folder)
# The run's other plusargs come from the design description, as in the RTL runs.
define gls_run
mkdir -p $(5); \
 extra=$$(sed -n "s/^ *\"+test=$(2) +seed=[0-9]* *\([^\"]*\)\".*/\1/p" design.json); \
 start=$$(date +%s); \
 $(call SIM_TIMED,$(GLS_DIR)/files.f,$(GLS_FIELD_$(1)),$(4),$(5)/violations.tsv,$(3)) \
   +test=$(2) +seed=$(3) $$extra +period_ns=0.8 > $(5)/sim.log 2>&1; \
 echo $$? > $(5)/status; \
 echo $$(( $$(date +%s) - start )) > $(5)/seconds; \
 $(GLS_CHECK) --name "$(2) $(1)" --log $(5)/sim.log --status $(5)/status --report $(5)/violations.tsv \
   --out $(5)/verdict.txt
endef

# every run at every corner, each to its end, then the summary
gls: $(GLS_DIR)/files.f gls-sdf
	$(if $(SIM_TIMED),,$(error tools/tools.mk must define SIM_TIMED))
	@rm -f $(GLS_DIR)/gls.rpt
	@failed=0; for corner in $(GLS_CORNERS); do for run in $(GLS_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; folder=$(GLS_DIR)/$$corner/$$test; \
	  echo "== $$test at $$corner: $$folder/sim.log"; \
	  case $$corner in \
	    SS) $(call gls_run,SS,$$test,$$seed,$(GLS_DIR)/longridge_dptx_SS.sdf,$$folder) || failed=1 ;; \
	    FF) $(call gls_run,FF,$$test,$$seed,$(GLS_DIR)/longridge_dptx_FF.sdf,$$folder) || failed=1 ;; \
	    *) echo "no corner $$corner"; failed=1 ;; \
	  esac; \
	  done; done; \
	 { echo "timed runs of $(GLS_NETLIST) (seconds of build and run)"; \
	   for corner in $(GLS_CORNERS); do for run in $(GLS_RUNS); do folder=$(GLS_DIR)/$$corner/$${run%%:*}; \
	     if [ -f $$folder/verdict.txt ]; then sed "1s/\$$/, $$(cat $$folder/seconds) s/" $$folder/verdict.txt; \
	     else echo "$${run%%:*} $$corner: FAIL, no verdict"; fi; done; done; } > $(GLS_DIR)/gls.rpt; \
	 if [ $$failed -ne 0 ]; then echo "timed runs failed, see $(GLS_DIR)/gls.rpt"; exit 1; fi; \
	 echo "timed runs passed, see $(GLS_DIR)/gls.rpt"

# The check must fail on an SDF with one register path slowed into the setup
# window of its capturing flop, and on a violation table it can't read, each
# for its reason.
GLS_BAD_FLOP   ?= u_segbuf/g_full_sync[0].u_sync/sync_q$$_DFF_P_
GLS_BAD_PERIOD ?= 800
GLS_BAD_RUN    ?= reset_lrst:2
GLS_CASE_DIR    = $(GLS_DIR)/cases

test-gls: $(GLS_DIR)/files.f $(GLS_DIR)/longridge_dptx_SS.sdf
	@mkdir -p $(GLS_CASE_DIR)
	@$(PYTHON) scripts/gls_bad_sdf.py --sdf $(GLS_DIR)/longridge_dptx_SS.sdf --out $(GLS_CASE_DIR)/slowed_SS.sdf \
	  --capture '$(GLS_BAD_FLOP)' --period $(GLS_BAD_PERIOD) --field $(GLS_FIELD_SS)
	@run=$(GLS_BAD_RUN); test=$${run%%:*}; seed=$${run##*:}; \
	 $(call gls_run,SS,$$test,$$seed,$(GLS_CASE_DIR)/slowed_SS.sdf,$(GLS_CASE_DIR)/slowed) > $(GLS_CASE_DIR)/slowed.log 2>&1; \
	 status=$$?; grep -E 'FAIL|not allowed|VIOLATION' $(GLS_CASE_DIR)/slowed.log | head -n 4; \
	 if [ $$status -eq 0 ]; then echo "timed run: the check passed its bad case"; exit 1; fi; \
	 if grep -F ' at $(GLS_BAD_FLOP),' $(GLS_CASE_DIR)/slowed.log | grep -q VIOLATION; then \
	   echo "timed run: fails on its bad case, as it should"; \
	 else echo "timed run: failed on its bad case, but not for its reason"; exit 1; fi
	@sed -f tests/cases/gls_unreadable.sed $(GLS_CASE_DIR)/slowed/violations.tsv > $(GLS_CASE_DIR)/unreadable.tsv
	@$(GLS_CHECK) --name "unreadable report" --log $(GLS_CASE_DIR)/slowed/sim.log --status $(GLS_CASE_DIR)/slowed/status \
	  --report $(GLS_CASE_DIR)/unreadable.tsv --out $(GLS_CASE_DIR)/unreadable.txt > $(GLS_CASE_DIR)/unreadable.log 2>&1; \
	 status=$$?; grep unreadable: $(GLS_CASE_DIR)/unreadable.log; \
	 if [ $$status -eq 0 ]; then echo "timed run: the check passed an unreadable report"; exit 1; fi; \
	 if grep -q 'unreadable: .*times' $(GLS_CASE_DIR)/unreadable.log; then \
	   echo "timed run: fails on an unreadable report, as it should"; \
	 else echo "timed run: failed on an unreadable report, but not for its reason"; exit 1; fi
