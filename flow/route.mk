# clock tree, routing, fill, ECO and GDS

# Every stage from the clock tree on runs on a fixed number of threads, so
# that a rerun on another machine gives the same layout.
ROUTE_THREADS := 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

ROUTE_COMMON  = $(PNR_COMMON) flow/corners.tcl flow/clock_report.tcl $(PNR_SDC) $(PNR_SDC_SHIFT)
CTS_INPUTS    = $(ROUTE_COMMON) flow/cts.tcl $(PNR_DIR)/place.odb
ROUTE_INPUTS  = $(ROUTE_COMMON) flow/route.tcl $(PNR_DIR)/cts.odb
FINAL_INPUTS  = $(ROUTE_COMMON) flow/final.tcl $(PNR_DIR)/route.odb
ECO_INPUTS    = $(ROUTE_COMMON) flow/eco.tcl flow/forward_eval.tcl scripts/layout_views.tcl scripts/cuts.tcl scripts/v1_corners.py $(PNR_DIR)/final.odb

# The ECO's layout is the last one: the GDS, the views and the pictures take it.
LAYOUT_DEF = $(PNR_DIR)/eco.def

# the kit's layouts and abstracts for the GDS
GDS_LYT    = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The register files and SRAMs have no layout; they stay black boxes.
GDS_EMPTY  = ^fake
GDS_INPUTS = scripts/gds_merge.py $(LAYOUT_DEF) $(GDS_LYT) $(GDS_LEFS) $(GDS_CELLS)

.PHONY: cts route final eco gds
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
final: $(PNR_DIR)/final.odb
eco: $(PNR_DIR)/eco.odb
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/cts.hash $(PNR_DIR)/cts.odb $(PNR_DIR)/route.hash $(PNR_DIR)/route.odb \
$(PNR_DIR)/final.hash $(PNR_DIR)/final.odb $(PNR_DIR)/eco.hash $(PNR_DIR)/eco.odb: private THREADS = $(ROUTE_THREADS)

$(PNR_DIR)/cts.hash: pnr-force $(PNR_DIR)/place.odb
	$(call pnr_stamp,$@,$(CTS_INPUTS))

$(PNR_DIR)/route.hash: pnr-force $(PNR_DIR)/cts.odb
	$(call pnr_stamp,$@,$(ROUTE_INPUTS))

$(PNR_DIR)/final.hash: pnr-force $(PNR_DIR)/route.odb
	$(call pnr_stamp,$@,$(FINAL_INPUTS))

$(PNR_DIR)/eco.hash: pnr-force $(PNR_DIR)/final.odb
	$(call pnr_stamp,$@,$(ECO_INPUTS))

$(PNR_DIR)/gds.hash: pnr-force $(PNR_DIR)/eco.odb
	$(call pnr_stamp,$@,$(GDS_INPUTS))

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.hash
	$(call pnr_run,cts,$@ $(PNR_DIR)/cts.def)

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.hash
	$(call pnr_run,route,$@)

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.hash
	$(call pnr_run,final,$@ $(PNR_DIR)/final.def $(PNR_DIR)/final.v)

$(PNR_DIR)/eco.odb: $(PNR_DIR)/eco.hash
	$(call pnr_run,eco,$@ $(PNR_DIR)/eco.def $(PNR_DIR)/eco.v)

$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.hash
	@rm -f $@
	@echo "gds: $(PNR_DIR)/gds.log"
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(LAYOUT_DEF) --lyt $(GDS_LYT) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }
