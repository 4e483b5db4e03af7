# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_TESTS ?= workload loader backpressure sleep idle core_reset apb_reset axi_error routes stalls isa scan_clock
BENCH_CLUSTER_TESTS ?= cluster_clock cluster_loader
BENCH_PERIOD_NS ?= 1.111
BENCH_JOBS ?= 4

BENCH_PACKAGES := $(sort $(wildcard rtl/*/*_pkg.sv))
BENCH_RTL ?= $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/cluster/*.sv rtl/top/*.sv)))
BENCH_CELLS := $(sort $(wildcard tb/cells/*.v))
BENCH_SOURCES := tb/tb_axi_memory.sv tb/dpc_tile_tb.sv
BENCH_CLUSTER_RTL := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/cluster/*.sv)))
BENCH_VECTORS := $(wildcard tb/vectors/*.hex)
BENCH_BIN := $(BENCH_DIR)/obj/Vdpc_tile_tb
BENCH_CLUSTER_BIN := $(BENCH_DIR)/cluster_obj/Vdpc_cluster_tb

.PHONY: bench bench-build bench-vectors

bench-build: $(BENCH_BIN) $(BENCH_CLUSTER_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dpc_tile_tb --Mdir $(BENCH_DIR)/obj -o Vdpc_tile_tb \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(BENCH_DIR)/build.log; false)

# The cluster testbench drives the loader port and pm_clk_en directly
$(BENCH_CLUSTER_BIN): $(BENCH_CLUSTER_RTL) $(BENCH_CELLS) tb/dpc_cluster_tb.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dpc_cluster_tb --Mdir $(BENCH_DIR)/cluster_obj -o Vdpc_cluster_tb \
	  $(BENCH_CELLS) $(BENCH_CLUSTER_RTL) tb/dpc_cluster_tb.sv > $(BENCH_DIR)/cluster_build.log 2>&1 \
	  || (tail -n 40 $(BENCH_DIR)/cluster_build.log; false)

bench-vectors:
	python3 model/gen_vectors.py

bench: $(BENCH_BIN) $(BENCH_CLUSTER_BIN)
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS) $(BENCH_CLUSTER_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  case $$test in cluster_*) bin=$(BENCH_CLUSTER_BIN);; *) bin=$(BENCH_BIN);; esac; \
	  $$bin +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v "^- \|^FIGURE " $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|CHECK FAILED\|%Error" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$test"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test, see $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
