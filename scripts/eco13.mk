# release 1.3: the patched RTL and bench, their synthesis and equivalence,
# and the parts of its sign-off

ECO13_DIR          ?= $(BUILD)/eco13
ECO13_SRC_DIR       = $(ECO13_DIR)/src
ECO13_RTL           = $(ECO13_SRC_DIR)/rtl
ECO13_TB            = $(ECO13_SRC_DIR)/tb
ECO13_RTL_PATCHES   = eco/rtl13.patch
ECO13_TB_PATCHES    = eco/tb.patch eco/tb13.patch
ECO13_SYNTH_DIR     = $(ECO13_DIR)/synth
ECO13_SYNTH_NETLIST = $(ECO13_SYNTH_DIR)/longridge_dptx.v
ECO13_PNR_DIR      ?= $(ECO13_DIR)/pnr

.PHONY: eco13-src synth13 eqcheck13-synth eqcheck13-routed own-checks13 check-release12 test-check-release12

# patched copies of rtl/ and tb/
# A copy is redone only when the hash of an input changes. The patches are
# applied in order in a staging folder, which is moved into place whole, so
# a patch that fails leaves no half-patched copy behind.
# $(call patched_copy,stamp,sources,patches,folder)
define patched_copy
	@mkdir -p $(ECO13_SRC_DIR)
	@new=$(1).new.$$$$; stage=$(ECO13_SRC_DIR)/stage.$$$$; \
	 { echo "# written by make eco13-src: $(notdir $(4)) with $(3) applied"; sha256sum $(2) $(3); } > $$new \
	   || { rm -f $$new; echo "eco13-src: an input of $(4) is missing"; exit 1; }; \
	 if cmp -s $$new $(1) && [ -d $(4) ]; then rm $$new; exit 0; fi; \
	 rm -rf $$stage $(4) && mkdir -p $$stage/$(notdir $(4)) && cp $(2) $$stage/$(notdir $(4))/ \
	   || { rm -rf $$stage $$new; exit 1; }; \
	 for patch in $(3); do \
	   patch -s -p1 --fuzz=0 --no-backup-if-mismatch -r - -d $$stage < $$patch \
	     || { rm -rf $$stage $$new; echo "eco13-src: $$patch does not apply to $(notdir $(4))/"; exit 1; }; \
	 done; \
	 mv $$stage/$(notdir $(4)) $(4) && rmdir $$stage && mv $$new $(1) \
	   && echo "eco13-src: $(notdir $(4))/ with $(3) in $(4)"
endef

