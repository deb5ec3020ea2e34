# ORU flow settings

ORU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# design
export DESIGN_NAME = oru
export DESIGN_NICKNAME = oru
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(ORU_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ORU_ROOT)/flow/constraints/oru.sdc

# kit views
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Synthesis maps against the slow corner, where timing is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# Each unit below is mapped by ABC in a run of its own, and flow/scripts/flatten.tcl
# then joins them into one flat netlist with flat synthesis's register names. In
# one flat mapping run, ABC recovers area on every path up to the delay of the
# deepest cone in the whole block, so a change in one unit remapped the others:
# with the slice RTL unchanged, run l5 placed 0.5 ns worse than run l4 on slice 3's
# expected_q loop once the calendar changed. Mapped unit by unit, the same RTL
# placed at -0.002 ns with ideal clocks against -1.240 ns (run m1 against l5), for
# 4.4% more cell area after buffer removal, since equal registers of two units are
# no longer merged and no logic is optimised across a unit's edge. Keeping only the
# calendar and the slices gave -0.538 ns after global placement against -0.218 ns.
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_MODULES = oru_calendar$$oru.u_calendar oru_slice$$oru.u_slice0 oru_slice$$oru.u_slice1 \
	oru_slice$$oru.u_slice2 oru_slice$$oru.u_slice3 oru_matcher$$oru.u_matcher oru_regs$$oru.u_regs \
	oru_ingress$$oru.u_ingress oru_release$$oru.u_release oru_ahb$$oru.u_ahb oru_bist$$oru.u_bist
# Synthesis keeps every state register in the encoding that the RTL gives it
# (no FSM recoding), so that each flop of the netlist is a register bit of the
# RTL. The sign-off comparison with the RTL finds each register's partner by
# name, revision B's metal fix finds the register unit's EXECUTE decode by
# structure, and functional mode's case values on the BIST controller's state
# flops hold the RTL's STATE_OFF (all bits zero) bit for bit. With the
# recoding, revision B's comparison with the RTL on run p2 left the recoded
# calendar and slice 3 state machines without partners.
export SYNTH_ARGS = -nofsm
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS = 1
