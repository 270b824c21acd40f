# Timed runs of one bench run on the routed netlist and on a copy with the
# mutant "ring_ready inverted" planted, both with the routed layout's SDF.
# The routed netlist must pass and the mutant must fail on ERR bit 1.

RING_DIR      ?= $(BUILD)/ring_ready
RING_RUN      ?= workload:1
RING_CORNERS  ?= SS FF
RING_MUTANT   ?= $(RING_DIR)/mutant/eco.v
RING_FAILURE  ?= ERR shows a staging overrun or underrun

.PHONY: test-ring-ready ring-ready-mutant

ring-ready-mutant: $(RING_MUTANT)

$(RING_DIR)/mutant/eco.v: scripts/ring_ready_mutant.py $(GLS_NETLIST)
	$(PYTHON) scripts/ring_ready_mutant.py --netlist $(GLS_NETLIST) --out $@

# the timed runs' file list with the netlist swapped
$(RING_DIR)/mutant/files.f: $(GLS_DIR)/files.f $(RING_MUTANT)
	@mkdir -p $(@D)
	@if [ "$$(grep -cxF '$(GLS_NETLIST)' $<)" != 1 ]; then echo "$(GLS_NETLIST) is not once in $<"; exit 1; fi
	@sed 's|^$(GLS_NETLIST)$$|$(RING_MUTANT)|' $< > $@

# One timed run of RING_RUN with the plusargs of the design description:
# $(call ring_bench,corner,netlist,file list,folder)
define ring_bench
extra=$$(sed -n "s/^ *\"+test=$(call gls_test,$(RING_RUN)) +seed=[0-9]* *\([^\"]*\)\".*/\1/p" $(GLS_DESIGN)); \
 $(call gls_run,$(1),$(call gls_test,$(RING_RUN)) $(2),$(call gls_seed,$(RING_RUN)),$(GLS_DIR)/$(BLOCK)_$(1).sdf,\
   $(4),$(3),longridge_dptx_tb,\
   +test=$(call gls_test,$(RING_RUN)) +seed=$(call gls_seed,$(RING_RUN)) $$extra +period_ns=$(LCLK_PERIOD_NS),BENCH PASS)
endef

# Each run keeps the status of its verdict, so that make -j runs them side
# by side and test-ring-ready judges them all.
$(RING_DIR)/routed/%/check.status: $(GLS_DIR)/files.f $(GLS_DIR)/$(BLOCK)_%.sdf gls-force
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "== $(call gls_test,$(RING_RUN)) at $* on the routed netlist: $(@D)/sim.log"
	@{ $(call ring_bench,$*,routed,$(GLS_DIR)/files.f,$(@D)); } > $(@D)/check.log 2>&1; echo $$? > $@

$(RING_DIR)/mutant/%/check.status: $(RING_DIR)/mutant/files.f $(GLS_DIR)/$(BLOCK)_%.sdf gls-force
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "== $(call gls_test,$(RING_RUN)) at $* with the mutant: $(@D)/sim.log"
	@{ $(call ring_bench,$*,mutant,$(RING_DIR)/mutant/files.f,$(@D)); } > $(@D)/check.log 2>&1; echo $$? > $@

RING_STATUS = $(foreach corner,$(RING_CORNERS),$(RING_DIR)/routed/$(corner)/check.status $(RING_DIR)/mutant/$(corner)/check.status)

# One thread for each run. The setting is private, since a THREADS that
# reached the layout's stamps would build the layout again.
$(RING_STATUS): private THREADS = 1

# The simulator gains little from more threads on this netlist, so the runs
# go side by side with one thread each. The mutant run must fail on the
# bench's staging error alone, with the SDF annotated exactly as on the
# routed netlist.
test-ring-ready:
	@$(MAKE) --no-print-directory -j $(THREADS) $(RING_STATUS)
	@failed=0; \
	 for corner in $(RING_CORNERS); do \
	   routed=$(RING_DIR)/routed/$$corner; mutant=$(RING_DIR)/mutant/$$corner; \
	   if [ "$$(cat $$routed/check.status)" = 0 ]; then echo "routed netlist at $$corner: passes, as it should"; \
	   else echo "routed netlist at $$corner: FAIL"; sed -n '2,6p' $$routed/verdict.txt; failed=1; fi; \
	   if [ ! -f $$mutant/sim.log ] || [ ! -f $$mutant/verdict.txt ]; then \
	     echo "mutant at $$corner: FAIL, no verdict"; failed=1; continue; fi; \
	   fails=$$(grep -c '^BENCH FAIL at' $$mutant/sim.log); \
	   reason=$$(grep -c '^BENCH FAIL at .*: $(RING_FAILURE)' $$mutant/sim.log); \
	   others=$$(awk 'NR > 1 && !/^  / { exit } NR > 1' $$mutant/verdict.txt | \
	     grep -cv -e ' BENCH FAIL lines, first: ' -e 'simulator exited with 1$$' -e "the bench's last line is "); \
	   if [ "$$(cat $$mutant/check.status)" = 0 ]; then echo "mutant at $$corner: FAIL, the mutant survived"; failed=1; \
	   elif [ $$reason -eq 0 ] || [ $$reason -ne $$fails ] || [ $$others -ne 0 ]; then \
	     echo "mutant at $$corner: FAIL, caught but not for its reason ($$reason of $$fails bench failures on ERR bit 1)"; \
	     sed -n '2,6p' $$mutant/verdict.txt; failed=1; \
	   elif [ "$$(grep '^\[sdf\] ' $$routed/sim.log)" != "$$(grep '^\[sdf\] ' $$mutant/sim.log)" ]; then \
	     echo "mutant at $$corner: FAIL, its SDF annotation differs from the routed netlist's"; failed=1; \
	   else echo "mutant at $$corner: caught, $$(grep -m 1 '^BENCH FAIL at' $$mutant/sim.log)"; fi; \
	 done; \
	 if [ $$failed -ne 0 ]; then exit 1; fi; echo "ring_ready inverted: caught at $(RING_CORNERS)"
