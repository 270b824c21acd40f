# The project's own checks of the targets that sign-off does not measure.
# Each fails on a miss, on a missing input and on anything it cannot read.

CHECK_DIR     = $(BUILD)/checks
CHECK_CORNERS = SS TT FF
CHECK_MODES   = func shift
OWN_CHECKS    = clock-tree slvt hold-buffers utilization clock-slew gate-enables divider-run divider-stop scan-shift xprop v1-corners \
                sram-derate

# Clock figures need a clock tree, so they come from the routed layout with
# extracted parasitics, or until it exists from the clock tree's layout with
# estimated ones. The other layout checks take the latest layout, and the
# scan shift the latest netlist.
FINAL_DEF     ?= $(PNR_DIR)/eco.def
FINAL_NETLIST ?= $(PNR_DIR)/eco.v
CLOCK_LAYOUT  = $(firstword $(wildcard $(FINAL_DEF) $(PNR_DIR)/cts.def))
LATEST_LAYOUT = $(firstword $(wildcard $(FINAL_DEF) $(PNR_DIR)/cts.def $(PNR_DIR)/place.def))
SCAN_NETLIST  = $(firstword $(wildcard $(FINAL_NETLIST) $(PNR_DIR)/place.v))
CHECK_SPEF    = $(CHECK_DIR)/final.spef
FLOORPLAN_DEF ?= $(PNR_DIR)/floorplan.def

.PHONY: own-checks test-own-checks $(addprefix check-,$(OWN_CHECKS))

# every check, each to its end, then the list of those that failed
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; done; \
	 if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# One openroad run of a check script: $(call openroad_check,script,log,report,environment).
# The report is shown, or the end of the log where the script stopped before it.
define openroad_check
rm -f $(3); PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(3) $(4) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
  scripts/$(1) > $(2) 2>&1; status=$$?; \
 if [ -f $(3) ]; then cat $(3); else tail -n 5 $(2); fi; [ $$status -eq 0 ]
endef

# clock insertion delay and skew, every mode at every corner
check-clock-tree:
	@if [ -z "$(CLOCK_LAYOUT)" ]; then echo "clock tree: no $(FINAL_DEF) or $(PNR_DIR)/cts.def"; exit 1; fi
	@mkdir -p $(CHECK_DIR)/clock
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(call openroad_check,clock_tree.tcl,$(CHECK_DIR)/clock/$${mode}_$$corner.log,$(CHECK_DIR)/clock/$${mode}_$$corner.rpt,\
	    CORNER=$$corner MODE=$$mode SDC=constraints/$$mode.sdc DEF=$(CLOCK_LAYOUT) SPEF=$(CHECK_SPEF)) \
	  || failed=1; done; done; exit $$failed

# SLVT share of the cells
check-slvt:
	@if [ -z "$(LATEST_LAYOUT)" ]; then echo "slvt share: no layout in $(PNR_DIR)"; exit 1; fi
	@tclsh scripts/slvt_share.tcl $(LATEST_LAYOUT)

# hold buffers by domain, the report that goes with the hand-off
check-hold-buffers:
	@if [ -z "$(LATEST_LAYOUT)" ]; then echo "hold buffers: no layout in $(PNR_DIR)"; exit 1; fi
	@mkdir -p $(CHECK_DIR)
	@$(call openroad_check,hold_buffers.tcl,$(CHECK_DIR)/hold_buffers.log,$(CHECK_DIR)/hold_buffers.rpt,\
	  CORNER=SS DEF=$(LATEST_LAYOUT))

# utilization at the floorplan and of the latest layout
check-utilization:
	@if [ -z "$(LATEST_LAYOUT)" ]; then echo "utilization: no layout in $(PNR_DIR)"; exit 1; fi
	@mkdir -p $(CHECK_DIR)
	@$(call openroad_check,utilization.tcl,$(CHECK_DIR)/utilization.log,$(CHECK_DIR)/utilization.rpt,\
	  NETLIST=$(PNR_NETLIST) FLOORPLAN=$(FLOORPLAN_DEF) DEF=$(LATEST_LAYOUT))

