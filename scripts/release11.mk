# floorplan of release 1.1, rebuilt from its commit

RELEASE11_COMMIT = cdb939b
RELEASE11_DIR    = $(BUILD)/release-1.1
RELEASE11_SRC    = $(RELEASE11_DIR)/src
RELEASE11_BUILD  = $(RELEASE11_DIR)/build

.PHONY: release-1.1-src release-1.1-floorplan

# tree of the commit, taken again only if missing or of another commit
release-1.1-src:
	@commit=$$(git rev-parse --verify -q "$(RELEASE11_COMMIT)^{commit}") \
	   || { echo "release-1.1: commit $(RELEASE11_COMMIT) is not in this clone's history"; exit 1; }; \
	 if [ -d $(RELEASE11_SRC) ] && [ "$$(cat $(RELEASE11_DIR)/commit 2>/dev/null)" = "$$commit" ]; then exit 0; fi; \
	 rm -rf $(RELEASE11_SRC) $(RELEASE11_DIR)/commit && mkdir -p $(RELEASE11_SRC) && \
	 git archive --format=tar -o $(RELEASE11_DIR)/src.tar $$commit && tar -xf $(RELEASE11_DIR)/src.tar -C $(RELEASE11_SRC) && \
	 rm $(RELEASE11_DIR)/src.tar && echo $$commit > $(RELEASE11_DIR)/commit && \
	 echo "release-1.1: tree of $$commit in $(RELEASE11_SRC)" \
	 || { rm -rf $(RELEASE11_SRC) $(RELEASE11_DIR)/src.tar; exit 1; }

# The tree's own make runs its synthesis of the 1.0 RTL and its floorplan.
# Release 1.1 kept the floorplan of 1.0, because its ECO changed no pin.
# Variables given on this command line (PNR_DIR, say) reach a sub-make both
# in MAKEFLAGS and in the environment, so both are cleared for the old tree.
# LEVEL, BLOCK, GRADE and LCLK_PERIOD_PS are cleared too, since this make
# exports them. The old tree reads none of them, and its flow must never
# take another part's name.
RELEASE11_UNSET = $(strip $(foreach name,$(filter-out LEVEL BLOCK GRADE LCLK_PERIOD_PS,$(.VARIABLES)),\
  $(if $(filter command line,$(origin $(name))),-u $(name))) -u LEVEL -u BLOCK -u GRADE -u LCLK_PERIOD_PS)

release-1.1-floorplan: MAKEOVERRIDES =
release-1.1-floorplan: release-1.1-src
	env $(RELEASE11_UNSET) $(MAKE) --no-print-directory -C $(RELEASE11_SRC) \
	  BUILD=$(abspath $(RELEASE11_BUILD)) THREADS=$(THREADS) floorplan
	@test -s $(RELEASE11_BUILD)/pnr/floorplan.def \
	  || { echo "release-1.1: no $(RELEASE11_BUILD)/pnr/floorplan.def"; exit 1; }

# The derivative's frozen check reads release 1.1's floorplan under the
# part's name and with the part's store master, since the check links the
# start under the part's top and the base part's store SRAMs are masters
# that the part's libraries don't hold.
RELEASE11_PORTS = $(RELEASE11_DIR)/start_$(BLOCK).def
RELEASE11_MASTERS = $(if $(filter fakeram_256x128,$(STORE_MASTER)),,--master fakeram_256x128 $(STORE_MASTER))
FROZEN_TEST_DIR = $(BUILD)/test_frozen

.PHONY: release-1.1-ports test-frozen-start
release-1.1-ports: release-1.1-floorplan
	$(PYTHON) scripts/frozen_start.py --design $(BLOCK) $(RELEASE11_MASTERS) $(RELEASE11_BUILD)/pnr/floorplan.def \
	  $(RELEASE11_PORTS)

# The check must still fail on that start where two east pins trade places.
test-frozen-start: release-1.1-floorplan
	@mkdir -p $(FROZEN_TEST_DIR)
	$(PYTHON) scripts/frozen_start.py --design $(BLOCK) $(RELEASE11_MASTERS) --swap 'fab_out_data[10]' 'fab_out_data[11]' \
	  $(RELEASE11_BUILD)/pnr/floorplan.def $(FROZEN_TEST_DIR)/swapped.def
	@if $(SIGNOFF) run $(BLOCK_CONFIG) --only frozen -D frozen_start=$(FROZEN_TEST_DIR)/swapped.def \
	    --out $(FROZEN_TEST_DIR)/run > $(FROZEN_TEST_DIR)/run.log 2>&1; then \
	  echo "frozen check passed a start with two pins swapped"; exit 1; fi
	@grep -E '^(FAIL|ERROR) +frozen' $(FROZEN_TEST_DIR)/run.log
	@grep -Eq '^FAIL +frozen' $(FROZEN_TEST_DIR)/run.log && grep -q 'fail pin_order' $(FROZEN_TEST_DIR)/run.log \
	  || { echo "frozen check did not fail on the pin order"; tail -n 5 $(FROZEN_TEST_DIR)/run.log; exit 1; }
