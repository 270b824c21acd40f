# routed layout of release 2.0, rebuilt from its commit

RELEASE20_COMMIT = 1d11b8f
RELEASE20_DIR    = $(BUILD)/release-2.0
RELEASE20_SRC    = $(RELEASE20_DIR)/src
RELEASE20_BUILD  = $(RELEASE20_DIR)/build
RELEASE20_DEF    = $(RELEASE20_BUILD)/pnr/eco.def

.PHONY: release-2.0-src release-2.0-layout check-release20 test-check-release20 test-frozen-start20

# tree of the commit, taken again only if missing or of another commit
release-2.0-src:
	@commit=$$(git rev-parse --verify -q "$(RELEASE20_COMMIT)^{commit}") \
	   || { echo "release-2.0: commit $(RELEASE20_COMMIT) is not in this clone's history"; exit 1; }; \
	 if [ -d $(RELEASE20_SRC) ] && [ "$$(cat $(RELEASE20_DIR)/commit 2>/dev/null)" = "$$commit" ]; then exit 0; fi; \
	 rm -rf $(RELEASE20_SRC) $(RELEASE20_DIR)/commit && mkdir -p $(RELEASE20_SRC) && \
	 git archive --format=tar -o $(RELEASE20_DIR)/src.tar $$commit && tar -xf $(RELEASE20_DIR)/src.tar -C $(RELEASE20_SRC) && \
	 rm $(RELEASE20_DIR)/src.tar && echo $$commit > $(RELEASE20_DIR)/commit && \
	 echo "release-2.0: tree of $$commit in $(RELEASE20_SRC)" \
	 || { rm -rf $(RELEASE20_SRC) $(RELEASE20_DIR)/src.tar; exit 1; }

# The tree's own make runs its synthesis and its flow up to the timing ECO,
# whose DEF is the routed layout. As for release 1.1, variables given on
# this command line are cleared from both MAKEFLAGS and the environment.
# LEVEL, BLOCK, GRADE and LCLK_PERIOD_PS are cleared as well, because this
# make exports them and the old tree must see none of them. THREADS is fixed for
# the old tree, since its stamps hash it and a caller's value would start a
# rebuild.
RELEASE20_THREADS = 8
RELEASE20_UNSET = $(strip $(foreach name,$(filter-out LEVEL BLOCK GRADE LCLK_PERIOD_PS,$(.VARIABLES)),\
  $(if $(filter command line,$(origin $(name))),-u $(name))) -u LEVEL -u BLOCK -u GRADE -u LCLK_PERIOD_PS)

# The rebuilt DEF is held to the hash recorded for release 2.0. The record
# names the DEF relative to the folder that is checked, so the test below
# can point the same check at its own cases.
RELEASE20_RECORD  = eco/release20.sha256
RELEASE20_CHECKED = $(RELEASE20_BUILD)
CHECK_RELEASE20   = cd $(RELEASE20_CHECKED) && sha256sum --strict -c $(abspath $(RELEASE20_RECORD))

release-2.0-layout: MAKEOVERRIDES =
release-2.0-layout: release-2.0-src
	env $(RELEASE20_UNSET) $(MAKE) --no-print-directory -C $(RELEASE20_SRC) \
	  BUILD=$(abspath $(RELEASE20_BUILD)) THREADS=$(RELEASE20_THREADS) eco
	@$(CHECK_RELEASE20)

# Alone, this checks the DEF as it stands. Named with the layout on one
# command line, it waits for the rebuild.
check-release20: | $(filter release-2.0-layout,$(MAKECMDGOALS))
	@$(CHECK_RELEASE20)

# The check must fail on a copy of the DEF with one byte changed, and where
# the DEF is missing, each for its reason.
RELEASE20_CASES = $(BUILD)/test_release20

test-check-release20: release-2.0-layout
	@rm -rf $(RELEASE20_CASES) && mkdir -p $(RELEASE20_CASES)/byte/pnr $(RELEASE20_CASES)/missing
	@def=$(RELEASE20_DEF); copy=$(RELEASE20_CASES)/byte/pnr/eco.def; \
	 at=$$(( $$(stat -c %s $$def) / 2 )); old=$$(dd if=$$def bs=1 skip=$$at count=1 2>/dev/null); \
	 new=0; [ "$$old" = 0 ] && new=1; \
	 cp $$def $$copy && printf $$new | dd of=$$copy bs=1 seek=$$at conv=notrunc 2>/dev/null; \
	 [ "$$(cmp -l $$def $$copy | wc -l)" -eq 1 ] || { echo "release 2.0 hash: the case differs in other than one byte"; exit 1; }; \
	 echo "release 2.0 hash: byte $$at of $$def changed from '$$old' to '$$new' in $$copy"
	@for case in byte missing; do \
	  if $(MAKE) --no-print-directory check-release20 RELEASE20_CHECKED=$(abspath $(RELEASE20_CASES))/$$case \
	      > $(RELEASE20_CASES)/$$case.txt 2>&1; then \
	    echo "release 2.0 hash: check-release20 passed the $$case case"; exit 1; fi; \
	  sed 's/^/  /' $(RELEASE20_CASES)/$$case.txt; done
	@rm -f $(RELEASE20_CASES)/byte/pnr/eco.def
	@grep -q '^pnr/eco.def: FAILED$$' $(RELEASE20_CASES)/byte.txt \
	  || { echo "release 2.0 hash: the changed byte was not the reason"; exit 1; }
	@grep -q '^pnr/eco.def: FAILED open or read$$' $(RELEASE20_CASES)/missing.txt \
	  || { echo "release 2.0 hash: the missing DEF was not the reason"; exit 1; }
	@echo "release 2.0 hash: check-release20 failed on both cases"

# The frozen check must fail on the pins where one pin of release 2.0's
# layout is moved along its edge. fab_out_valid ends the east edge, so a
# move of 16 M6 tracks up keeps the pin order and changes the shape alone.
FROZEN20_TEST_DIR = $(BUILD)/test_frozen20
FROZEN20_PIN      = fab_out_valid
FROZEN20_MOVE     = 0 2.048

test-frozen-start20: release-2.0-layout
	@mkdir -p $(FROZEN20_TEST_DIR)
	$(PYTHON) scripts/frozen_start.py --design $(BLOCK) --move '$(FROZEN20_PIN)' $(FROZEN20_MOVE) \
	  $(RELEASE20_DEF) $(FROZEN20_TEST_DIR)/moved.def
	@if $(SIGNOFF) run $(BLOCK_CONFIG) --only frozen -D frozen_start=$(FROZEN20_TEST_DIR)/moved.def \
	    --out $(FROZEN20_TEST_DIR)/run > $(FROZEN20_TEST_DIR)/run.log 2>&1; then \
	  echo "frozen check passed a start with $(FROZEN20_PIN) moved"; exit 1; fi
	@grep -E '^(FAIL|ERROR) +frozen|^ +fail ' $(FROZEN20_TEST_DIR)/run.log
	@grep -Eq '^FAIL +frozen' $(FROZEN20_TEST_DIR)/run.log \
	  && grep -Eq '^ +fail pins:.*$(FROZEN20_PIN)' $(FROZEN20_TEST_DIR)/run.log \
	  || { echo "frozen check did not fail on the shape of $(FROZEN20_PIN)"; tail -n 5 $(FROZEN20_TEST_DIR)/run.log; exit 1; }
