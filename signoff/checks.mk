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

# sequential equivalence of the calendar against a reference commit, and its
# fault cases
EQUIV_REF ?= HEAD
.PHONY: check-equiv check-faults-equiv
check-equiv:
	tclsh tests/equiv/equiv.tcl $(EQUIV_REF) oru_calendar

check-faults-equiv:
	tclsh tests/cases/equiv_faults.tcl
