# Own scan and reset checks

CHECK_FLOW := $(or $(FLOW),build/flow)
SCAN_DB ?= $(CHECK_FLOW)/6_final.odb
RESET_NETLIST ?= $(CHECK_FLOW)/1_synth.v

.PHONY: check-scan check-reset-x check-faults-scan check-faults-reset

# shift through every chain
check-scan:
	CHECK_DB=$(SCAN_DB) tclsh signoff/check_scan_shift.tcl

# four-state run from reset
check-reset-x:
	CHECK_NETLIST=$(RESET_NETLIST) tclsh signoff/check_reset_x.tcl

# fault cases, each of which must fail
check-faults-scan:
	CHECK_DB=$(SCAN_DB) openroad -no_init -no_splash -exit -threads 1 tests/cases/scan_shift_faults.tcl

check-faults-reset:
	CHECK_NETLIST=$(RESET_NETLIST) tclsh tests/cases/reset_x_faults.tcl

# The DRC deck's extra part (the kit's maximal rule set, latch-up included),
# run unchanged in 4 x 4 overlapping windows with a border of 40 um, on the GDS
# that sign-off's DRC reads (written by the sign-off run of each revision, with
# the kit's SRAMs as abstracts), in about 25 minutes, where the flat run of
# signoff/oru_deck.toml takes about 5 hours on this die.
DECK_GDS ?= build/signoff/oru/drc/checked.gds
DECK_TILES_OUT ?= build/deck_tiles/oru

.PHONY: deck-tiles revb-deck-tiles check-faults-deck-tiles

deck-tiles:
	$(PYTHON_EXE) signoff/check_deck_tiles.py $(DECK_GDS) oru $(DECK_TILES_OUT) 4 4 40 $(THREADS)

revb-deck-tiles:
	$(MAKE) --no-print-directory deck-tiles DECK_GDS=build/signoff/oru_revb/drc/checked.gds \
		DECK_TILES_OUT=build/deck_tiles/oru_revb

# fault cases, on a few small windows of the same GDS
check-faults-deck-tiles:
	$(PYTHON_EXE) tests/cases/deck_tiles_faults.py $(DECK_GDS) build/deck_tiles/faults
