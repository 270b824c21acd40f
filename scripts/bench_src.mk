# the benches of both parts: tb/ with the checks of releases 1.2 and 1.3,
# and for the derivative its own checks on top

BENCH_SRC_DIR      = $(BUILD)/src
BENCH_UHD_SRC_DIR  = $(BUILD)/src_uhd
BENCH_PATCHES      = eco/tb.patch eco/tb13.patch eco/tb32.patch
BENCH_UHD_PATCHES  = $(BENCH_PATCHES) eco/tb_uhd.patch
BENCH_NAMES        = dptx_tb_pkg.sv dptx_line_rx.sv dptx_fab_check.sv longridge_dptx_tb.sv
BENCH_SRC_FILES    = $(addprefix $(BENCH_SRC_DIR)/tb/,$(BENCH_NAMES))
BENCH_UHD_FILES    = $(addprefix $(BENCH_UHD_SRC_DIR)/tb/,$(BENCH_NAMES))
BENCH_PART_DIR     = $(if $(filter longridge_dptx_uhd,$(BLOCK)),$(BENCH_UHD_SRC_DIR),$(BENCH_SRC_DIR))
BENCH_PART_PATCHES = $(if $(filter longridge_dptx_uhd,$(BLOCK)),$(BENCH_UHD_PATCHES),$(BENCH_PATCHES))
BENCH_PART_FILES   = $(addprefix $(BENCH_PART_DIR)/tb/,$(BENCH_NAMES))

.PHONY: bench-src

# A copy is redone only when the hash of an input changes. The patches are
# applied in order in a staging folder, which is moved into place whole, so
# a patch that fails leaves no half-patched bench behind.
# $(call bench_copy,folder,patches)
define bench_copy
	@mkdir -p $(1)
	@new=$(1)/tb.sha256.new.$$$$; stage=$(1)/stage.$$$$; \
	 { echo "# written by make bench-src: tb/*.sv with $(2) applied"; sha256sum $(sort $(wildcard tb/*.sv)) $(2); } > $$new \
	   || { rm -f $$new; echo "bench-src: an input of $(1)/tb is missing"; exit 1; }; \
	 if cmp -s $$new $(1)/tb.sha256 && [ -d $(1)/tb ]; then rm $$new; exit 0; fi; \
	 rm -rf $$stage $(1)/tb && mkdir -p $$stage/tb && cp tb/*.sv $$stage/tb/ || { rm -rf $$stage $$new; exit 1; }; \
	 for patch in $(2); do \
	   patch -s -p1 --fuzz=0 --no-backup-if-mismatch -r - -d $$stage < $$patch \
	     || { rm -rf $$stage $$new; echo "bench-src: $$patch does not apply in $(1)/tb"; exit 1; }; \
	 done; \
	 mv $$stage/tb $(1)/tb && rmdir $$stage && mv $$new $(1)/tb.sha256 \
	   && echo "bench-src: tb/ with $(2) in $(1)/tb"
endef

bench-src:
	$(call bench_copy,$(BENCH_SRC_DIR),$(BENCH_PATCHES))
	$(call bench_copy,$(BENCH_UHD_SRC_DIR),$(BENCH_UHD_PATCHES))

$(BENCH_SRC_FILES) $(BENCH_UHD_FILES): bench-src ;
