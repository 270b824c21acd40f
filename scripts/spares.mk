# spare cells: their check on a layout, the committed list and the check's bad cases

SPARES_DEF      ?= $(PNR_DIR)/eco.def
SPARES_CHAINS   ?= $(PNR_DIR)/chains.txt
SPARES_LIST     ?= doc/spares.txt
SPARES_DIR      ?= $(BUILD)/spares
SPARES_SETTINGS ?= flow/settings.tcl
CHECK_SPARES    = $(PYTHON) scripts/check_spares.py --lef-dir $(PLATFORM_DIR)/lef --settings $(SPARES_SETTINGS) \
  --chains $(SPARES_CHAINS)

# Release 1.3 takes spares in metal alone. The check holds the spares left
# to the rules of release 1.2, and a used flop to a chain.
CHECK_SPARES13  = $(PYTHON) scripts/check_spares.py --lef-dir $(PLATFORM_DIR)/lef --settings $(SPARES_SETTINGS) \
  --chains $(ECO13_PNR_DIR)/chains.txt --allow-used
SPARES13_DIR    = $(SPARES_DIR)/eco13

.PHONY: check-spares check-spares13 spares-list test-check-spares test-check-spares13

check-spares:
	$(CHECK_SPARES) --def $(SPARES_DEF)

check-spares13:
	$(if $(ECO13_DEF),,$(error ECO13_DEF is not set: eco/layout13.mk names release 1.3's layout))
	$(CHECK_SPARES13) --def $(ECO13_DEF)

# The list is that of the latest release, with the spares it used.
spares-list:
	$(if $(ECO13_DEF),,$(error ECO13_DEF is not set: eco/layout13.mk names release 1.3's layout))
	$(PYTHON) scripts/spares_list.py --def $(ECO13_DEF) --lef-dir $(PLATFORM_DIR)/lef \
	  --layout "release 1.3's layout" --out $(SPARES_LIST)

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

# Release 1.3 leaves one NAND2 in the three islands of the north-east corner.
# The check must fail on its layout with that NAND2 used too, because the
# corner is then out of reach of a NAND2.
test-check-spares13:
	$(if $(ECO13_DEF),,$(error ECO13_DEF is not set: eco/layout13.mk names release 1.3's layout))
	@mkdir -p $(SPARES13_DIR)
	sed -e 's/ ( spare_c5_r4_nand2_1 A )//' -e '/^    - eco13_read_ctrl_n /s/ + USE/ ( spare_c5_r4_nand2_1 A ) + USE/' \
	  $(ECO13_DEF) > $(SPARES13_DIR)/nand2_used.def
	@grep -F -e '- eco13_read_ctrl_n ' $(SPARES13_DIR)/nand2_used.def | grep -qF 'spare_c5_r4_nand2_1 A' \
	  || { echo "check_spares: spare_c5_r4_nand2_1 was not wired to eco13_read_ctrl_n"; exit 1; }
	@if $(CHECK_SPARES13) --def $(SPARES13_DIR)/nand2_used.def > $(SPARES13_DIR)/nand2_used.txt; then \
	  echo "check_spares passed a layout without a NAND2 left in the north-east corner"; exit 1; fi
	@rm -f $(SPARES13_DIR)/nand2_used.def
	@grep "MISS\|^used spare_c5_r4_nand2_1" $(SPARES13_DIR)/nand2_used.txt
	@grep -q "^used spare_c5_r4_nand2_1 " $(SPARES13_DIR)/nand2_used.txt
	@grep -q "MISS reach nand2" $(SPARES13_DIR)/nand2_used.txt
