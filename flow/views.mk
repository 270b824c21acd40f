# hand-off views of the final layout, and their checks

# The views run on a fixed number of threads, as the stages before them.
VIEW_THREADS := 4
VIEW_CORNERS := SS TT FF

# The views session reads eco.odb in the folder of its stamp and logs.
VIEWS_RUN_DIR ?= $(PNR_DIR)
VIEWS_DIR     ?= $(PNR_DIR)/views
VIEWS_DEF     ?= $(LAYOUT_DEF)
VIEWS_GDS     ?= $(PNR_DIR)/final.gds

VIEWS_INPUTS = $(ROUTE_COMMON) flow/views.tcl tools/view_hooks.tcl scripts/model_ports.sdc $(VIEWS_RUN_DIR)/eco.odb
VIEW_MODELS  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).lib)
VIEW_SPEFS   = $(VIEW_MODELS:.lib=.spef)
VIEW_LAYOUT  = $(VIEWS_DIR)/$(BLOCK).lef $(VIEWS_DIR)/$(BLOCK).v \
               $(VIEWS_DIR)/$(BLOCK)_func.sdc $(VIEWS_DIR)/$(BLOCK)_shift.sdc
VIEW_FILES   = $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEW_LAYOUT) $(VIEWS_DIR)/$(BLOCK).gds \
               $(VIEWS_DIR)/$(BLOCK)_model.sdc $(VIEWS_DIR)/pin_order.rst $(VIEWS_DIR)/hold_buffers.rpt

.PHONY: views views-timing test-views-timing check-lef test-check-lef pin-order
views: $(VIEW_FILES)

$(VIEWS_RUN_DIR)/views.hash $(VIEW_FILES): private THREADS = $(VIEW_THREADS)

$(VIEWS_RUN_DIR)/views.hash: pnr-force $(VIEWS_RUN_DIR)/eco.odb
	$(call pnr_stamp,$@,$(VIEWS_INPUTS))

# The timing models take the constraints and the port budgets without the
# input drivers, which the model would count into every arc; each corner has
# a session of its own.
$(VIEWS_DIR)/$(BLOCK)_%.lib $(VIEWS_DIR)/$(BLOCK)_%.spef: $(VIEWS_RUN_DIR)/views.hash
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/$(BLOCK)_$*.lib $(VIEWS_DIR)/$(BLOCK)_$*.spef
	@grep -v '^set_driving_cell' $(PNR_SDC) > $(VIEWS_DIR)/model_$*.sdc
	@grep -v '^set_driving_cell' scripts/model_ports.sdc > $(VIEWS_DIR)/model_ports_$*.sdc
	@echo "views: $(VIEWS_RUN_DIR)/views_$*.log"
	@$(PNR_ENV) CORNER=$* SDC=$(VIEWS_DIR)/model_$*.sdc SIGNOFF_SDC=$(PNR_SDC) PORT_SDC=$(VIEWS_DIR)/model_ports_$*.sdc VIEW=model \
	  VIEWS_DIR=$(VIEWS_DIR) PNR_DIR=$(VIEWS_RUN_DIR) $(PNR_RUN) flow/views.tcl > $(VIEWS_RUN_DIR)/views_$*.log 2>&1 \
	  || { tail -40 $(VIEWS_RUN_DIR)/views_$*.log; exit 1; }

$(VIEW_LAYOUT) &: $(VIEWS_RUN_DIR)/views.hash
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEW_LAYOUT)
	@echo "views: $(VIEWS_RUN_DIR)/views.log"
	@$(PNR_ENV) VIEW=layout VIEWS_DIR=$(VIEWS_DIR) PNR_DIR=$(VIEWS_RUN_DIR) $(PNR_RUN) flow/views.tcl \
	  > $(VIEWS_RUN_DIR)/views.log 2>&1 || { tail -40 $(VIEWS_RUN_DIR)/views.log; exit 1; }