# clock slew against the constraints' clock-path limit, every mode at every corner
check-clock-slew:
	@if [ -z "$(CLOCK_LAYOUT)" ]; then echo "clock slew: no $(FINAL_DEF) or $(PNR_DIR)/cts.def"; exit 1; fi
	@mkdir -p $(CHECK_DIR)/slew
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(call openroad_check,clock_slew.tcl,$(CHECK_DIR)/slew/$${mode}_$$corner.log,$(CHECK_DIR)/slew/$${mode}_$$corner.rpt,\
	    CORNER=$$corner SDC=constraints/$$mode.sdc DEF=$(CLOCK_LAYOUT) SPEF=$(CHECK_SPEF)) \
	  || failed=1; done; done; exit $$failed

# setup slack of the clock gates' enables at SS, both modes
check-gate-enables:
	@if [ -z "$(CLOCK_LAYOUT)" ]; then echo "gate enables: no $(FINAL_DEF) or $(PNR_DIR)/cts.def"; exit 1; fi
	@mkdir -p $(CHECK_DIR)/gates
	@failed=0; for mode in $(CHECK_MODES); do \
	  $(call openroad_check,gate_enables.tcl,$(CHECK_DIR)/gates/$$mode.log,$(CHECK_DIR)/gates/$$mode.rpt,\
	    CORNER=SS SDC=constraints/$$mode.sdc DEF=$(CLOCK_LAYOUT) SPEF=$(CHECK_SPEF)) \
	  || failed=1; done; exit $$failed

# the hclk divider's run input with the timer's preset and clear arcs,
# functional mode at every corner
check-divider-run:
	@if [ -z "$(CLOCK_LAYOUT)" ]; then echo "divider run: no $(FINAL_DEF) or $(PNR_DIR)/cts.def"; exit 1; fi
	@mkdir -p $(CHECK_DIR)/divider
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  $(call openroad_check,divider_run.tcl,$(CHECK_DIR)/divider/func_$$corner.log,$(CHECK_DIR)/divider/func_$$corner.rpt,\
	    CORNER=$$corner SDC=constraints/func.sdc DEF=$(CLOCK_LAYOUT) SPEF=$(CHECK_SPEF)) \
	  || failed=1; done; exit $$failed

# The checks' testbenches hold the base part as dut, so each part runs a
# copy with its own top in that place. The RTL is read with the part's
# defines.
PART_TEST_DIR = $(BUILD)/tests/$(BLOCK)
PART_TESTS    = $(PART_TEST_DIR)/scan_tb.sv $(PART_TEST_DIR)/xprop_tb.sv

$(PART_TEST_DIR)/%.sv: tests/%.sv
	@mkdir -p $(@D)
	@sed 's/^\( *\)longridge_dptx dut (/\1$(BLOCK) dut (/' $< > $@.new
	@if [ "$$(grep -c '^ *$(BLOCK) dut ($$' $@.new)" != 1 ]; then \
	  echo "$<: no single instance of the block as dut"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# Run-time copies of the kit's cell models for the simulator, one a
# threshold voltage. Each flop output gets 10 ps, so that a flop behind more
# clock buffers than its neighbour cannot take the neighbour's new value in
# a zero-delay run. The primitives, which several files repeat, are kept once.
CELL_SOURCES = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS  = $(CHECK_DIR)/cells/primitives.v $(foreach vt,R L SL,$(CHECK_DIR)/cells/cells_$(vt).v)

$(CHECK_DIR)/cells/primitives.v: $(CELL_SOURCES)
	@mkdir -p $(@D)
	@sed -n '/^primitive/,/^endprimitive/p' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@

$(CHECK_DIR)/cells/cells_%.v: $(CELL_SOURCES)
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #0.01 (\1, \2);/' \
	  -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_SOURCES) > $@

