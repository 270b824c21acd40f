# Release 1.1: ERR bit 4 (PHY lost) as a functional ECO on the routed layout of
# release 1.0. The RTL and the bench of release 1.0 stay as they are; the
# patches here are applied to a copy, which is synthesized and taken into the
# released database by the router's netlist update.

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PNR     = $(ECO_DIR)/pnr
ECO_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch)
ECO_CONFIG  = signoff/longridge_dptx_eco.toml
RELEASED    = $(BUILD)/pnr

.PHONY: eco-src eco-synth eco-netlist eco-layout eco-eqcheck

# patched sources, copied again only when an input's content changes
ECO_SRC_INPUTS = $(sort $(wildcard rtl/*.v rtl/macros/*.v tb/*.sv)) $(ECO_PATCHES)

eco-src:
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_SRC_INPUTS) > $(ECO_SRC)/inputs.new
	@if cmp -s $(ECO_SRC)/inputs.new $(ECO_SRC)/inputs.sha256 && [ -d $(ECO_SRC)/rtl ]; then rm $(ECO_SRC)/inputs.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  mv $(ECO_SRC)/inputs.new $(ECO_SRC)/inputs.sha256 && echo "eco: sources patched in $(ECO_SRC)"; fi

$(ECO_SRC)/inputs.sha256: eco-src ;

# synthesis of the patched RTL, with the script and settings of the release
ECO_SYNTH = $(ECO_DIR)/synth

eco-synth: $(ECO_SYNTH)/longridge_dptx.v

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/inputs.sha256 tools/synth.tcl constraints/func.sdc
	@mkdir -p $(ECO_SYNTH)
	@{ sha256sum $(sort $(wildcard $(ECO_SRC)/rtl/*.v)) tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl; \
	   echo "PACE_DEPTH=$(PACE_DEPTH)"; $(SYNTH) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/longridge_dptx.v: $(ECO_SYNTH)/inputs.sha256
	@echo "synthesis of the patched RTL, log in $(ECO_SYNTH)/synth.log"
	@$(SYNTH_CMD) out=$(ECO_SYNTH) rtl=$(ECO_SRC)/rtl depth=$(PACE_DEPTH) threads=$(THREADS) > $(ECO_SYNTH)/synth.log 2>&1 \
	 || { tail -n 20 $(ECO_SYNTH)/synth.log; rm -f $@; exit 1; }

# The new netlist in the form of the released layout: the same scan flops,
# flop sizes and chains, with the new flops on the chain of their unit.
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(PNR_CORNER) THREADS=$(ROUTE_THREADS) SDC=$(PNR_SDC) \
  SDC_SHIFT=$(PNR_SDC_SHIFT) ECO_PNR=$(ECO_PNR) RELEASED_DB=$(RELEASED)/eco.odb \
  RELEASED_CHAINS=$(RELEASED)/chains.txt RELEASED_NETLIST=$(RELEASED)/eco.v
ECO_NETLIST_INPUTS = $(PNR_COMMON) flow/change_netlist.tcl $(ECO_SYNTH)/longridge_dptx.v \
  $(RELEASED)/chains.txt $(RELEASED)/eco.v
ECO_LAYOUT_INPUTS = $(ROUTE_COMMON) flow/change.tcl flow/layout_rounds.tcl scripts/v1_corners.py tools/eco_hooks.tcl \
  $(ECO_PNR)/change.v $(RELEASED)/eco.odb

ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR)))

eco-netlist: $(ECO_PNR)/change.v
eco-layout: $(ECO_PNR)/eco.odb

$(ECO_PNR)/change.hash: pnr-force $(ECO_SYNTH)/longridge_dptx.v $(RELEASED)/eco.odb
	@mkdir -p $(ECO_PNR)
	$(call pnr_stamp,$@,$(ECO_NETLIST_INPUTS))

$(ECO_PNR)/change.v: $(ECO_PNR)/change.hash
	@rm -f $@ $(ECO_PNR)/chains.txt
	@echo "change netlist: $(ECO_PNR)/change_netlist.log"
	@$(ECO_ENV) NETLIST=$(ECO_SYNTH)/longridge_dptx.v CHAINS=$(ECO_PNR)/chains.txt OUT=$@ \
	  $(PNR_RUN) flow/change_netlist.tcl > $(ECO_PNR)/change_netlist.log 2>&1 \
	  || { tail -40 $(ECO_PNR)/change_netlist.log; rm -f $@; exit 1; }
	@grep '^change:' $(ECO_PNR)/change_netlist.log

$(ECO_PNR)/layout.hash: pnr-force $(ECO_PNR)/change.v
	$(call pnr_stamp,$@,$(ECO_LAYOUT_INPUTS))

$(ECO_PNR)/eco.odb: $(ECO_PNR)/layout.hash
	@rm -f $@ $(ECO_PNR)/eco.def $(ECO_PNR)/eco.v
	@echo "change layout: $(ECO_PNR)/change.log"
	@$(ECO_ENV) NETLIST=$(ECO_PNR)/change.v $(PNR_RUN) flow/change.tcl > $(ECO_PNR)/change.log 2>&1 \
	  || { tail -40 $(ECO_PNR)/change.log; exit 1; }
	@cat $(ECO_PNR)/reports/summary.rpt

$(ECO_PNR)/change.hash $(ECO_PNR)/change.v $(ECO_PNR)/layout.hash $(ECO_PNR)/eco.odb: private THREADS = $(ROUTE_THREADS)

endif

# equivalence of the changed layout's netlist and the patched RTL
eco-eqcheck: $(ECO_PNR)/eco.odb $(ECO_SYNTH)/longridge_dptx.v
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(ECO_PNR)/eco.v EQ_SYNTH=$(ECO_SYNTH)/longridge_dptx.v \
	  EQ_RTL=$(ECO_SRC)/rtl EQ_DIR=$(ECO_DIR)/eqcheck

# GDS, views and the project's own checks of the changed layout, by the rules
# of the release, with the changed layout taken as built
ECO_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) CHECK_DIR=$(ECO_DIR)/checks -o $(ECO_PNR)/eco.odb \
  FLOORPLAN_DEF=$(RELEASED)/floorplan.def PNR_NETLIST=$(ECO_SYNTH)/longridge_dptx.v

.PHONY: eco-gds eco-views eco-own-checks eco-check-lef eco-views-timing
eco-gds: eco-layout
	$(ECO_MAKE) gds
eco-views: eco-layout
	$(ECO_MAKE) views
eco-own-checks: eco-layout
	$(ECO_MAKE) own-checks
eco-check-lef: eco-layout
	$(ECO_MAKE) check-lef
eco-views-timing: eco-layout
	$(ECO_MAKE) views-timing

# timed simulation of the changed layout's netlist with the patched bench
ECO_BENCH = $(addprefix $(ECO_SRC)/tb/,dptx_tb_pkg.sv dptx_line_rx.sv dptx_fab_check.sv longridge_dptx_tb.sv)

.PHONY: eco-gls eco-compare eco-pictures
eco-gls: eco-src eco-views
	$(MAKE) --no-print-directory gls GLS_DIR=$(ECO_DIR)/gls GLS_NETLIST=$(ECO_PNR)/eco.v \
	  GLS_SPEF_SS=$(ECO_PNR)/views/longridge_dptx_SS.spef GLS_SPEF_FF=$(ECO_PNR)/views/longridge_dptx_FF.spef \
	  GLS_BENCH_FILES="$(ECO_BENCH)"

# the changed layout against the released one, and the pictures of the release
ECO_COMPARE = COMPARE_AFTER=$(ECO_PNR)/eco.def COMPARE_DIR=$(ECO_DIR)/compare

eco-compare: eco-layout
	$(MAKE) --no-print-directory layout-compare $(ECO_COMPARE)

eco-pictures: eco-layout
	$(MAKE) --no-print-directory pictures $(ECO_COMPARE) PICTURE_DEF=$(ECO_PNR)/eco.def
