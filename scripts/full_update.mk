# Timed runs of the bench runs that write FULL_UPDATE, on the routed netlist
# and on a copy with the mutant "FULL_UPDATE loaded at the rising hclk edge"
# planted, both with the routed layout's SDF. The routed netlist must pass.
# The mutant's result is reported either way, and a survivor is a listed
# weakness of the bench, not a failure of the target.

FULL_DIR      ?= $(BUILD)/full_update
FULL_RUNS     ?= regs:11 sendall:7
FULL_CORNERS  ?= SS FF
FULL_MUTANT   ?= $(FULL_DIR)/mutant/eco.v
# bench checks that read CTRL bit 2 or what it arms
FULL_FAILURE  ?= CTRL|FULL_UPDATE|STATUS|send-all

.PHONY: test-full-update-rise full-update-mutant

full-update-mutant: $(FULL_MUTANT)

$(FULL_DIR)/mutant/eco.v: scripts/full_update_mutant.py scripts/ring_ready_mutant.py $(GLS_NETLIST)
	$(PYTHON) scripts/full_update_mutant.py --netlist $(GLS_NETLIST) --out $@

$(FULL_DIR)/mutant/files.f: $(GLS_DIR)/files.f $(FULL_MUTANT)
	@mkdir -p $(@D)
	@if [ "$$(grep -cxF '$(GLS_NETLIST)' $<)" != 1 ]; then echo "$(GLS_NETLIST) is not once in $<"; exit 1; fi
	@sed 's|^$(GLS_NETLIST)$$|$(FULL_MUTANT)|' $< > $@

# A folder is netlist/corner/test: $(call full_bench,netlist,corner/test,file list,folder)
full_corner = $(firstword $(subst /, ,$(1)))
full_run    = $(filter $(lastword $(subst /, ,$(1))):%,$(FULL_RUNS))

define full_bench
extra=$$(sed -n "s/^ *\"+test=$(call gls_test,$(call full_run,$(2))) +seed=[0-9]* *\([^\"]*\)\".*/\1/p" $(GLS_DESIGN)); \
 $(call gls_run,$(call full_corner,$(2)),$(call gls_test,$(call full_run,$(2))) $(1),\
   $(call gls_seed,$(call full_run,$(2))),$(GLS_DIR)/$(BLOCK)_$(call full_corner,$(2)).sdf,$(4),$(3),longridge_dptx_tb,\
   +test=$(call gls_test,$(call full_run,$(2))) +seed=$(call gls_seed,$(call full_run,$(2))) $$extra +period_ns=$(LCLK_PERIOD_NS),BENCH PASS)
endef

$(FULL_DIR)/routed/%/check.status: $(GLS_DIR)/files.f gls-sdf gls-force
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "== $* on the routed netlist: $(@D)/sim.log"
	@{ $(call full_bench,routed,$*,$(GLS_DIR)/files.f,$(@D)); } > $(@D)/check.log 2>&1; echo $$? > $@

$(FULL_DIR)/mutant/%/check.status: $(FULL_DIR)/mutant/files.f gls-sdf gls-force
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "== $* with the mutant: $(@D)/sim.log"
	@{ $(call full_bench,mutant,$*,$(FULL_DIR)/mutant/files.f,$(@D)); } > $(@D)/check.log 2>&1; echo $$? > $@

FULL_CASES  = $(foreach corner,$(FULL_CORNERS),$(foreach run,$(FULL_RUNS),$(corner)/$(call gls_test,$(run))))
FULL_STATUS = $(foreach case,$(FULL_CASES),$(FULL_DIR)/routed/$(case)/check.status $(FULL_DIR)/mutant/$(case)/check.status)

# one thread a run, private so that it never reaches the layout's stamps
$(FULL_STATUS): private THREADS = 1

# The mutant changes CTRL bit 2 one lclk cycle late, at the rising hclk edge
# after BVALID rises. Only a read of CTRL accepted at that very edge can tell,
# and only where the read data flops take the value from before the edge, as
# in a timed run.
FULL_SURVIVOR = No run read CTRL at the rising hclk edge after BVALID rose, or the read data flop took the new \
  value at that edge, so the bench can't tell the two edges apart. This is a listed weakness, not a pass.

test-full-update-rise:
	@$(MAKE) --no-print-directory -j $(THREADS) $(FULL_STATUS)
	@failed=0; caught=""; survived=""; \
	 for case in $(FULL_CASES); do \
	   routed=$(FULL_DIR)/routed/$$case; mutant=$(FULL_DIR)/mutant/$$case; \
	   if [ "$$(cat $$routed/check.status)" = 0 ]; then echo "routed netlist, $$case: passes, as it should"; \
	   else echo "routed netlist, $$case: FAIL"; sed -n '2,6p' $$routed/verdict.txt; failed=1; fi; \
	   if [ ! -f $$mutant/sim.log ] || [ ! -f $$mutant/verdict.txt ]; then \
	     echo "mutant, $$case: FAIL, no verdict"; failed=1; continue; fi; \
	   if [ "$$(grep '^\[sdf\] ' $$routed/sim.log)" != "$$(grep '^\[sdf\] ' $$mutant/sim.log)" ]; then \
	     echo "mutant, $$case: FAIL, its SDF annotation differs from the routed netlist's"; failed=1; continue; fi; \
	   if [ "$$(cat $$mutant/check.status)" = 0 ]; then echo "mutant, $$case: survived"; survived="$$survived $$case"; continue; fi; \
	   fails=$$(grep -c '^BENCH FAIL at' $$mutant/sim.log); \
	   reason=$$(grep -cE '^BENCH FAIL at [^:]*: .*($(FULL_FAILURE))' $$mutant/sim.log); \
	   others=$$(awk 'NR > 1 && !/^  / { exit } NR > 1' $$mutant/verdict.txt | \
	     grep -cv -e ' BENCH FAIL lines, first: ' -e 'simulator exited with 1$$' -e "the bench's last line is "); \
	   if [ $$reason -eq 0 ] || [ $$reason -ne $$fails ] || [ $$others -ne 0 ]; then \
	     echo "mutant, $$case: FAIL, it failed but not on the FULL_UPDATE checks ($$reason of $$fails bench failures)"; \
	     sed -n '2,6p' $$mutant/verdict.txt; failed=1; \
	   else echo "mutant, $$case: caught, $$fails bench failures, first: $$(grep -m 1 '^BENCH FAIL at' $$mutant/sim.log)"; \
	     caught="$$caught $$case"; fi; \
	 done; \
	 if [ $$failed -ne 0 ]; then exit 1; fi; \
	 if [ -z "$$caught" ]; then \
	   echo "FULL_UPDATE loaded at the rising hclk edge: the mutant SURVIVED every timed run."; \
	   echo "$(FULL_SURVIVOR)"; \
	 else echo "FULL_UPDATE loaded at the rising hclk edge: caught by$$caught$${survived:+, survived$$survived}"; fi