# Revision B on a patched copy

REVB_DIR ?= build/revb
REVB_SRC := $(REVB_DIR)/src
REVB_BENCH_DIR ?= $(REVB_DIR)/bench
REVB_PATCHES := eco/revb/rtl.patch eco/revb/tb.patch
REVB_ORIGINALS := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*.mk) $(wildcard tb/models/*.sv)

# the bench's sources, with the macro models left unpatched
REVB_BENCH_SOURCES := $(addprefix $(REVB_SRC)/,$(BENCH_RTL_PACKAGES) $(BENCH_PACKAGES)) $(BENCH_MODELS) \
	$(addprefix $(REVB_SRC)/,$(BENCH_RTL) tb/oru_tb.sv)

.PHONY: revb-src revb-bench-build revb-bench-direct

revb-src: $(REVB_SRC)/patched.stamp

# Copy the sources afresh and apply both patches. No fuzz is allowed, so a patch
# that no longer fits stops the build.
$(REVB_SRC)/patched.stamp: $(REVB_PATCHES) $(REVB_ORIGINALS)
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb $(REVB_SRC)/
	patch -p1 -d $(REVB_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/revb/rtl.patch
	patch -p1 -d $(REVB_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/revb/tb.patch
	touch $@

# build the bench as bench-direct does
$(REVB_BENCH_DIR)/obj/bench: $(REVB_SRC)/patched.stamp
	mkdir -p $(REVB_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -j 2 --Mdir $(REVB_BENCH_DIR)/obj --top-module oru_tb -o bench $(REVB_BENCH_SOURCES) \
	  -v $(BENCH_CELLS)/sg13g2_stdcell.v -v $(BENCH_CELLS)/sg13g2_udp.v

revb-bench-build: $(REVB_BENCH_DIR)/obj/bench

# run every test, or TEST=name
revb-bench-direct: $(REVB_BENCH_DIR)/obj/bench
	@status=0; \
	for test in $(if $(TEST),$(TEST),$(BENCH_TESTS)); do \
	  $(REVB_BENCH_DIR)/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(REVB_BENCH_DIR)/$$test.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $(REVB_BENCH_DIR)/$$test.log | tail -1); \
	  echo "$$test: $${result:-no verdict}"; \
	  grep -q "^BENCH PASS" $(REVB_BENCH_DIR)/$$test.log || status=1; \
	done; \
	exit $$status

# revision B layout
# Synthesis of the patched RTL gives the netlist that equivalence compares
# with. The layout is revision A's routed database with the metal fix.
REVB_FLOW := $(REVB_DIR)/flow
REVB_RTL = $(sort $(wildcard $(REVB_SRC)/rtl/*.sv))

.PHONY: revb revb-signoff-run revb-signoff check-xor check-faults-xor

revb: $(REVB_FLOW)/6_final.gds $(REVB_FLOW)/1_synth.v

$(REVB_FLOW)/1_synth.v: $(REVB_SRC)/patched.stamp flow/config.mk flow/constraints/oru.sdc flow/scripts/flatten.tcl
	@mkdir -p $(REVB_FLOW)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(REVB_FLOW)/synth NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(REVB_RTL))" \
		do-yosys-canonicalize do-yosys 2>&1 | tee $(REVB_FLOW)/logs/synth.log
	$(call synth_netlist,$(REVB_FLOW),$@)

$(REVB_FLOW)/6_1_fill.odb: $(FLOW)/6_final.odb eco/revb/eco.tcl $(COMMON)
	@mkdir -p $(REVB_FLOW)/logs
	FLOW_BUILD=$(REVB_FLOW) ECO_START=$(FLOW)/6_final.odb /usr/bin/time -f 'eco: %e s' \
		$(OPENROAD) eco/revb/eco.tcl 2>&1 | tee $(REVB_FLOW)/logs/eco.log

$(REVB_FLOW)/6_final.odb: $(REVB_FLOW)/6_1_fill.odb flow/scripts/final.tcl flow/scripts/corners.tcl
	FLOW_BUILD=$(REVB_FLOW) /usr/bin/time -f 'final: %e s' \
		$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(REVB_FLOW)/logs/final.log

# The GDS comes from the same stream-out as revision A's.
$(REVB_FLOW)/6_final.gds: $(REVB_FLOW)/6_final.odb
	$(call stream_gds,$(REVB_FLOW))

$(REVB_FLOW)/reports/final.png: $(REVB_FLOW)/6_final.odb flow/scripts/image.tcl
	IMAGE_ROUTES=1 IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit flow/scripts/image.tcl

# layers below Metal1 against revision A, and the check's fault cases
check-xor: $(FLOW)/6_final.gds $(REVB_FLOW)/6_final.gds
	$(PYTHON_EXE) signoff/check_xor.py $(FLOW)/6_final.gds $(REVB_FLOW)/6_final.gds

check-faults-xor: $(FLOW)/6_final.gds
	$(PYTHON_EXE) tests/cases/xor_faults.py $(FLOW)/6_final.gds

# the whole sign-off of revision B, then the own checks on its layout
revb-signoff-run:
	signoff run signoff/oru_revb.toml -j $(THREADS) $(SIGNOFF_FLAGS)

revb-signoff: revb
	@status=0; \
	$(MAKE) --no-print-directory revb-signoff-run || status=1; \
	$(MAKE) --no-print-directory --keep-going check-xor check-faults-xor || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(REVB_FLOW)/6_final.odb || status=1; \
	CHECK_WORK=build/checks/scan_shift/revb $(MAKE) --no-print-directory check-scan \
		SCAN_DB=$(REVB_FLOW)/6_final.odb || status=1; \
	CHECK_WORK=build/checks/reset_x/revb $(MAKE) --no-print-directory check-reset-x \
		RESET_NETLIST=$(REVB_FLOW)/6_final.v || status=1; \
	exit $$status

# revision B hand-off views, from the same scripts as revision A's
.PHONY: revb-views
revb-views: $(REVB_FLOW)/6_final.odb
	$(MAKE) --no-print-directory FLOW=$(REVB_FLOW) -o $< views
