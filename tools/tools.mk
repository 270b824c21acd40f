# Tools of the flow and their command lines

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQ      ?= eqcheck
SIGNOFF ?= signoff

SYNTH_CMD = $(SYNTH) tools/synth.tcl
PNR_CMD   = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
SIM_CMD   = $(SIM) sim
EQ_CMD    = $(EQ) --config

# one run of the testbench (tb/bench.mk gives its files, test and seed)
SIM_BENCH = $(SIM_CMD) -f $(BENCH_DIR)/files.f --top longridge_dptx_tb --timescale 1ns/1ps --seed $(SEED)

# one run of a testbench of the own checks: $(call SIM_CHECK,top module,file list)
SIM_CHECK = $(SIM_CMD) -f $(2) --top $(1) -nospecify --threads $(THREADS) --build-threads $(THREADS)

# one timed run of a testbench on a netlist, annotated with SDF at its
# minimum or maximum delays, with every timing-check violation in a table.
# The bench's top (longridge_dptx_tb unless given) holds the netlist as dut:
# $(call SIM_TIMED,file list,min or max,SDF,violation table,seed[,top module])
SIM_TIMED = $(SIM_CMD) -f $(1) --top $(or $(6),longridge_dptx_tb) --timescale 1ns/1ps --seed $(5) \
  -sdf $(2):$(or $(6),longridge_dptx_tb).dut=$(3) -neg_tchk -tchk_report $(4) \
  --threads $(THREADS) --build-threads $(THREADS)

# What the verdict of a timed run reads in the simulator's output: its own
# lines, the SDF summary with every cell, path, check and macro annotated,
# the count of violations, and the columns of the violation table.
SIM_TIMED_READ = --tool-line '^\[(sdf|tchk)\] ' \
  --annotated 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\);.* 0 unresolved\); TIMINGCHECK ([0-9]+) \(\3 applied\);.*skipped constructs 0; parse errors 0;.*macro shells: ([0-9]+)/\4 matched' \
  --violations '^\[tchk\] timing checks .*: ([0-9]+) violation' \
  --columns 'time=t instance=instance check=check event=t_event'

.PHONY: synth eqcheck early synth-inputs

# synthesis
# The netlist is rebuilt when the hashes of its inputs change, not their dates,
# so a fresh checkout or a touched file does not start a new run.
SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(BLOCK).v
SYNTH_RTL     = rtl
SYNTH_INPUTS  = $(sort $(wildcard $(SYNTH_RTL)/*.v)) tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl

synth: $(SYNTH_NETLIST)

synth-inputs:
	@mkdir -p $(SYNTH_DIR)
	@new=$(SYNTH_DIR)/inputs.new.$$$$; \
	 { sha256sum $(SYNTH_INPUTS); echo "$(BLOCK) $(BLOCK_DEFINES) PACE_DEPTH=$(PACE_DEPTH) lclk=$(LCLK_PERIOD_PS)"; $(SYNTH) --version; } > $$new; \
	 if cmp -s $$new $(SYNTH_DIR)/inputs.sha256; then rm $$new; else mv $$new $(SYNTH_DIR)/inputs.sha256; fi

$(SYNTH_DIR)/inputs.sha256: synth-inputs ;

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(BLOCK), PACE_DEPTH=$(PACE_DEPTH), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_CMD) top=$(BLOCK) define="$(BLOCK_DEFINES)" out=$(SYNTH_DIR) rtl=$(SYNTH_RTL) depth=$(PACE_DEPTH) \
	   threads=$(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	 || { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# equivalence of the RTL and the last netlist of the flow
# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the real build folder with its inputs in in/ below it. Scan is
# compared with scan_en held low and scan_out taken off both designs.
EQ_NETLIST ?= $(firstword $(wildcard $(BUILD)/pnr/place.v) $(SYNTH_NETLIST))
EQ_DIR     ?= $(BUILD)/eqcheck
EQ_RTL     ?= rtl
EQ_SYNTH   ?= $(SYNTH_NETLIST)
EQ_STAGES  ?= $(dir $(EQ_SYNTH))stages
EQ_LIBS    = $(foreach vt,LVT RVT SLVT,$(foreach family,SEQ AO INVBUF OA SIMPLE, \
               $(wildcard /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*))) \
             $(foreach macro,$(MACRO_MASTERS),/opt/orfs/flow/platforms/asap7/lib/NLDM/$(macro).lib)

eqcheck: $(EQ_NETLIST) $(EQ_SYNTH)
	@mkdir -p $(EQ_DIR)
	@set -e; dir=$$(realpath $(EQ_DIR)); rm -rf $$dir/in $$dir/report.json $$dir/eqcheck.log; mkdir -p $$dir/in; \
	 echo "equivalence of $(EQ_NETLIST) and the RTL in $(EQ_RTL), log in $$dir/eqcheck.log"; \
	 $(SYNTH) ref --top $(BLOCK) $(addprefix -D ,$(addsuffix =1,$(BLOCK_DEFINES))) $(addprefix --lib ,$(EQ_LIBS)) \
	   -G PACE_DEPTH=$(PACE_DEPTH) \
	   --remove-port scan_out --findings $$dir/in/ref.found -o $$dir/in/ref.v $(sort $(wildcard $(EQ_RTL)/*.v)) \
	   > $$dir/ref.log 2>&1 || { tail -n 20 $$dir/ref.log; exit 1; }; \
	 tclsh tools/drop_port.tcl $(BLOCK) scan_out $(EQ_NETLIST) $$dir/in/net.v; \
	 cp -r $(EQ_STAGES) $$dir/in/stages; \
	 sed -e "s/'longridge_dptx'/'$(BLOCK)'/" -e 's/fakeram_256x128/$(STORE_MASTER)/' tools/eqcheck.yaml > $$dir/job.yaml; \
	 cd $$dir && $(EQ_CMD) job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }; \
	 grep Verdict run.log

# constraints and taps before routing
EARLY_INPUT = $(firstword $(wildcard $(BUILD)/pnr/place.def) $(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(BLOCK_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/early -j $(THREADS)

# one run of the bench with tests/power_monitor.sv as a second top, and the
# design's activity (SAIF) from a time in ps: $(call SIM_POWER,file list,SAIF,from ps)
SIM_POWER = $(SIM_CMD) -f $(1) --top longridge_dptx_tb --top power_monitor --timescale 1ns/1ps --seed 1 \
  +vcd_arrays --activity $(2) --activity-scope longridge_dptx_tb.dut --activity-from $(3) \
  --threads $(THREADS) --build-threads $(THREADS)
