# The bench that the block is judged by: the locked bench under tb/ with the patches here,
# applied in order to a copy under BENCH_COPY. tb/ itself stays as it is.

BENCH_COPY ?= build/bench
BENCH_PATCHES := bench/rescued.patch bench/throughput.patch bench/axi_reset.patch
BENCH_COPY_LIST := $(BENCH_COPY)/tb/files.f
LOCKED_TB_FILES := $(shell sed -e 's|//.*||' -e 's|\#.*||' tb/files.f 2>/dev/null)

.PHONY: bench_copy
bench_copy: $(BENCH_COPY_LIST)

$(BENCH_COPY_LIST): $(BENCH_PATCHES) tb/files.f $(LOCKED_TB_FILES) bench/bench.mk
	rm -rf $(BENCH_COPY)/tb
	@mkdir -p $(BENCH_COPY)
	cp -r tb $(BENCH_COPY)/tb
	for patch in $(BENCH_PATCHES); do patch -s -d $(BENCH_COPY) -p1 < $$patch || exit 1; done
	sed 's|^tb/|$(BENCH_COPY)/tb/|' tb/files.f > $@
