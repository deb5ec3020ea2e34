# ORU testbench targets

BENCH_DIR ?= build/bench
BENCH_TESTS := workload ordering loss gates change credits resets ahb flush bist steps base
BENCH_PERIOD_NS := 8

BENCH_RTL_PACKAGES := rtl/oru_pkg.sv
BENCH_RTL := $(filter-out $(BENCH_RTL_PACKAGES),$(wildcard rtl/*.sv))
BENCH_PACKAGES := tb/oru_tb_pkg.sv tb/oru_model.sv
BENCH_MODELS := $(wildcard tb/models/*.sv)
BENCH_SOURCES := $(BENCH_RTL_PACKAGES) $(BENCH_PACKAGES) $(BENCH_MODELS) $(BENCH_RTL) tb/oru_tb.sv
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: bench bench-direct bench-build bench-bridge

# the bench as sign-off runs it
bench:
	signoff run signoff/oru.toml --only design,bench

# a quick build and run of every test, or of TEST=name
$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -j 2 --Mdir $(BENCH_DIR)/obj --top-module oru_tb -o bench $(BENCH_SOURCES) \
	  -v $(BENCH_CELLS)/sg13g2_stdcell.v -v $(BENCH_CELLS)/sg13g2_udp.v

bench-build: $(BENCH_DIR)/obj/bench

bench-direct: $(BENCH_DIR)/obj/bench
	@status=0; \
	for test in $(if $(TEST),$(TEST),$(BENCH_TESTS)); do \
	  $(BENCH_DIR)/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/$$test.log | tail -1); \
	  echo "$$test: $${result:-no verdict}"; \
	  grep -q "^BENCH PASS" $(BENCH_DIR)/$$test.log || status=1; \
	done; \
	exit $$status

# bridge resets, with probes and forces inside the design
BRIDGE_SOURCES := $(BENCH_RTL_PACKAGES) tb/oru_tb_pkg.sv $(BENCH_MODELS) $(BENCH_RTL) tb/bridge_reset_tb.sv

$(BENCH_DIR)/bridge/bench: $(BRIDGE_SOURCES)
	@mkdir -p $(BENCH_DIR)/bridge
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -j 2 --Mdir $(BENCH_DIR)/bridge --top-module bridge_reset_tb -o bench $(BRIDGE_SOURCES) \
	  -v $(BENCH_CELLS)/sg13g2_stdcell.v -v $(BENCH_CELLS)/sg13g2_udp.v

bench-bridge: $(BENCH_DIR)/bridge/bench
	$(BENCH_DIR)/bridge/bench 2>&1 | tee $(BENCH_DIR)/bridge.log; \
	grep -q "^BRIDGE PASS" $(BENCH_DIR)/bridge.log
