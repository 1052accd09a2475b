# ----------------------------------------------------------------------------
# bench.mk : held-restore runs at 64 contexts per engine
# ----------------------------------------------------------------------------
.PHONY: bench-64

BENCH_64       ?= build/bench_64
BENCH_64_TESTS := write_around_past_fetch limit_below_records
BENCH_64_RTL    = $(patsubst rtl/%,$(BENCH_64)/rtl/%,$(CLUSTER_RTL))

# Verilator takes the sign-off bench's options. The model is compiled
# without optimization, because these runs are short and -O1 takes several
# times longer to build than they take to run.
bench-64:
	rm -rf $(BENCH_64)
	mkdir -p $(BENCH_64)/rtl
	cp rtl/*.sv $(BENCH_64)/rtl/
	sed -i -E 's/(CONTEXTS_PER_ENGINE +=) 32;/\1 64;/' $(BENCH_64)/rtl/csu_pkg.sv
	grep -q 'CONTEXTS_PER_ENGINE *= 64;' $(BENCH_64)/rtl/csu_pkg.sv
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_64)/obj --cc --main --exe \
	  --prefix Vbench --top-module csu_cluster_tb -o bench --x-initial unique --x-assign unique \
	  --output-groups 2 --output-split-cfuncs 1000 -I$(BENCH_64)/rtl \
	  tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_R.sv $(BENCH_64_RTL) tb/csu_cluster_tb.sv \
	  > $(BENCH_64)/build.log 2>&1
	$(MAKE) -s -C $(BENCH_64)/obj -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
	  > $(BENCH_64)/compile.log 2>&1
	failed=0; \
	for test in $(BENCH_64_TESTS); do \
	  $(BENCH_64)/obj/bench +verilator+seed+1 +test=$$test +period_ns=1.111 > $(BENCH_64)/$$test.log 2>&1 || true; \
	  if grep -q 'BENCH FAIL' $(BENCH_64)/$$test.log || ! grep -q '^BENCH PASS' $(BENCH_64)/$$test.log; then \
	    echo "bench-64: $$test failed, see $(BENCH_64)/$$test.log"; \
	    grep 'BENCH FAIL' $(BENCH_64)/$$test.log || true; \
	    failed=1; \
	  else \
	    echo "bench-64: $$test passed"; \
	  fi; \
	done; \
	exit $$failed
