# pictures of the released layout, and the comparison of two releases' layouts

# comparison of two layouts
COMPARE_BEFORE    ?= $(BUILD)/pnr/eco.def
COMPARE_AFTER     ?=
COMPARE_LOCAL     ?= u_regs
COMPARE_EXPLAINED ?= eco/layout_explained.txt
COMPARE_DIR       ?= $(BUILD)/compare
COMPARE_REPORT     = $(COMPARE_DIR)/layout.rpt
COMPARE_CELLS      = $(COMPARE_DIR)/layout_cells.tsv
LAYOUT_COMPARE     = $(PYTHON) scripts/layout_compare.py --jobs 2

.PHONY: layout-compare test-layout-compare pictures

# Fails on any change outside the local units that the explained list does not name.
layout-compare:
	$(if $(COMPARE_AFTER),,$(error COMPARE_AFTER is not set: it names the layout (DEF) of the new release))
	@mkdir -p $(COMPARE_DIR)
	@rm -f $(COMPARE_CELLS)
	$(LAYOUT_COMPARE) --before $(COMPARE_BEFORE) --after $(COMPARE_AFTER) $(addprefix --local ,$(COMPARE_LOCAL)) \
	  --explained $(COMPARE_EXPLAINED) --out $(COMPARE_REPORT) --cells $(COMPARE_CELLS)

# The pictures show the changes whether or not they are explained, so only a
# comparison that wrote no list stops them.
$(COMPARE_CELLS): $(COMPARE_BEFORE) $(COMPARE_AFTER) $(COMPARE_EXPLAINED) scripts/layout_compare.py
	@$(MAKE) --no-print-directory layout-compare || [ -f $@ ]

# The comparison must fail on a layout with one cell of another unit moved and
# name that cell, pass once the move is explained, and refuse a layout cut short.
COMPARE_TEST = $(COMPARE_DIR)/test

test-layout-compare: $(COMPARE_BEFORE)
	@mkdir -p $(COMPARE_TEST)
	awk -f tests/cases/layout_moved_cell.awk $(COMPARE_BEFORE) > $(COMPARE_TEST)/moved_cell.def
	@$(LAYOUT_COMPARE) --before $(COMPARE_BEFORE) --after $(COMPARE_TEST)/moved_cell.def --local u_regs \
	  --out $(COMPARE_TEST)/moved_cell.rpt > $(COMPARE_TEST)/moved_cell.txt; status=$$?; \
	 grep MISS $(COMPARE_TEST)/moved_cell.txt; \
	 if [ $$status -ne 1 ]; then echo "layout comparison exited $$status on a moved cell, not 1"; exit 1; fi
	@grep -q "^MISS u_pacefifo1 cell moved u_pacefifo1/" $(COMPARE_TEST)/moved_cell.txt \
	 || { echo "no MISS line for the moved cell of u_pacefifo1"; exit 1; }
	@$(LAYOUT_COMPARE) --before $(COMPARE_BEFORE) --after $(COMPARE_TEST)/moved_cell.def --local u_regs \
	  --explained tests/cases/layout_moved_explained.txt --out $(COMPARE_TEST)/moved_explained.rpt \
	  > $(COMPARE_TEST)/moved_explained.txt || { echo "layout comparison failed on an explained move"; exit 1; }
	@head -c 5000000 $(COMPARE_BEFORE) > $(COMPARE_TEST)/cut_short.def
	@$(LAYOUT_COMPARE) --before $(COMPARE_TEST)/cut_short.def --after $(COMPARE_BEFORE) --local u_regs \
	  --out $(COMPARE_TEST)/cut_short.rpt; status=$$?; \
	 if [ $$status -ne 2 ]; then echo "layout comparison exited $$status on a layout cut short, not 2"; exit 1; fi
	@echo "layout comparison: fails on the moved cell, passes it explained, refuses a layout cut short"

# pictures for the README and doc/
PICTURE_DEF  ?= $(or $(LAYOUT_DEF),$(PNR_DIR)/eco.def)
PICTURE_DIR  ?= doc/images
PICTURE_LOGS ?= $(BUILD)/pictures
PICTURE_MAX_BYTES = 1000000
PICTURE_RUN  = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PICTURE_DEF) IMAGES=$(PICTURE_DIR)

# The ECO's pictures need the GUI mode for their highlights. It exits 0
# whatever happens, so its log is read for the pictures and any failure, and
# every run has a time limit.
pictures: $(PICTURE_DEF) $(COMPARE_CELLS)
	@mkdir -p $(PICTURE_DIR) $(PICTURE_LOGS)
	@echo "pictures of $(PICTURE_DEF), logs in $(PICTURE_LOGS)"
	@$(PICTURE_RUN) PICTURES="placed placed_density routed" timeout 600 \
	  $(OPENROAD) -exit -no_init -no_splash scripts/floorplan_picture.tcl > $(PICTURE_LOGS)/layout.log 2>&1 \
	  || { tail -20 $(PICTURE_LOGS)/layout.log; exit 1; }
	@$(PICTURE_RUN) PICTURES=eco_change CHANGES=$(COMPARE_CELLS) timeout 600 \
	  $(OPENROAD) -gui -exit -no_init -no_splash scripts/floorplan_picture.tcl > $(PICTURE_LOGS)/eco_change.log 2>&1 \
	  || { tail -20 $(PICTURE_LOGS)/eco_change.log; exit 1; }
	@if grep '^picture failed' $(PICTURE_LOGS)/eco_change.log \
	    || ! grep -q '^picture: $(PICTURE_DIR)/eco_change.png' $(PICTURE_LOGS)/eco_change.log; then \
	  tail -5 $(PICTURE_LOGS)/eco_change.log; exit 1; fi
	@grep -h '^picture:' $(PICTURE_LOGS)/layout.log $(PICTURE_LOGS)/eco_change.log
	@large=$$(find $(addprefix $(PICTURE_DIR)/,placed.png placed_density.png routed.png eco_change.png eco_change_zoom.png) \
	   -size +$(PICTURE_MAX_BYTES)c 2>/dev/null); \
	 if [ -n "$$large" ]; then echo "pictures over $(PICTURE_MAX_BYTES) bytes: $$large"; exit 1; fi
