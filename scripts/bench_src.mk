# the release bench, tb/ with the PHY lost cases applied

BENCH_SRC_DIR    = $(BUILD)/src
BENCH_SRC_STAMP  = $(BENCH_SRC_DIR)/tb.sha256
BENCH_SRC_PATCH  = eco/tb.patch
BENCH_SRC_INPUTS = $(sort $(wildcard tb/*.sv)) $(BENCH_SRC_PATCH)
BENCH_SRC_FILES  = $(addprefix $(BENCH_SRC_DIR)/tb/,dptx_tb_pkg.sv dptx_line_rx.sv dptx_fab_check.sv longridge_dptx_tb.sv)

.PHONY: bench-src

# The copy is redone only when the hash of an input changes. It is patched in
# a staging folder and moved into place whole, so a failed patch leaves no
# half-patched bench behind.
bench-src:
	@mkdir -p $(BENCH_SRC_DIR)
	@new=$(BENCH_SRC_STAMP).new.$$$$; \
	 { echo "# written by make bench-src: tb/*.sv with $(BENCH_SRC_PATCH) applied"; \
	   sha256sum $(BENCH_SRC_INPUTS); } > $$new; \
	 if cmp -s $$new $(BENCH_SRC_STAMP) && [ -d $(BENCH_SRC_DIR)/tb ]; then \
	   rm $$new; \
	 else \
	   stage=$(BENCH_SRC_DIR)/stage; \
	   rm -rf $$stage $(BENCH_SRC_DIR)/tb && mkdir -p $$stage/tb && cp tb/*.sv $$stage/tb/ && \
	   patch -s -p1 --fuzz=0 --no-backup-if-mismatch -r - -d $$stage < $(BENCH_SRC_PATCH) && \
	   mv $$stage/tb $(BENCH_SRC_DIR)/tb && rmdir $$stage && \
	   mv $$new $(BENCH_SRC_STAMP) && \
	   echo "bench-src: tb/ with $(BENCH_SRC_PATCH) in $(BENCH_SRC_DIR)/tb" \
	   || { rm -rf $$stage $$new; echo "bench-src: $(BENCH_SRC_PATCH) does not apply to tb/"; exit 1; }; \
	 fi

$(BENCH_SRC_STAMP): bench-src ;

$(BENCH_SRC_FILES): $(BENCH_SRC_STAMP) ;
