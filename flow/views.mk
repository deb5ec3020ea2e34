# Hand-off views

# Every view comes from the final database in $(FLOW), so FLOW=$(REVB_FLOW)
# builds revision B's. The SPEF and timing model of each sign-off corner are
# the slow corner on maximum wires, typical on nominal ones and fast on
# minimum ones.
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func bist shift
HANDOFF_SDC := flow/constraints/handoff
SPEF_slow := 6_final_slow
SPEF_typ := 6_final
SPEF_fast := 6_final_fast

VIEW_FILES := $(addprefix $(VIEWS)/,oru.gds oru.lef oru.v) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/oru_$(corner).spef $(VIEWS)/oru_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/oru_$(mode).sdc)

.PHONY: views check-views check-faults-views check-handoff-sdc handoff-reference

views: $(VIEW_FILES)

# layout, netlist and parasitics, as the final stage wrote them
$(VIEWS)/oru.gds: $(FLOW)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/oru.v: $(FLOW)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW)/6_final.v $@

$(VIEWS)/oru_%.spef: $(FLOW)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW)/$(SPEF_$*).spef $@

# constraints by mode
$(VIEWS)/oru_%.sdc: $(HANDOFF_SDC)/oru_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# abstract, and a timing model of each corner in its own session
$(VIEWS)/oru.lef: $(FLOW)/6_final.odb flow/scripts/views.tcl
	@mkdir -p $(FLOW)/logs
	VIEW=abstract $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(FLOW)/logs/views_abstract.log

$(VIEWS)/oru_%.lib: $(FLOW)/6_final.odb $(VIEWS)/oru_%.spef $(HANDOFF_SDC)/oru_func.sdc flow/scripts/views.tcl
	@mkdir -p $(FLOW)/logs
	VIEW=$* VIEW_SDC=$(HANDOFF_SDC)/oru_func.sdc $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(FLOW)/logs/views_$*.log

# checks
# Read both revisions' views as chip integration does, and compare them with
# each other and with their sign-off runs. FLOW stays revision A's here.
CHECK_VIEWS = VIEWS_A=$(VIEWS) VIEWS_B=$(REVB_FLOW)/views \
	SIGNOFF_A=build/signoff/oru/report.json SIGNOFF_B=build/signoff/oru_revb/report.json \
	CHECK_THREADS=$(VIEW_CHECK_THREADS) tclsh flow/scripts/check_views.tcl
VIEW_CHECK_THREADS := 3

check-views:
	$(CHECK_VIEWS) files abstract model netlist same

# hand-off against project constraints, on revision A
check-handoff-sdc:
	$(CHECK_VIEWS) sdc

# fault cases, each of which must fail
check-faults-views:
	VIEWS_A=$(VIEWS) tclsh tests/cases/views_faults.tcl

# the register nearest each clock's mean arrival at each corner, which the
# hand-off SDCs name as their reference
handoff-reference: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/oru_$(corner).spef)
	@for corner in $(VIEW_CORNERS); do \
	  VIEW=$$corner $(OPENROAD) flow/scripts/handoff_reference.tcl | grep "^$$corner " || exit 1; \
	done
