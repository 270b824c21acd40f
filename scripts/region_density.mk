# density of the trial placement by region, against the pass mark of the
# compact level's row budget

REGION_DIR = $(BUILD)/region_density

.PHONY: region-density test-region-density

region-density: $(PNR_DIR)/place.odb
	@mkdir -p $(REGION_DIR)
	@$(call openroad_check,region_density.tcl,$(REGION_DIR)/place.log,$(REGION_DIR)/place.rpt,\
	  DEF=$(PNR_DIR)/place.def)

# The check must fail on the placement with every cell piled north of the
# band, and for that reason.
test-region-density: $(PNR_DIR)/place.odb
	@mkdir -p $(REGION_DIR)
	@sed -f tests/cases/region_pile.sed $(PNR_DIR)/place.def > $(REGION_DIR)/pile.def
	@PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(REGION_DIR)/pile.def REPORT=$(REGION_DIR)/pile.rpt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/region_density.tcl > $(REGION_DIR)/pile.log 2>&1; \
	 $(call expect_failure,region density,$(REGION_DIR)/pile.rpt,^MISS north of the band)