eco13-src:
	$(call patched_copy,$(ECO13_SRC_DIR)/rtl.sha256,$(sort $(wildcard rtl/*.v)),$(ECO13_RTL_PATCHES),$(ECO13_RTL))
	$(call patched_copy,$(ECO13_SRC_DIR)/tb.sha256,$(sort $(wildcard tb/*.sv)),$(ECO13_TB_PATCHES),$(ECO13_TB))

# Synthesis of the patched RTL, by release 1.2's recipe and settings. Its
# netlist is made by the recipe's own rule in the make below, so it has no
# rule here.
synth13: eco13-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO13_SYNTH_DIR) SYNTH_RTL=$(ECO13_RTL)

# equivalence of the patched RTL with its synthesized and its routed netlist
eqcheck13-synth: synth13
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(ECO13_SYNTH_NETLIST) EQ_SYNTH=$(ECO13_SYNTH_NETLIST) \
	  EQ_RTL=$(ECO13_RTL) EQ_DIR=$(ECO13_DIR)/eqcheck_synth

# The spare flop that holds FULL_UPDATE is compared under the synthesized
# register's name (eco/names13.txt): under its own it pairs with nothing,
# and the check finds no relation between the registers.
eqcheck13-routed: synth13 $(ECO13_PNR_DIR)/eco13.odb
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(ECO13_PNR_DIR)/eco13.v EQ_SYNTH=$(ECO13_SYNTH_NETLIST) \
	  EQ_RTL=$(ECO13_RTL) EQ_DIR=$(ECO13_DIR)/eqcheck_routed EQ_RENAME=eco/names13.txt

# Release 1.2's own checks on the ECO's layout, netlist and scan chains,
# with the four-state reset run on the patched RTL. The floorplan is
# release 1.2's, which the ECO keeps.
own-checks13: eco13-src $(ECO13_PNR_DIR)/eco13.odb
	$(MAKE) --no-print-directory own-checks PNR_DIR=$(ECO13_PNR_DIR) CHECK_DIR=$(ECO13_DIR)/checks \
	  FINAL_DEF=$(ECO13_PNR_DIR)/eco13.def FINAL_NETLIST=$(ECO13_PNR_DIR)/eco13.v FLOORPLAN_DEF=$(PNR_DIR)/floorplan.def \
	  XPROP_RTL="$(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard $(ECO13_RTL)/*.v))"

# release 1.2's routed DEF, rebuilt, against its recorded hash
RELEASE12_RECORD = eco/release12.sha256
CHECK_RELEASE12  = sh scripts/check_hash.sh $(RELEASE12_RECORD)

check-release12: $(PNR_DIR)/eco.odb
	@$(CHECK_RELEASE12) $(PNR_DIR)/eco.def

# The check must fail on a copy of the DEF with one byte changed, and on a
# missing DEF, each for its reason.
RELEASE12_CASES = $(ECO13_DIR)/cases

test-check-release12: $(PNR_DIR)/eco.odb
	@mkdir -p $(RELEASE12_CASES)
	@def=$(PNR_DIR)/eco.def; copy=$(RELEASE12_CASES)/eco_byte.def; \
	 at=$$(( $$(stat -c %s $$def) / 2 )); old=$$(dd if=$$def bs=1 skip=$$at count=1 2>/dev/null); \
	 new=0; [ "$$old" = 0 ] && new=1; \
	 cp $$def $$copy && printf $$new | dd of=$$copy bs=1 seek=$$at conv=notrunc 2>/dev/null; \
	 [ "$$(cmp -l $$def $$copy | wc -l)" -eq 1 ] || { echo "release 1.2 hash: the case differs in other than one byte"; exit 1; }; \
	 echo "release 1.2 hash: byte $$at of $$def changed from '$$old' to '$$new' in $$copy"
	@if $(CHECK_RELEASE12) $(RELEASE12_CASES)/eco_byte.def > $(RELEASE12_CASES)/eco_byte.txt; then \
	  echo "release 1.2 hash: the check passed a DEF with one byte changed"; exit 1; fi
	@rm -f $(RELEASE12_CASES)/eco_byte.def
	@cat $(RELEASE12_CASES)/eco_byte.txt
	@grep -q "^MISS $(RELEASE12_CASES)/eco_byte.def: sha256" $(RELEASE12_CASES)/eco_byte.txt
	@if $(CHECK_RELEASE12) $(RELEASE12_CASES)/missing.def > $(RELEASE12_CASES)/missing.txt; then \
	  echo "release 1.2 hash: the check passed a missing DEF"; exit 1; fi
	@cat $(RELEASE12_CASES)/missing.txt
	@grep -q "^MISS $(RELEASE12_CASES)/missing.def: no such file" $(RELEASE12_CASES)/missing.txt

# hand-off views of the ECO's layout, by release 1.2's recipe
ECO13_VIEWS_DIR = $(ECO13_PNR_DIR)/views
ECO13_VIEWS_RUN = $(ECO13_DIR)/views_run
ECO13_VIEWS     = VIEWS_RUN_DIR=$(ECO13_VIEWS_RUN) VIEWS_DIR=$(ECO13_VIEWS_DIR) \
                  VIEWS_DEF=$(ECO13_PNR_DIR)/eco13.def VIEWS_GDS=$(ECO13_PNR_DIR)/eco13.gds

.PHONY: views13 check-lef13 test-check-lef13 views-timing13 gls13 test-ring-ready13

views13: $(ECO13_VIEWS_RUN)/eco.odb
	@$(MAKE) --no-print-directory views $(ECO13_VIEWS)

# The views session reads the layout as eco.odb in the folder of its logs.
$(ECO13_VIEWS_RUN)/eco.odb: $(ECO13_PNR_DIR)/eco13.odb
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

# The abstract against the ECO's DEF and the committed pin order, and its
# pins against release 1.2's abstract, which the ECO must keep
RELEASE12_LEF  = $(PNR_DIR)/views/longridge_dptx.lef
CHECK_LEF_PINS = $(PYTHON) scripts/check_lef_pins.py --reference $(RELEASE12_LEF)

check-lef13: views13 $(RELEASE12_LEF)
	@status=0; \
	 $(MAKE) --no-print-directory check-lef $(ECO13_VIEWS) || status=1; \
	 $(CHECK_LEF_PINS) --lef $(ECO13_VIEWS_DIR)/longridge_dptx.lef || status=1; \
	 exit $$status

# The pin comparison must fail on a copy of the abstract with one pin moved
# along its edge, and for that reason.
LEF13_CASES = $(ECO13_DIR)/cases

test-check-lef13: views13 $(RELEASE12_LEF)
	@mkdir -p $(LEF13_CASES)
	@awk '/^  PIN fab_out_data\[7\]$$/ { moved = 1 } moved && /^ *RECT / { $$3 += 0.128; $$5 += 0.128; moved = 0 } { print }' \
	  $(ECO13_VIEWS_DIR)/longridge_dptx.lef > $(LEF13_CASES)/moved_pin.lef
	@if cmp -s $(ECO13_VIEWS_DIR)/longridge_dptx.lef $(LEF13_CASES)/moved_pin.lef; then \
	  echo "test-check-lef13: no pin moved"; exit 1; fi
	@if $(CHECK_LEF_PINS) --lef $(LEF13_CASES)/moved_pin.lef > $(LEF13_CASES)/moved_pin.txt 2>&1; then \
	  echo "check_lef_pins passed an abstract with a moved pin"; exit 1; fi
	@cat $(LEF13_CASES)/moved_pin.txt
	@grep -q "^MISS pin fab_out_data\[7\]: shapes differ" $(LEF13_CASES)/moved_pin.txt
	@[ "$$(grep -c '^MISS pin ' $(LEF13_CASES)/moved_pin.txt)" -eq 1 ] \
	  || { echo "test-check-lef13: more than the moved pin differs"; exit 1; }

# the timing models against the routed block at each corner
views-timing13: views13
	@$(MAKE) --no-print-directory views-timing $(ECO13_VIEWS)

# Timed runs of the ECO's netlist on the patched bench. Besides release
# 1.2's runs, sendall takes the bench's new FULL_UPDATE frames, and regs
# its new CTRL accesses. The used spare flop hangs on the ungated lclk tree,
# so the glitch monitor, which watches clock gate outputs and SRAM clock
# pins, needs no pin of its own.
ECO13_GLS_RUNS = regs:11 reset_lrst:2 workload:1 linkloss:8 sendall:7
ECO13_GLS = GLS_DIR=$(ECO13_DIR)/gls GLS_NETLIST=$(ECO13_PNR_DIR)/eco13.v GLS_CHAINS=$(ECO13_PNR_DIR)/chains.txt \
  GLS_SPEF_SS=$(ECO13_VIEWS_DIR)/longridge_dptx_SS.spef GLS_SPEF_FF=$(ECO13_VIEWS_DIR)/longridge_dptx_FF.spef \
  GLS_BENCH_FILES="$(addprefix $(ECO13_TB)/,$(notdir $(BENCH_SRC_FILES)))" GLS_DESIGN=eco/design.json \
  GLS_RUNS="$(ECO13_GLS_RUNS)"

gls13: eco13-src views13
	@$(MAKE) --no-print-directory gls $(ECO13_GLS)

# The mutant ring_ready inverted planted in the ECO's routed netlist, timed
# with its SDF. It shares the timed runs' folder, so it runs after them.
test-ring-ready13: eco13-src views13
	@$(MAKE) --no-print-directory test-ring-ready $(ECO13_GLS) RING_DIR=$(ECO13_DIR)/ring_ready
