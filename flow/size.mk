# ORU cell count by unit

SIZE_DIR ?= build/size
SIZE_DB ?= build/flow/6_final.odb
SIZE_RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: size size-final

size: $(SIZE_DIR)/units.txt size-final

# Synthesize with every unit kept, mapped as the flow maps.
$(SIZE_DIR)/1_synth.v: $(SIZE_RTL) flow/config.mk flow/constraints/oru.sdc
	@mkdir -p $(SIZE_DIR)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(SIZE_DIR)/synth NUM_CORES=2 VERILOG_FILES="$(abspath $(SIZE_RTL))" \
		SYNTH_HIERARCHICAL=1 do-yosys-canonicalize do-yosys 2>&1 | tee $(SIZE_DIR)/synth.log
	cp $(SIZE_DIR)/synth/results/ihp-sg13g2/oru/base/1_2_yosys.v $@

$(SIZE_DIR)/units.txt: $(SIZE_DIR)/1_synth.v flow/scripts/size.tcl
	SIZE_NETLIST=$< SIZE_REPORT=$@ yosys -q -c flow/scripts/size.tcl

# The final database is read as it stands, and never rebuilt from here.
size-final: flow/scripts/size_final.tcl
	@test -f $(SIZE_DB) || { echo "size: no final database $(SIZE_DB)"; exit 1; }
	@mkdir -p $(SIZE_DIR)
	SIZE_DB=$(SIZE_DB) openroad -no_init -no_splash -exit -threads 2 flow/scripts/size_final.tcl \
		2>&1 | tee $(SIZE_DIR)/final.txt
