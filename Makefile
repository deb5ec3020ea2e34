# Crochet-ORU build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include flow/config.mk
include tb/bench.mk
-include model/model.mk
include signoff/checks.mk
include flow/size.mk

THREADS := 12
FLOW ?= build/flow
PLACED ?= $(FLOW)/3_4_place.odb
RTL ?= $(sort $(wildcard rtl/*.sv))

export FLOW_BUILD := $(FLOW)
export FLOW_THREADS := $(THREADS)
export SYNTH_NETLIST := $(FLOW)/1_synth.v

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW)/synth NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(RTL))"

# The netlist of a synthesis run in folder $(1), as $(2): the units that
# SYNTH_KEEP_MODULES names are mapped alone and joined into one flat netlist.
define synth_netlist
	$(if $(strip $(SYNTH_KEEP_MODULES)),FLATTEN_IN=$(1)/synth/results/ihp-sg13g2/oru/base/1_2_yosys.v \
	FLATTEN_OUT=$(2) FLATTEN_STAT=$(1)/logs/flatten_stat.txt yosys -q -c flow/scripts/flatten.tcl 2>&1 | tee $(1)/logs/flatten.log,\
	cp $(1)/synth/results/ihp-sg13g2/oru/base/1_2_yosys.v $(2))
endef

# Run one stage script in its own session, with its log and run time.
define openroad
	@mkdir -p $(FLOW)/logs
	/usr/bin/time -f '$(1): %e s' $(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW)/logs/$(1).log
endef

.PHONY: synth floorplan place cts route final views route-estimate power-sources early check-floorplan ci-flow ci signoff signoff-run \
	signoff-function revb-function clean-flow FORCE

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_4_pdn.odb
place: $(FLOW)/3_4_place.odb $(FLOW)/reports/place.png
cts: $(FLOW)/4_1_cts.odb
route: $(FLOW)/5_5_useful_skew.odb
final: $(FLOW)/6_final.gds $(FLOW)/reports/final.png

# content stamps
# A stamp is rewritten only when the files it lists change, so each stage
# reruns after a real edit and not after a fresh checkout.
COMMON := flow/config.mk flow/constraints/oru.sdc flow/scripts/common.tcl
STAMP_synth := $(RTL) flow/config.mk flow/constraints/oru.sdc flow/scripts/flatten.tcl
STAMP_floorplan := $(COMMON) flow/scripts/floorplan.tcl
STAMP_pins := $(COMMON) flow/scripts/pins.tcl
STAMP_scan_replace := $(COMMON) flow/scripts/scan_replace.tcl
STAMP_pdn := $(COMMON) flow/scripts/pdn.tcl
STAMP_global_place := $(COMMON) flow/scripts/global_place.tcl
STAMP_spares := $(COMMON) flow/scripts/spares.tcl
STAMP_scan_stitch := $(COMMON) flow/scripts/scan_stitch.tcl
STAMP_place := $(COMMON) flow/scripts/place.tcl
STAMP_cts := $(COMMON) flow/scripts/cts.tcl
STAMP_global_route := $(COMMON) flow/scripts/global_route.tcl
STAMP_detail_route := $(COMMON) flow/scripts/detail_route.tcl
STAMP_extract := $(COMMON) flow/scripts/extract.tcl
STAMP_route_repair := $(COMMON) flow/scripts/corners.tcl flow/scripts/route_repair.tcl
STAMP_useful_skew := $(COMMON) flow/scripts/corners.tcl flow/scripts/useful_skew.tcl
STAMP_electrical := $(COMMON) flow/scripts/corners.tcl flow/scripts/electrical.tcl
STAMP_fill := $(COMMON) flow/scripts/fill.tcl
STAMP_final := $(COMMON) flow/scripts/corners.tcl flow/scripts/final.tcl

$(FLOW)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(FLOW)/1_synth.v: $(FLOW)/stamps/synth.sum
	@test -n "$(RTL)" || { echo "no RTL sources in rtl/"; exit 1; }
	@mkdir -p $(FLOW)/logs
	/usr/bin/time -f 'synth: %e s' $(ORFS) do-yosys-canonicalize do-yosys 2>&1 | tee $(FLOW)/logs/synth.log
	$(call synth_netlist,$(FLOW),$@)

# floorplan, pins, scan flops and power grid
$(FLOW)/2_1_floorplan.odb: $(FLOW)/1_synth.v $(FLOW)/stamps/floorplan.sum
	$(call openroad,floorplan)

$(FLOW)/2_2_pins.odb: $(FLOW)/2_1_floorplan.odb $(FLOW)/stamps/pins.sum
	$(call openroad,pins)

$(FLOW)/2_3_scan_replace.odb: $(FLOW)/2_2_pins.odb $(FLOW)/stamps/scan_replace.sum
	$(call openroad,scan_replace)

$(FLOW)/2_4_pdn.odb: $(FLOW)/2_3_scan_replace.odb $(FLOW)/stamps/pdn.sum
	$(call openroad,pdn)

# placement
$(FLOW)/3_1_global_place.odb: $(FLOW)/2_4_pdn.odb $(FLOW)/stamps/global_place.sum
	$(call openroad,global_place)

$(FLOW)/3_2_spares.odb: $(FLOW)/3_1_global_place.odb $(FLOW)/stamps/spares.sum
	$(call openroad,spares)

$(FLOW)/3_3_scan_stitch.odb: $(FLOW)/3_2_spares.odb $(FLOW)/stamps/scan_stitch.sum
	$(call openroad,scan_stitch)

$(FLOW)/3_4_place.odb: $(FLOW)/3_3_scan_stitch.odb $(FLOW)/stamps/place.sum
	$(call openroad,place)

$(FLOW)/reports/place.png: $(FLOW)/3_4_place.odb flow/scripts/image.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit flow/scripts/image.tcl

# clock tree
$(FLOW)/4_1_cts.odb: $(FLOW)/3_4_place.odb $(FLOW)/stamps/cts.sum
	$(call openroad,cts)

# routing
$(FLOW)/5_1_global_route.odb: $(FLOW)/4_1_cts.odb $(FLOW)/stamps/global_route.sum
	$(call openroad,global_route)

$(FLOW)/5_2_detail_route.odb: $(FLOW)/5_1_global_route.odb $(FLOW)/stamps/detail_route.sum
	$(call openroad,detail_route)

# timing repair on extracted parasitics, in two rounds
$(FLOW)/5_2_detail_route.spef: $(FLOW)/5_2_detail_route.odb $(FLOW)/stamps/extract.sum
	@mkdir -p $(FLOW)/logs
	EXTRACT_STAGE=5_2_detail_route $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(FLOW)/logs/extract.log

$(FLOW)/5_3_route_repair.odb: $(FLOW)/5_2_detail_route.spef $(FLOW)/stamps/route_repair.sum
	@mkdir -p $(FLOW)/logs
	REPAIR_FROM=5_2_detail_route REPAIR_TO=5_3_route_repair /usr/bin/time -f 'route_repair: %e s' \
		$(OPENROAD) flow/scripts/route_repair.tcl 2>&1 | tee $(FLOW)/logs/route_repair.log

# a second round on the first round's wires
$(FLOW)/5_3_route_repair.spef: $(FLOW)/5_3_route_repair.odb $(FLOW)/stamps/extract.sum
	@mkdir -p $(FLOW)/logs
	EXTRACT_STAGE=5_3_route_repair $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(FLOW)/logs/extract_2.log

$(FLOW)/5_4_route_repair.odb: $(FLOW)/5_3_route_repair.spef $(FLOW)/stamps/route_repair.sum
	@mkdir -p $(FLOW)/logs
	REPAIR_FROM=5_3_route_repair REPAIR_TO=5_4_route_repair /usr/bin/time -f 'route_repair_2: %e s' \
		$(OPENROAD) flow/scripts/route_repair.tcl 2>&1 | tee $(FLOW)/logs/route_repair_2.log

# useful skew for the last few registers, on the second round's wires
$(FLOW)/5_4_route_repair.spef: $(FLOW)/5_4_route_repair.odb $(FLOW)/stamps/extract.sum
	@mkdir -p $(FLOW)/logs
	EXTRACT_STAGE=5_4_route_repair $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(FLOW)/logs/extract_3.log

$(FLOW)/5_5_useful_skew.odb: $(FLOW)/5_4_route_repair.spef $(FLOW)/stamps/useful_skew.sum
	$(call openroad,useful_skew)

# capacitance and slew with a margin, on the last round's wires
$(FLOW)/5_5_useful_skew.spef: $(FLOW)/5_5_useful_skew.odb $(FLOW)/stamps/extract.sum
	@mkdir -p $(FLOW)/logs
	EXTRACT_STAGE=5_5_useful_skew $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(FLOW)/logs/extract_4.log

$(FLOW)/5_6_electrical.odb: $(FLOW)/5_5_useful_skew.spef $(FLOW)/stamps/electrical.sum
	$(call openroad,electrical)

# fill and the final database
$(FLOW)/6_1_fill.odb: $(FLOW)/5_6_electrical.odb $(FLOW)/stamps/fill.sum
	$(call openroad,fill)

$(FLOW)/6_final.odb: $(FLOW)/6_1_fill.odb $(FLOW)/stamps/final.sum
	$(call openroad,final)

# Stream the final DEF out with KLayout and merge the cell and SRAM GDS. The
# technology file names its LEFs relative to the DEF's folder, or the GDS
# loses its vias with only a warning.
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Stream one build folder's final DEF, for either revision.
define stream_gds
	@mkdir -p $(1)/objects $(1)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(1)/objects/klayout.lyt --reference-dir $(1) \
		--lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(realpath $(1))/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
		-rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/objects/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log
endef

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb
	$(call stream_gds,$(FLOW))

$(FLOW)/reports/final.png: $(FLOW)/6_final.odb flow/scripts/image.tcl
	IMAGE_ROUTES=1 IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit flow/scripts/image.tcl

# hand-off views
include flow/views.mk

# global route on the placed design, for overflow and wire-based timing
route-estimate: $(FLOW)/3_4_place.odb
	$(call openroad,route_estimate)

# Write the supply feed points that the drop check uses from the grid.
power-sources: $(FLOW)/2_4_pdn.odb
	$(OPENROAD) flow/scripts/power_sources.tcl

# checks
early: $(PLACED)
	signoff run signoff/oru.toml --early $(PLACED)

check-floorplan: $(PLACED)
	CHECK_DB=$(PLACED) $(OPENROAD) signoff/check_floorplan.tcl
	CHECK_DB=$(PLACED) $(OPENROAD) tests/cases/floorplan_faults.tcl

# CI runs the flow through global placement and stitching, then the checks.
ci-flow:
	$(MAKE) --keep-going check-floorplan early check-scan check-faults-scan check-reset-x check-faults-reset \
		PLACED=$(FLOW)/3_3_scan_stitch.odb SCAN_DB=$(FLOW)/3_3_scan_stitch.odb

# the whole sign-off on the final layout, then the own checks, for both
# revisions
signoff: $(FLOW)/6_final.gds
	@status=0; \
	$(MAKE) --keep-going signoff-run check-floorplan check-scan check-faults-scan check-reset-x check-faults-reset \
		PLACED=$(FLOW)/6_final.odb RESET_NETLIST=$(FLOW)/6_final.v || status=1; \
	$(MAKE) revb-signoff || status=1; \
	$(MAKE) --keep-going views revb-views check-views check-faults-views || status=1; \
	exit $$status

# A release run allows nothing open, and compares its figures with the record
# in runs/signoff.csv, which only a run of its own (--record) writes.
SIGNOFF_FLAGS := --release

signoff-run:
	signoff run signoff/oru.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the function checks that CI runs on every landing
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

signoff-function:
	signoff run signoff/oru.toml --only $(SIGNOFF_FUNCTION)

# revision B's patch and bench, on the patched copy
revb-function: revb-src
	signoff run signoff/oru_revb.toml --only lock,design,bench --out build/signoff/oru_revb_function

# every landing: function checks, then the flow through global placement and its checks
ci:
	@passed=0; failed=0; \
	for step in signoff-function revb-function bench-bridge ci-flow; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW)

# revision B, the metal-only fix
include eco/revb.mk
