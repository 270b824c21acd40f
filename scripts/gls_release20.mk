# Timed runs of release 2.0's routed netlist at this grade's periods

# Release 2.0 was closed at 800 ps, so at a faster grade its timed runs must
# fail, each on a timing check or a bench check. This target passes only
# then, and fails where a run passes or fails for any other reason.
GLS20_DIR     ?= $(BUILD)/gls_release20
GLS20_LAYOUT  ?= $(RELEASE20_BUILD)/pnr
GLS20_CORNERS ?= SS
GLS20_RUNS    ?= regs:11 workload:1

.PHONY: release-2.0-views test-gls-release20

# The extraction of release 2.0's layout, from the old tree's own views, with
# the sub-make cleared and its threads fixed as for the layout itself.
release-2.0-views: MAKEOVERRIDES =
release-2.0-views: release-2.0-layout
	env $(RELEASE20_UNSET) $(MAKE) --no-print-directory -C $(RELEASE20_SRC) \
	  BUILD=$(abspath $(RELEASE20_BUILD)) THREADS=$(RELEASE20_THREADS) \
	  $(foreach corner,$(GLS20_CORNERS),$(abspath $(GLS20_LAYOUT))/views/$(BLOCK)_$(corner).spef)

# failure lines of a verdict that a timing fault explains
GLS20_REASONS = timing-check violations (not allowed|at clock gates and SRAMs)$$|BENCH FAIL lines, first: |pulses shorter than
GLS20_ALSO    = the simulator exited with 1$$|the bench's last line is

test-gls-release20: release-2.0-views
	@if [ "$(BLOCK)" != longridge_dptx_uhd ]; then echo "release 2.0 is the part longridge_dptx_uhd"; exit 1; fi
	@mkdir -p $(GLS20_DIR)
	@rm -rf $(GLS20_DIR)/gls.rpt $(addprefix $(GLS20_DIR)/,$(GLS20_CORNERS))
	@echo "timed runs of $(GLS20_LAYOUT)/eco.v at lclk $(LCLK_PERIOD_PS) ps: $(GLS20_DIR)/gls.log"
	@$(MAKE) --no-print-directory gls GLS_DIR=$(GLS20_DIR) GLS_NETLIST=$(GLS20_LAYOUT)/eco.v \
	  $(foreach corner,$(GLS20_CORNERS),GLS_SPEF_$(corner)=$(GLS20_LAYOUT)/views/$(BLOCK)_$(corner).spef) \
	  GLS_CORNERS="$(GLS20_CORNERS)" GLS_RUNS="$(GLS20_RUNS)" GLS_SCAN_RUNS= > $(GLS20_DIR)/gls.log 2>&1; \
	 status=$$?; failed=0; \
	 for run in $(foreach corner,$(GLS20_CORNERS),$(foreach run,$(GLS20_RUNS),$(corner)/$(call gls_test,$(run)))); do \
	   folder=$(GLS20_DIR)/$$run; \
	   if [ ! -f $$folder/verdict.txt ]; then echo "$$run: no verdict"; failed=1; continue; fi; \
	   reasons=$$(awk 'NR > 1 && !/^  / { exit } NR > 1' $$folder/verdict.txt); \
	   if ! head -n 1 $$folder/verdict.txt | grep -q ': FAIL$$'; then \
	     echo "$$run: passes at $(LCLK_PERIOD_PS) ps ($$(cat $$folder/seconds) s)"; failed=1; \
	   elif ! echo "$$reasons" | grep -Eq "$(GLS20_REASONS)" || \
	        echo "$$reasons" | grep -Ev "$(GLS20_REASONS)|$(GLS20_ALSO)" | grep -q .; then \
	     echo "$$run: FAIL, but not on a timing or bench check ($$(cat $$folder/seconds) s)"; echo "$$reasons"; failed=1; \
	   else \
	     echo "$$run: fails at $(LCLK_PERIOD_PS) ps, as it should ($$(cat $$folder/seconds) s)"; \
	     grep -E '^  (VIOLATION|GLITCH)|BENCH FAIL|timing-check|pulses' $$folder/verdict.txt | head -n 8; \
	     grep -m 3 '^BENCH FAIL at' $$folder/sim.log | sed 's/^/  /'; \
	   fi; \
	 done; \
	 if [ $$failed -ne 0 ]; then \
	   tail -n 3 $(GLS20_DIR)/gls.log; echo "release 2.0 at lclk $(LCLK_PERIOD_PS) ps: FAIL (timed runs exited $$status)"; exit 1; fi; \
	 echo "release 2.0 at lclk $(LCLK_PERIOD_PS) ps: every timed run fails on timing, as it should"
