# Release 1.3: CTRL bit 2 wired in metal alone from the spare cells of
# release 1.2's routed layout, which make rebuilds from rtl/ and flow/ and
# holds to its recorded hash first

ECO13_DIR    ?= $(BUILD)/eco13
ECO13_PNR_DIR ?= $(ECO13_DIR)/pnr
ECO13_START   = $(PNR_DIR)/eco.odb
ECO13_DEF     = $(ECO13_PNR_DIR)/eco13.def
ECO13_GDS     = $(ECO13_PNR_DIR)/eco13.gds
ECO13_NETLIST = $(ECO13_PNR_DIR)/eco13.v
ECO13_INPUTS  = flow/setup.tcl flow/settings.tcl flow/corners.tcl $(PNR_HOOKS) $(PNR_SDC) $(PNR_SDC_SHIFT) \
  eco/metal13.tcl scripts/v1_corners.py $(ECO13_START) $(PNR_DIR)/chains.txt
ECO13_ENV     = $(PNR_ENV) ECO_START=$(ECO13_START) ECO_DIR=$(ECO13_PNR_DIR)
ECO13_THREADS := 4

.PHONY: eco13 eco13-gds eco13-timing eco13-diff test-layout-diff
eco13: $(ECO13_PNR_DIR)/eco13.odb
eco13-gds: $(ECO13_GDS)

$(ECO13_PNR_DIR)/eco13.hash $(ECO13_PNR_DIR)/eco13.odb $(ECO13_PNR_DIR)/timing.txt: private THREADS = $(ECO13_THREADS)

$(ECO13_PNR_DIR)/eco13.hash: pnr-force check-release12 $(ECO13_START)
	@mkdir -p $(ECO13_PNR_DIR)
	@new=$@.new.$$$$; { sha256sum $(ECO13_INPUTS) && echo '$(PNR_SETTINGS)'; } > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(notdir $@) changed"; fi

$(ECO13_PNR_DIR)/eco13.odb: $(ECO13_PNR_DIR)/eco13.hash
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	@rm -f $@ $(ECO13_DEF) $(ECO13_NETLIST) $(ECO13_PNR_DIR)/chains.txt
	@echo "metal-only change: $(ECO13_PNR_DIR)/eco13.log"
	@$(ECO13_ENV) $(PNR_RUN) eco/metal13.tcl > $(ECO13_PNR_DIR)/eco13.log 2>&1 \
	 || { tail -40 $(ECO13_PNR_DIR)/eco13.log; rm -f $@; exit 1; }
	@cat $(ECO13_PNR_DIR)/reports/summary.rpt

$(ECO13_DEF) $(ECO13_NETLIST) $(ECO13_PNR_DIR)/chains.txt: $(ECO13_PNR_DIR)/eco13.odb ;

$(ECO13_GDS): $(ECO13_PNR_DIR)/eco13.odb scripts/gds_merge.py $(GDS_LYT) $(GDS_LEFS) $(GDS_CELLS)
	@rm -f $@
	@echo "gds: $(ECO13_PNR_DIR)/gds.log"
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO13_DEF) --lyt $(GDS_LYT) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ > $(ECO13_PNR_DIR)/gds.log 2>&1 || { tail -20 $(ECO13_PNR_DIR)/gds.log; rm -f $@; exit 1; }

# the changed paths before and after, on extracted wires
eco13-timing: $(ECO13_PNR_DIR)/timing.txt
$(ECO13_PNR_DIR)/timing.txt: $(ECO13_PNR_DIR)/eco13.odb eco/timing13.tcl
	@rm -f $(ECO13_PNR_DIR)/timing_before.txt.paths $(ECO13_PNR_DIR)/timing.txt.paths
	@$(PNR_ENV) TIMING_DB=$(ECO13_START) TIMING_OUT=$(ECO13_PNR_DIR)/timing_before.txt $(PNR_RUN) eco/timing13.tcl \
	  > $(ECO13_PNR_DIR)/timing_before.log 2>&1 || { tail -20 $(ECO13_PNR_DIR)/timing_before.log; exit 1; }
	@$(PNR_ENV) TIMING_DB=$(ECO13_PNR_DIR)/eco13.odb TIMING_OUT=$@.new $(PNR_RUN) eco/timing13.tcl \
	  > $(ECO13_PNR_DIR)/timing_after.log 2>&1 || { tail -20 $(ECO13_PNR_DIR)/timing_after.log; exit 1; }
	@mv $@.new.paths $@.paths && mv $@.new $@
	@echo "before:"; cat $(ECO13_PNR_DIR)/timing_before.txt; echo "after:"; cat $@