$(VIEWS_DIR)/$(BLOCK).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.new
	@mv $@.new $@

# Port budgets for a top that reads the Liberty model. The copy takes the
# grade's lclk period in place of the environment's, because a top reads it
# without this make.
$(VIEWS_DIR)/$(BLOCK)_model.sdc: scripts/model_ports.sdc $(VIEWS_RUN_DIR)/views.hash
	@mkdir -p $(VIEWS_DIR)
	sed -e '/^if {!\[info exists ::env(LCLK_PERIOD_PS)\]} {$$/,/^}$$/d' \
	  -e 's/^set lclk_period \$$::env(LCLK_PERIOD_PS)$$/set lclk_period $(LCLK_PERIOD_PS)/' $< > $@.new
	@if grep -q LCLK_PERIOD_PS $@.new || ! grep -qx 'set lclk_period $(LCLK_PERIOD_PS)' $@.new; then \
	  echo "model SDC: lclk's period is not written in"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# edge pin order from the final DEF, named by the commit of its layout
VIEWS_COMMIT ?= $(shell git rev-parse --short HEAD)

$(VIEWS_DIR)/pin_order.rst: scripts/pin_order.py $(VIEWS_RUN_DIR)/eco.odb
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/pin_order.py --def $(VIEWS_DEF) --commit $(VIEWS_COMMIT) --out $@

# The part's committed table; the LEF check holds it against the DEF.
pin-order: $(VIEWS_DIR)/pin_order.rst
	cp $< $(PIN_ORDER_DOC)

# hold buffers by domain, from the final layout
$(VIEWS_DIR)/hold_buffers.rpt: scripts/hold_buffers.tcl $(VIEWS_RUN_DIR)/eco.odb
	@mkdir -p $(VIEWS_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS DEF=$(VIEWS_DEF) REPORT=$@.new \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/hold_buffers.tcl \
	  > $(VIEWS_DIR)/hold_buffers.log 2>&1; status=$$?; \
	 if [ -f $@.new ]; then cat $@.new; else tail -n 5 $(VIEWS_DIR)/hold_buffers.log; fi; \
	 [ $$status -eq 0 ] && mv $@.new $@

# The ports timed through each Liberty model against the routed block at the
# same corner, with the same port budgets: the block alone with its netlist
# and SPEF, then the model as the one cell of a top. A model that is
# optimistic at a port by more than 1 ps fails, and so does a corner
# without its report.
MODEL_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -no_splash \
  -threads $(VIEW_THREADS) -exit scripts/model_timing.tcl

views-timing: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/model_timing_$(corner).rpt)
	@for corner in $(VIEW_CORNERS); do \
	  grep -q "^pass $$corner:" $(VIEWS_DIR)/model_timing_$$corner.rpt 2>/dev/null \
	    || { echo "model timing: no passing report of $$corner"; exit 1; }; \
	done

.PRECIOUS: $(VIEWS_DIR)/flat_timing_%.rpt
$(VIEWS_DIR)/flat_timing_%.rpt: $(VIEWS_DIR)/$(BLOCK)_%.spef $(VIEWS_DIR)/$(BLOCK).v \
    scripts/model_timing.tcl scripts/model_ports.sdc
	@rm -f $@
	@echo "block timing $*: $(VIEWS_DIR)/flat_timing_$*.log"
	@CORNER=$* TIMED=block REPORT=$@.new $(MODEL_TIMING) > $(VIEWS_DIR)/flat_timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/flat_timing_$*.log; exit 1; }
	@mv $@.new $@

