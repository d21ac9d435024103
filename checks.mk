OWN_DB ?= $(FLOW_DIR)/final.odb
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_WORK ?= $(FLOW_DIR)/handoff_work
HANDOFF_GDS ?= $(FLOW_DIR)/final.gds
TIME ?= /usr/bin/time -f '%e s, %M KB' -o
OWN_SPEF ?= $(wildcard $(FLOW_DIR)/final.spef)
VIEWS = openroad -no_init -exit -threads 2
VIEWS_SPEF ?= $(wildcard $(FLOW_DIR)/final.spef)

.PHONY: own_checks own_xprop own_slices own_slvt own_idle_power own_utilization own_spoiled views handoff own_views own_views_spoiled

own_checks: own_xprop own_slices own_slvt own_idle_power own_utilization

# four-state run after reset, on the rtl, the synthesized netlist and the final database
own_xprop:
	bash tests/signoff_own/xprop.sh rtl
	bash tests/signoff_own/xprop.sh $(FLOW_DIR)/synth.v
	bash tests/signoff_own/xprop.sh $(OWN_DB)

# lane slice registers in their bands and in bit order, after routing
own_slices:
	CHECK_DB=$(OWN_DB) openroad -no_init -exit flow/slice_report.tcl

own_slvt:
	bash tests/signoff_own/slvt_share.sh $(OWN_DB)

own_idle_power:
	bash tests/signoff_own/idle_power.sh $(OWN_DB) $(OWN_SPEF)

# standard cells and macros over the core, beside the placed database's figure
own_utilization:
	OWN_DB=$(OWN_DB) openroad -no_init -exit -threads 1 tests/signoff_own/utilization.tcl

# each check fails on a spoiled input
own_spoiled:
	CHECK_DB=$(OWN_DB) bash tests/flow/test_own_slvt.sh
	NETLIST=$(FLOW_DIR)/synth.v bash tests/flow/test_own_xprop.sh
	POWER_DESIGN=$(OWN_DB) bash tests/flow/test_own_idle_power.sh
	! OWN_DB=$(FLOW_DIR)/missing.odb openroad -no_init -exit -threads 1 tests/signoff_own/utilization.tcl

# hand-off views of the final database, all in HANDOFF_DIR: the GDS, the
# abstract LEF, the netlist, the SPEF (routed database only), the SDC of each
# mode, then one session for each timing corner's Liberty model, written from
# a copy of the func SDC without set_driving_cell that the session derives in
# HANDOFF_WORK. `views` is the same target. For a trial on a database with no
# GDS beside it, HANDOFF_GDS= leaves the GDS out.
handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	VIEWS_DB=$(OWN_DB) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_WORK=$(HANDOFF_WORK) VIEWS_SPEF=$(VIEWS_SPEF) \
	  $(TIME) $(HANDOFF_WORK)/layout.time $(VIEWS) -log $(HANDOFF_WORK)/views.log flow/views.tcl
	VIEWS_DB=$(OWN_DB) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_WORK=$(HANDOFF_WORK) VIEWS_MODE=shift=constraints/shift.sdc \
	  $(TIME) $(HANDOFF_WORK)/shift.time $(VIEWS) -log $(HANDOFF_WORK)/views_shift.log flow/views.tcl
	VIEWS_DB=$(OWN_DB) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_WORK=$(HANDOFF_WORK) VIEWS_CORNER=SS \
	  $(TIME) $(HANDOFF_WORK)/ss.time $(VIEWS) -log $(HANDOFF_WORK)/views_ss.log flow/views.tcl
	VIEWS_DB=$(OWN_DB) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_WORK=$(HANDOFF_WORK) VIEWS_CORNER=FF \
	  $(TIME) $(HANDOFF_WORK)/ff.time $(VIEWS) -log $(HANDOFF_WORK)/views_ff.log flow/views.tcl
	if [ -n "$(HANDOFF_GDS)" ]; then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/grumium_bf.gds || exit 1; \
	  else echo "handoff: HANDOFF_GDS empty, no GDS in $(HANDOFF_DIR)"; fi
	@ls $(HANDOFF_DIR)

views: handoff

# the top-level owner's reading of the hand-off views (outline, pins on their
# planned edges and layers, Liberty arcs, FF faster than SS)
own_views:
	python3 tests/signoff_own/view_check.py $(HANDOFF_DIR)

# the view test fails on spoiled copies
own_views_spoiled:
	VIEWS_GOOD=$(HANDOFF_DIR) bash tests/flow/test_own_views.sh
