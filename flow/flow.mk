# physical flow targets

PNR_DIR       ?= $(BUILD)/pnr
PNR_NETLIST   ?= $(BUILD)/synth/$(BLOCK).v
PNR_SDC       ?= constraints/func.sdc
PNR_SDC_SHIFT ?= constraints/shift.sdc
PNR_CORNER    ?= SS
PLATFORM_DIR  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
OPENROAD      ?= openroad
PYTHON        ?= python3

PNR_ENV = LEVEL=$(LEVEL) BLOCK=$(BLOCK) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(PNR_CORNER) THREADS=$(THREADS) OPEN_TIMER=$(OPENROAD) \
  PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) SDC_SHIFT=$(PNR_SDC_SHIFT)
PNR_SETTINGS = $(LEVEL) $(BLOCK) $(PLATFORM_DIR) $(PNR_CORNER) $(THREADS) $(PNR_RUN) lclk=$(LCLK_PERIOD_PS)
PNR_HOOKS = $(wildcard tools/pnr_hooks.tcl)
PNR_COMMON = flow/setup.tcl flow/settings.tcl $(LEVEL_SETTINGS) flow/regions.tcl flow/checks.tcl flow/scan.tcl $(PNR_HOOKS)

FLOORPLAN_INPUTS = $(PNR_COMMON) flow/floorplan.tcl flow/pdn.tcl $(PNR_NETLIST) $(PNR_SDC)
PLACE_INPUTS = $(PNR_COMMON) flow/place.tcl flow/spares.tcl $(PNR_SDC) $(PNR_SDC_SHIFT) $(PNR_DIR)/floorplan.odb

.PHONY: floorplan place pnr-pictures check-floorplan test-check-floorplan pnr-force
floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb

# A stage reruns when the hash of its inputs changes, whatever the dates.
# Each stamp is rewritten only when its content differs, through a file of
# the shell's own, since the sign-off parts' makes check the stamps at once.
define pnr_stamp
	@mkdir -p $(PNR_DIR)
	@new=$(1).new.$$$$; { sha256sum $(2) && echo '$(PNR_SETTINGS)'; } > $$new; \
	 if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

# The router's command line comes from tools/tools.mk: it runs the script
# named last and exits, non-zero on an error.
PNR_RUN ?= $(or $(PNR_CMD),$(PNR) -exit)

define pnr_run
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the router))
	@rm -f $(2)
	@echo "$(1): $(PNR_DIR)/$(1).log"
	@$(PNR_ENV) $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
endef

$(PNR_DIR)/floorplan.hash: pnr-force $(PNR_NETLIST)
	$(call pnr_stamp,$@,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/place.hash: pnr-force $(PNR_DIR)/floorplan.odb
	$(call pnr_stamp,$@,$(PLACE_INPUTS))

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.hash
	$(call pnr_run,floorplan,$@ $(PNR_DIR)/floorplan.def)

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.hash
	$(call pnr_run,place,$@ $(PNR_DIR)/place.def $(PNR_DIR)/place.v $(PNR_DIR)/chains.txt)

pnr-force:

# pictures from the placed DEF (the router's database is not readable by openroad)
pnr-pictures: $(PNR_DIR)/place.odb
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PNR_DIR)/place.def IMAGES=$(PICTURE_DIR) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/floorplan_picture.tcl > $(PNR_DIR)/pictures.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/pictures.log; exit 1; }

# floorplan and scan targets, held against the placed design
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --platform $(PLATFORM_DIR) \
  --settings flow/settings.tcl

check-floorplan: $(PNR_DIR)/place.odb
	$(CHECK_FLOORPLAN) --floorplan $(PNR_DIR)/floorplan.def --placed $(PNR_DIR)/place.def --chains $(PNR_DIR)/chains.txt

# The check must fail on a placed DEF whose store macros are turned about,
# and for that reason, and on the layout held to another level's starting
# utilization.
test-check-floorplan: $(PNR_DIR)/place.odb
	sed -f tests/cases/floorplan_turned_store.sed $(PNR_DIR)/place.def > $(PNR_DIR)/turned_store.def
	@if $(CHECK_FLOORPLAN) --floorplan $(PNR_DIR)/floorplan.def --placed $(PNR_DIR)/turned_store.def \
	    --chains $(PNR_DIR)/chains.txt > $(PNR_DIR)/turned_store.txt; then \
	  echo "check_floorplan passed a turned store"; exit 1; fi
	@grep MISS $(PNR_DIR)/turned_store.txt
	@grep -qE "MISS store( (upper|lower) pair)?: orientation" $(PNR_DIR)/turned_store.txt
	@if $(CHECK_FLOORPLAN) --plan-of $(OTHER_LEVEL) --floorplan $(PNR_DIR)/floorplan.def --placed $(PNR_DIR)/place.def \
	    --chains $(PNR_DIR)/chains.txt > $(PNR_DIR)/other_plan.txt; then \
	  echo "check_floorplan passed the layout against the plan of $(OTHER_LEVEL)"; exit 1; fi
	@grep -q "MISS utilization at the floorplan" $(PNR_DIR)/other_plan.txt