$(VIEWS_DIR)/model_timing_%.rpt: $(VIEWS_DIR)/$(BLOCK)_%.lib $(VIEWS_DIR)/flat_timing_%.rpt \
    $(VIEWS_DIR)/$(BLOCK).lef scripts/model_timing.tcl scripts/model_ports.sdc
	@rm -f $@ $@.new
	@echo "model timing $*: $(VIEWS_DIR)/model_timing_$*.log"
	@CORNER=$* TIMED=model FLAT=$(VIEWS_DIR)/flat_timing_$*.rpt REPORT=$@.new $(MODEL_TIMING) \
	  > $(VIEWS_DIR)/model_timing_$*.log 2>&1; status=$$?; \
	 if [ -f $@.new ]; then cat $@.new; else tail -20 $(VIEWS_DIR)/model_timing_$*.log; fi; \
	 [ $$status -eq 0 ] && mv $@.new $@

# The same comparison with weaker port drivers and larger loads than the
# budgets', as a measurement: a corner fails only without its report.
# WEAK_HELD_DRIVER gives the held test controls a driver of their own.
WEAK_DRIVER      ?= BUFx2_ASAP7_75t_R
WEAK_LOAD        ?= 15
WEAK_HELD_DRIVER ?= $(WEAK_DRIVER)
WEAK_VIEWS       ?= $(VIEWS_DIR)/weak
WEAK_TIMING = PORT_DRIVER=$(WEAK_DRIVER) HELD_DRIVER=$(WEAK_HELD_DRIVER) PORT_LOAD=$(WEAK_LOAD) $(MODEL_TIMING)

.PHONY: views-timing-weak
views-timing-weak: $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK).lef \
    scripts/model_timing.tcl scripts/model_ports.sdc
	@mkdir -p $(WEAK_VIEWS)
	@echo "$(WEAK_DRIVER) drivers ($(WEAK_HELD_DRIVER) on the held test controls), $(WEAK_LOAD) fF loads"
	@for corner in $(VIEW_CORNERS); do \
	  flat=$(WEAK_VIEWS)/flat_timing_$$corner; model=$(WEAK_VIEWS)/model_timing_$$corner; rm -f $$flat.rpt $$model.rpt; \
	  CORNER=$$corner TIMED=block REPORT=$$flat.rpt $(WEAK_TIMING) > $$flat.log 2>&1 \
	    || { tail -20 $$flat.log; exit 1; }; \
	  CORNER=$$corner TIMED=model FLAT=$$flat.rpt REPORT=$$model.rpt $(WEAK_TIMING) > $$model.log 2>&1; \
	  [ -f $$model.rpt ] || { tail -20 $$model.log; echo "weak drivers: no report of $$corner"; exit 1; }; \
	  echo "$$corner: $$(grep -c '^OPTIMISTIC' $$model.rpt) optimistic, $$(tail -n 1 $$model.rpt)"; \
	done

# The check must fail on a model with one arc 5 ps fast (px_ready's late
# arcs), on a block report with a line it can't read and on a missing corner,
# each for that reason.
TEST_VIEWS = $(VIEWS_DIR)/cases
test-views-timing: $(VIEWS_DIR)/$(BLOCK)_SS.lib $(VIEWS_DIR)/flat_timing_SS.rpt \
    $(VIEWS_DIR)/$(BLOCK).lef tests/cases/faster_arc.awk tests/cases/flat_timing_garbled.txt
	@mkdir -p $(TEST_VIEWS)
	@rm -f $(TEST_VIEWS)/model_timing_*
	@awk -v pin=px_ready -v by=5 -f tests/cases/faster_arc.awk $< > $(TEST_VIEWS)/faster_arc.lib
	@if CORNER=SS TIMED=model FLAT=$(VIEWS_DIR)/flat_timing_SS.rpt MODEL_LIB=$(TEST_VIEWS)/faster_arc.lib \
	    REPORT=$(TEST_VIEWS)/model_timing_faster.rpt $(MODEL_TIMING) > $(TEST_VIEWS)/faster_arc.log 2>&1; then \
	  echo "model timing passed a model with a fast arc"; exit 1; fi
	@grep '^OPTIMISTIC\|^FAIL' $(TEST_VIEWS)/model_timing_faster.rpt
	@grep -q '^OPTIMISTIC px_ready setup: .* by [4-6]\.[0-9]* ps' $(TEST_VIEWS)/model_timing_faster.rpt
	@{ cat $(VIEWS_DIR)/flat_timing_SS.rpt tests/cases/flat_timing_garbled.txt; } > $(TEST_VIEWS)/flat_timing_garbled.rpt
	@if CORNER=SS TIMED=model FLAT=$(TEST_VIEWS)/flat_timing_garbled.rpt \
	    REPORT=$(TEST_VIEWS)/model_timing_garbled.rpt $(MODEL_TIMING) > $(TEST_VIEWS)/garbled.log 2>&1; then \
	  echo "model timing passed a block report with a line it can't read"; exit 1; fi
	@grep -o 'flat_timing_garbled.rpt line [0-9]* unparsed.*' $(TEST_VIEWS)/garbled.log | head -1
	@if $(MAKE) --no-print-directory -s VIEWS_DIR=$(TEST_VIEWS) VIEW_CORNERS=SS \
	    -o $(TEST_VIEWS)/model_timing_SS.rpt views-timing > $(TEST_VIEWS)/corner.log 2>&1; then \
	  echo "model timing passed without the report of a corner"; exit 1; fi
	@grep 'no passing report of SS' $(TEST_VIEWS)/corner.log

