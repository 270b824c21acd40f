# spare cells: their check on a layout, the committed list and the check's bad cases

SPARES_DEF      ?= $(PNR_DIR)/eco.def
SPARES_CHAINS   ?= $(PNR_DIR)/chains.txt
SPARES_LIST     ?= doc/spares.txt
SPARES_DIR      ?= $(BUILD)/spares
SPARES_SETTINGS ?= flow/settings.tcl
CHECK_SPARES    = $(PYTHON) scripts/check_spares.py --lef-dir $(PLATFORM_DIR)/lef --settings $(SPARES_SETTINGS) \
  --chains $(SPARES_CHAINS)

.PHONY: check-spares spares-list test-check-spares

check-spares:
	$(CHECK_SPARES) --def $(SPARES_DEF)

# the part's committed list, from its final layout
spares-list:
	$(PYTHON) scripts/spares_list.py --def $(SPARES_DEF) --lef-dir $(PLATFORM_DIR)/lef \
	  --layout "$(BLOCK)'s layout" --out $(SPARES_LIST)

# The check must fail on the layout with the corner island taken out, and
# for that reason: the island is missing and its corner is out of reach.
test-check-spares:
	@mkdir -p $(SPARES_DIR)
	awk -f tests/cases/spares_island_removed.awk $(SPARES_DEF) > $(SPARES_DIR)/island_removed.def
	@if $(CHECK_SPARES) --def $(SPARES_DIR)/island_removed.def > $(SPARES_DIR)/island_removed.txt; then \
	  echo "check_spares passed a layout without island spare_c0_r0"; exit 1; fi
	@grep MISS $(SPARES_DIR)/island_removed.txt
	@grep -q "MISS island spare_c0_r0" $(SPARES_DIR)/island_removed.txt
	@grep -q "MISS reach" $(SPARES_DIR)/island_removed.txt
