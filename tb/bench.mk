# testbench runs

BENCH_DIR   = $(BUILD)/bench/$(BLOCK)
BENCH_TB    = $(BENCH_PART_FILES)
BENCH_RTL   = $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard rtl/*.v))
BENCH_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
TEST ?= workload
SEED ?= 1

.PHONY: bench sim

# every run of the bench in Verilator, as CI runs it
bench:
	$(SIGNOFF) run $(BLOCK_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench -j $(THREADS)

# one run in the four-state simulator, for example make sim TEST=reset_min SEED=3,
# with the run's other plusargs from design.json (such as +hwm=1)
RUN_PLUSARGS = $(filter-out +test=% +seed=%,$(shell sed -n 's/^ *"+test=$(TEST) \([^"]*\)".*/\1/p' $(BLOCK_DESIGN)))

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_TB) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BLOCK_DEFINE_ARGS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $@

sim: $(BENCH_DIR)/files.f
	$(if $(SIM_BENCH),,$(error tools/tools.mk must define SIM_BENCH))
	$(SIM_BENCH) +test=$(TEST) +seed=$(SEED) $(RUN_PLUSARGS) +period_ns=$(LCLK_PERIOD_NS)