# the abstract against the final DEF, and the committed pin order against both
# A derivative keeps the base part's pins on the same edges in the same order.
PIN_ORDER_BASE = $(if $(filter longridge_dptx,$(LEVEL)),,doc/pin_order.rst)
CHECK_LEF = $(PYTHON) scripts/check_lef.py --def $(VIEWS_DEF) --table $(PIN_ORDER_DOC) \
  $(if $(PIN_ORDER_BASE),--base $(PIN_ORDER_BASE))

check-lef: $(VIEWS_DIR)/$(BLOCK).lef
	$(CHECK_LEF) --lef $<

# The check must fail on an abstract with one pin moved along its edge, and
# for that reason. A derivative's check must also fail against a base part
# whose fab_out_data[7] and [8] trade places.
test-check-lef: $(VIEWS_DIR)/$(BLOCK).lef
	@mkdir -p $(VIEWS_DIR)/cases
	@awk '/^  PIN fab_out_data\[7\]$$/ { moved = 1 } moved && /^ *RECT / { $$3 += 0.128; $$5 += 0.128; moved = 0 } { print }' \
	  $< > $(VIEWS_DIR)/cases/moved_pin.lef
	@if $(CHECK_LEF) --lef $(VIEWS_DIR)/cases/moved_pin.lef > $(VIEWS_DIR)/cases/moved_pin.txt 2>&1; then \
	  echo "check_lef passed an abstract with a moved pin"; exit 1; fi
	@grep MISS $(VIEWS_DIR)/cases/moved_pin.txt
	@grep -q "MISS pin fab_out_data\[7\]: .* position" $(VIEWS_DIR)/cases/moved_pin.txt
	@if [ -n "$(PIN_ORDER_BASE)" ]; then \
	  sed -e 's/fab_out_data\[7\] /fab_out_data[x] /' -e 's/fab_out_data\[8\] /fab_out_data[7] /' \
	      -e 's/fab_out_data\[x\] /fab_out_data[8] /' $(PIN_ORDER_BASE) > $(VIEWS_DIR)/cases/traded_base.rst; \
	  if $(PYTHON) scripts/check_lef.py --def $(VIEWS_DEF) --table $(PIN_ORDER_DOC) --base $(VIEWS_DIR)/cases/traded_base.rst \
	      --lef $< > $(VIEWS_DIR)/cases/traded_base.txt 2>&1; then \
	    echo "check_lef passed a derivative against a base part with two pins traded"; exit 1; fi; \
	  grep MISS $(VIEWS_DIR)/cases/traded_base.txt; \
	  grep -q "MISS base: east edge row 8 is ('fab_out_data\[8\]'" $(VIEWS_DIR)/cases/traded_base.txt; \
	fi