# scan shift through every chain of the latest netlist
check-scan-shift: $(CELL_MODELS) $(PART_TEST_DIR)/scan_tb.sv
	@if [ -z "$(SCAN_NETLIST)" ] || [ ! -f $(PNR_DIR)/chains.txt ]; then \
	  echo "scan shift: no stitched netlist and chains.txt in $(PNR_DIR)"; exit 1; fi
	@mkdir -p $(CHECK_DIR)/scan
	@printf '%s\n' $(CELL_MODELS) $(sort $(wildcard rtl/macros/*.v)) $(SCAN_NETLIST) $(PART_TEST_DIR)/scan_tb.sv \
	  > $(CHECK_DIR)/scan/files.f
	@echo "scan shift: $(SCAN_NETLIST), log in $(CHECK_DIR)/scan/scan.log"
	@$(call SIM_CHECK,scan_tb,$(CHECK_DIR)/scan/files.f) +chains=$(PNR_DIR)/chains.txt > $(CHECK_DIR)/scan/scan.log 2>&1; \
	 status=$$?; grep -E '^scan|ERROR|FATAL' $(CHECK_DIR)/scan/scan.log | tail -n 30; \
	 [ $$status -eq 0 ] && grep -q '^scan: PASS' $(CHECK_DIR)/scan/scan.log

# four-state reset of the RTL: held at exactly its minimum, and four times it
XPROP_RTL = $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard rtl/*.v))

check-xprop: $(CELL_MODELS) $(PART_TEST_DIR)/xprop_tb.sv
	@mkdir -p $(CHECK_DIR)/xprop
	@printf '%s\n' $(BLOCK_DEFINE_ARGS) $(filter-out %/cells_L.v %/cells_SL.v,$(CELL_MODELS)) $(XPROP_RTL) \
	  $(PART_TEST_DIR)/xprop_tb.sv > $(CHECK_DIR)/xprop/files.f
	@failed=0; for hold in 1 4; do \
	  $(call SIM_CHECK,xprop_tb,$(CHECK_DIR)/xprop/files.f) +hold=$$hold +period_ns=$(LCLK_PERIOD_NS) \
	    > $(CHECK_DIR)/xprop/hold_$$hold.log 2>&1 || failed=1; \
	  grep -q '^xprop: PASS' $(CHECK_DIR)/xprop/hold_$$hold.log || failed=1; \
	  grep -E '^xprop|ERROR|FATAL' $(CHECK_DIR)/xprop/hold_$$hold.log | tail -n 20; done; exit $$failed

# the hclk divider's stop and start in the RTL's clock and reset unit, in four
# states with zero delays
DIVIDER_RTL = $(addprefix rtl/,dptx_clkrst.v dptx_clkmux.v dptx_clkdiv2.v dptx_clkbuf.v dptx_rstsync.v dptx_sync2.v)
DIVIDER_SIM = $(filter-out %/cells_L.v %/cells_SL.v,$(CELL_MODELS))

check-divider-stop: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/divider
	@printf '%s\n' $(DIVIDER_SIM) $(DIVIDER_RTL) tests/divider_tb.sv > $(CHECK_DIR)/divider/files.f
	@$(call SIM_CHECK,divider_tb,$(CHECK_DIR)/divider/files.f) +period_ns=$(LCLK_PERIOD_NS) \
	  > $(CHECK_DIR)/divider/stop.log 2>&1; status=$$?; \
	 grep -E '^divider|ERROR|FATAL' $(CHECK_DIR)/divider/stop.log | tail -n 20; \
	 [ $$status -eq 0 ] && grep -q '^divider: PASS' $(CHECK_DIR)/divider/stop.log

# V1 cuts corner to corner, over the whole final layout
V1_CHECK = $(PYTHON) scripts/v1_corners.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

check-v1-corners:
	@if [ ! -f $(FINAL_DEF) ]; then echo "V1 corners: no $(FINAL_DEF)"; exit 1; fi
	@mkdir -p $(CHECK_DIR)
	@$(V1_CHECK) --def $(FINAL_DEF) --out $(CHECK_DIR)/v1_pairs.txt

# SRAM derate of both modes against the kit's corner spread of a register's
# clock-to-output delay
SEQ_LIBS = $(foreach corner,SS TT FF,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib)
SRAM_DERATE_CHECK = $(PYTHON) scripts/sram_derate.py --lib $(SEQ_LIBS)

check-sram-derate:
	@$(SRAM_DERATE_CHECK) $(addprefix constraints/,$(addsuffix .sdc,$(CHECK_MODES)))

# Each check must fail on its bad case in tests/cases, and for its reason.
CASE_DIR = $(CHECK_DIR)/cases

# expect_failure: $(call expect_failure,name,log,words the log must hold), right after the run
define expect_failure
status=$$?; if [ $$status -eq 0 ]; then echo "$(1): the check passed its bad case"; exit 1; fi; \
 if grep -q "$(3)" $(2); then echo "$(1): fails on its bad case, as it should"; \
 else echo "$(1): failed on its bad case, but not for its reason"; tail -n 5 $(2); exit 1; fi
endef

test-own-checks: $(CELL_MODELS) $(PART_TESTS)
	@if [ -z "$(LATEST_LAYOUT)" ] || [ -z "$(SCAN_NETLIST)" ]; then echo "test-own-checks: no layout in $(PNR_DIR)"; exit 1; fi
	@mkdir -p $(CASE_DIR)
	@if [ -z "$(CLOCK_LAYOUT)" ]; then echo "clock tree: no $(FINAL_DEF) or $(PNR_DIR)/cts.def"; exit 1; fi
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS MODE=func SDC=constraints/func.sdc DEF=$(CLOCK_LAYOUT) \
	  SPEF=$(CHECK_SPEF) REPORT=$(CASE_DIR)/clock.rpt CASE=tests/cases/clock_late_gate.tcl \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_tree.tcl > $(CASE_DIR)/clock.log 2>&1; \
	 $(call expect_failure,clock tree,$(CASE_DIR)/clock.log,^MISS $$(sed -n 's/^clock case: .* on \([a-z]*\) made.*/\1/p' $(CASE_DIR)/clock.log) skew)
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS MODE=func SDC=constraints/func.sdc DEF=$(CLOCK_LAYOUT) \
	  SPEF=$(CHECK_SPEF) REPORT=$(CASE_DIR)/forward.rpt CASE=tests/cases/forward_late.tcl \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_tree.tcl > $(CASE_DIR)/forward.log 2>&1; \
	 $(call expect_failure,forwarded clocks,$(CASE_DIR)/forward.log,^MISS s_axi_hclk high phase)
	@grep -q '^MISS s_axi_hclk rise at the pin' $(CASE_DIR)/forward.log \
	  || { echo "forwarded clocks: the late rise was not found"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS SDC=tests/cases/gate_enables_fast.sdc DEF=$(CLOCK_LAYOUT) \
	  SPEF=$(CHECK_SPEF) REPORT=$(CASE_DIR)/gates.rpt \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/gate_enables.tcl > $(CASE_DIR)/gates.log 2>&1; \
	 $(call expect_failure,gate enables,$(CASE_DIR)/gates.rpt,^fail worst enable slack)
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=FF SDC=constraints/func.sdc DEF=$(CLOCK_LAYOUT) \
	  SPEF=$(CHECK_SPEF) REPORT=$(CASE_DIR)/divider.rpt CASE=tests/cases/divider_clear_path.tcl \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/divider_run.tcl > $(CASE_DIR)/divider.log 2>&1; \
	 $(call expect_failure,divider run,$(CASE_DIR)/divider.rpt,^MISS launch: u_clkrst/u_h_rst/sync_q)
	@sed -f tests/cases/sram_derate_typical.sed constraints/func.sdc > $(CASE_DIR)/sram_derate.sdc
	@$(SRAM_DERATE_CHECK) $(CASE_DIR)/sram_derate.sdc > $(CASE_DIR)/sram_derate.log 2>&1; \
	 $(call expect_failure,sram derate,$(CASE_DIR)/sram_derate.log,^MISS .* macro late derate 1.100)
	@sed -f tests/cases/slvt_swap.sed $(LATEST_LAYOUT) > $(CASE_DIR)/slvt.def
	@tclsh scripts/slvt_share.tcl $(CASE_DIR)/slvt.def > $(CASE_DIR)/slvt.log 2>&1; \
	 $(call expect_failure,slvt share,$(CASE_DIR)/slvt.log,^MISS SLVT)
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS DEF=$(LATEST_LAYOUT) REPORT=$(CASE_DIR)/hold.rpt \
	  CASE=tests/cases/hold_flood.tcl \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/hold_buffers.tcl > $(CASE_DIR)/hold.log 2>&1; \
	 $(call expect_failure,hold buffers,$(CASE_DIR)/hold.log,^MISS hold buffers)
	@sed -f tests/cases/utilization_narrow_rows.sed $(PNR_DIR)/floorplan.def > $(CASE_DIR)/floorplan.def
	@PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(PNR_NETLIST) FLOORPLAN=$(CASE_DIR)/floorplan.def DEF=$(LATEST_LAYOUT) \
	  REPORT=$(CASE_DIR)/utilization.rpt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl > $(CASE_DIR)/utilization.log 2>&1; \
	 $(call expect_failure,utilization,$(CASE_DIR)/utilization.log,^MISS starting utilization)
	@LEVEL=$(OTHER_LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(PNR_NETLIST) FLOORPLAN=$(FLOORPLAN_DEF) \
	  DEF=$(LATEST_LAYOUT) REPORT=$(CASE_DIR)/utilization_other.rpt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl > $(CASE_DIR)/utilization_other.log 2>&1; \
	 $(call expect_failure,utilization of $(OTHER_LEVEL),$(CASE_DIR)/utilization_other.log,^MISS starting utilization)
	@cat constraints/func.sdc tests/cases/clock_slew_limit.sdc > $(CASE_DIR)/func_slew.sdc
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS SDC=$(CASE_DIR)/func_slew.sdc DEF=$(LATEST_LAYOUT) \
	  SPEF=$(CHECK_SPEF) REPORT=$(CASE_DIR)/slew.rpt \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_slew.tcl > $(CASE_DIR)/slew.log 2>&1; \
	 $(call expect_failure,clock slew,$(CASE_DIR)/slew.log,^MISS )
	@first=$$(awk '/^chain /{getline; gsub(/\\/, ""); print $$1; exit}' $(PNR_DIR)/chains.txt); \
	 awk -v first="$$first" -f tests/cases/scan_cut.awk $(SCAN_NETLIST) > $(CASE_DIR)/scan_cut.v
	@printf '%s\n' $(CELL_MODELS) $(sort $(wildcard rtl/macros/*.v)) $(CASE_DIR)/scan_cut.v $(PART_TEST_DIR)/scan_tb.sv \
	  > $(CASE_DIR)/scan.f
	@$(call SIM_CHECK,scan_tb,$(CASE_DIR)/scan.f) +chains=$(PNR_DIR)/chains.txt > $(CASE_DIR)/scan.log 2>&1; \
	 $(call expect_failure,scan shift,$(CASE_DIR)/scan.log,bits lost or wrong)
	@printf '%s\n' $(BLOCK_DEFINE_ARGS) $(filter-out %/cells_L.v %/cells_SL.v,$(CELL_MODELS)) \
	  $(filter-out rtl/dptx_rstsync.v,$(XPROP_RTL)) tests/cases/rstsync_open.v $(PART_TEST_DIR)/xprop_tb.sv \
	  > $(CASE_DIR)/xprop.f
	@$(call SIM_CHECK,xprop_tb,$(CASE_DIR)/xprop.f) +hold=1 +period_ns=$(LCLK_PERIOD_NS) > $(CASE_DIR)/xprop.log 2>&1; \
	 $(call expect_failure,xprop,$(CASE_DIR)/xprop.log,unknown samples of the control outputs)
	@for case in late:'lrst_sync_n | h_rst_l_n' bare:'lrst_sync_n'; do \
	  name=$${case%%:*}; sed "s/\.run *(lrst_sync_n | (h_rst_l_n \& ~|lrst_hist_q))/.run     ($${case#*:})/" \
	    rtl/dptx_clkrst.v > $(CASE_DIR)/clkrst_$$name.v; \
	  if cmp -s rtl/dptx_clkrst.v $(CASE_DIR)/clkrst_$$name.v; then echo "divider stop: case $$name changed nothing"; exit 1; fi; \
	  printf '%s\n' $(DIVIDER_SIM) $(CASE_DIR)/clkrst_$$name.v $(filter-out rtl/dptx_clkrst.v,$(DIVIDER_RTL)) \
	    tests/divider_tb.sv > $(CASE_DIR)/divider_$$name.f; done
	@$(call SIM_CHECK,divider_tb,$(CASE_DIR)/divider_late.f) +period_ns=$(LCLK_PERIOD_NS) > $(CASE_DIR)/divider_late.log 2>&1; \
	 $(call expect_failure,divider stop (late),$(CASE_DIR)/divider_late.log,hclk ran at)
	@$(call SIM_CHECK,divider_tb,$(CASE_DIR)/divider_bare.f) +period_ns=$(LCLK_PERIOD_NS) > $(CASE_DIR)/divider_bare.log 2>&1; \
	 $(call expect_failure,divider stop (bare),$(CASE_DIR)/divider_bare.log,start: h_rst_n is still high)
	@$(V1_CHECK) --def tests/cases/v1_corner_pair.def > $(CASE_DIR)/v1.log 2>&1; \
	 $(call expect_failure,V1 corners,$(CASE_DIR)/v1.log,^MISS V1 corners)