# wires and masks against release 1.2; fails on a changed cell, port,
# supply wire or clock net
eco13-diff: $(ECO13_PNR_DIR)/eco13.odb
	$(PYTHON) scripts/layout_diff.py --before $(PNR_DIR)/eco.def --after $(ECO13_DEF) \
	  --touched $(ECO13_PNR_DIR)/reports/touched_nets.txt --out $(ECO13_PNR_DIR)/layout_diff.txt

# its bad case: one clock net's wire moved by a track
test-layout-diff: $(ECO13_PNR_DIR)/eco13.odb
	@mkdir -p $(ECO13_DIR)/test
	@awk 'BEGIN { done = 0 } /^NETS/ { nets = 1 } nets && /USE CLOCK/ { clock = 1 } \
	  clock && !done && /NEW M[2-7] \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { \
	    sub(/\( \* [0-9]+ \)/, "( * " $$5 + 144 " )"); done = 1 } { print }' \
	  $(ECO13_DEF) > $(ECO13_DIR)/test/clock_moved.def
	@if cmp -s $(ECO13_DEF) $(ECO13_DIR)/test/clock_moved.def; then echo "test-layout-diff: no clock wire edited"; exit 1; fi
	@if $(PYTHON) scripts/layout_diff.py --before $(PNR_DIR)/eco.def --after $(ECO13_DIR)/test/clock_moved.def \
	    --touched $(ECO13_PNR_DIR)/reports/touched_nets.txt --out $(ECO13_DIR)/test/layout_diff.txt > /dev/null; then \
	  echo "test-layout-diff: a moved clock wire passed"; exit 1; fi
	@grep -q 'clock net .* routed again' $(ECO13_DIR)/test/layout_diff.txt \
	  || { echo "test-layout-diff: failed for another reason"; tail -1 $(ECO13_DIR)/test/layout_diff.txt; exit 1; }
	@echo "test-layout-diff: the moved clock wire fails the comparison, as it should"

# Release 1.3's routed layout against release 1.2's floorplan, with the spare
# flop that the change put on chain 8
FLOORPLAN13_DIR = $(BUILD)/eco13/floorplan

.PHONY: check-floorplan13 test-check-floorplan13
check-floorplan13:
	$(if $(ECO13_DEF),,$(error ECO13_DEF is not set: eco/layout13.mk names release 1.3's layout))
	$(CHECK_FLOORPLAN) --floorplan $(PNR_DIR)/floorplan.def --placed $(ECO13_DEF) --chains $(ECO13_PNR_DIR)/chains.txt

# The check must fail on the layout with the used flop cut out of its chain
# again, with release 1.2's chains, because a used spare flop is a design flop.
test-check-floorplan13:
	$(if $(ECO13_DEF),,$(error ECO13_DEF is not set: eco/layout13.mk names release 1.3's layout))
	@mkdir -p $(FLOORPLAN13_DIR)
	sed -e 's/ ( spare_c5_r3_sdfh_0 SI )//' -e '/^    - spare_c5_r3_low /s/$$/ ( spare_c5_r3_sdfh_0 SI )/' \
	  -e 's/ ( u_tracker\/s4_seg\\\[5\\\]\$$_DFF_P_ SI )//' \
	  -e '/^    - u_tracker\/_0829_ /s/ + USE/ ( u_tracker\/s4_seg\\[5\\]$$_DFF_P_ SI ) + USE/' \
	  $(ECO13_DEF) > $(FLOORPLAN13_DIR)/flop_unchained.def
	@grep -F -e '- spare_c5_r3_low ' $(FLOORPLAN13_DIR)/flop_unchained.def | grep -qF 'spare_c5_r3_sdfh_0 SI' \
	  && grep -F -e '- u_tracker/_0829_ ' $(FLOORPLAN13_DIR)/flop_unchained.def | grep -qF 's4_seg' \
	  || { echo "check_floorplan: the used flop was not cut out of its chain"; exit 1; }
	@if $(CHECK_FLOORPLAN) --floorplan $(PNR_DIR)/floorplan.def --placed $(FLOORPLAN13_DIR)/flop_unchained.def \
	    --chains $(PNR_DIR)/chains.txt > $(FLOORPLAN13_DIR)/flop_unchained.txt; then \
	  echo "check_floorplan passed a used spare flop off the chains"; exit 1; fi
	@rm -f $(FLOORPLAN13_DIR)/flop_unchained.def
	@grep MISS $(FLOORPLAN13_DIR)/flop_unchained.txt
	@grep -q "MISS every scan flop on a chain: 1 off the chains, such as spare_c5_r3_sdfh_0" \
	  $(FLOORPLAN13_DIR)/flop_unchained.txt
