LANES ?= 6
DESIGN_JSON ?= design.json
SDC ?= constraints/func.sdc
FLOW_DIR ?= build/flow
ROUTE_THREADS ?= 12
GROUTE_ROUNDS ?= 2
# trial setting only: the detailed router's last iteration, counted from 0 as
# its -droute_end_iter counts (1 runs two); empty lets the router run to its
# own end
ROUTE_ITERS ?=
# 1: the timing ECO repairs slew and capacitance by buffers, setup by
# threshold-flavour swaps and hold by buffers, and routes the nets whose
# pins changed or moved (flow/eco.tcl, then flow/eco_route.tcl; on run 12's
# routed database its router pass converged in four iterations, 31 minutes
# on 8 threads, 41 GB); 0: threshold swaps for setup only, nothing routed
# again
ECO_ROUTE ?= 1

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
RTL_INCLUDE := $(shell jq -r '.inc // [] | .[]' $(DESIGN_JSON))

export LANES SDC FLOW_DIR ROUTE_THREADS ROUTE_ITERS ECO_ROUTE GROUTE_ROUNDS
export RTL_FILES RTL_INCLUDE

STAMPS = $(FLOW_DIR)/stamps
OPENROAD = openroad -no_init -exit -threads 4
TIME = /usr/bin/time -f '%e s, %M KB' -o

.PHONY: all synth scan floorplan pdn gplace place stitch cts groute route eco fill final gds signoff scan-shift pin-table clock-insertion clock-insertion-spoiled route-window grid-trial grid-drc-trial ir-estimate density-report picture floorplan-picture gds-picture clean-flow mutant-proofs FORCE
.DELETE_ON_ERROR:
all: gds

synth: $(FLOW_DIR)/synth.v
scan: $(FLOW_DIR)/scan.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
gplace: $(FLOW_DIR)/gplace.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
fill: $(FLOW_DIR)/fill.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# A stage is redone when the hash of its inputs changes, not their dates. Each
# stamp holds that hash and is rewritten only when it differs.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/platform.tcl
SCAN_INPUTS = $(FLOW_DIR)/synth.v flow/scan_swap.tcl flow/liberty.tcl flow/platform.tcl
FLOORPLAN_INPUTS = $(FLOW_DIR)/scan.odb flow/floorplan.tcl flow/grid.tcl flow/platform.tcl
PDN_INPUTS = $(FLOW_DIR)/floorplan.odb flow/pdn.tcl flow/grid.tcl flow/platform.tcl
GPLACE_INPUTS = $(FLOW_DIR)/pdn.odb $(SDC) flow/gplace.tcl flow/slice_place.tcl flow/rc.tcl flow/liberty.tcl flow/platform.tcl
PLACE_INPUTS = $(FLOW_DIR)/gplace.odb $(SDC) flow/place.tcl flow/rc.tcl flow/liberty.tcl flow/platform.tcl
STITCH_INPUTS = $(FLOW_DIR)/place.odb flow/scan_stitch.tcl flow/bands.tcl flow/platform.tcl
CTS_INPUTS = $(FLOW_DIR)/stitch.odb $(SDC) flow/cts.tcl flow/bands.tcl flow/sram_clock.tcl flow/rc.tcl flow/liberty.tcl flow/platform.tcl
GROUTE_INPUTS = $(FLOW_DIR)/cts.odb $(SDC) flow/groute.tcl flow/groute_common.tcl flow/groute_repair.tcl flow/bands.tcl flow/rc.tcl flow/liberty.tcl flow/platform.tcl
ROUTE_INPUTS = $(FLOW_DIR)/groute.odb flow/route.tcl flow/platform.tcl
ECO_INPUTS = $(FLOW_DIR)/route.odb $(SDC) flow/eco_clock.tcl flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl flow/extract.tcl flow/bands.tcl flow/rc.tcl flow/liberty.tcl flow/platform.tcl
FILL_INPUTS = $(FLOW_DIR)/eco.odb flow/fill.tcl flow/platform.tcl
FINAL_INPUTS = $(FLOW_DIR)/fill.odb $(SDC) flow/final.tcl flow/sram_clock.tcl flow/rc.tcl flow/liberty.tcl flow/platform.tcl
GDS_INPUTS = $(FLOW_DIR)/final.odb flow/stream_gds.py

$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no rtl files listed in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES))

$(STAMPS)/scan.sha: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS))

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/pdn.sha: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))

$(STAMPS)/gplace.sha: $(GPLACE_INPUTS) FORCE
	$(call stamp,$(GPLACE_INPUTS))

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(STAMPS)/stitch.sha: $(STITCH_INPUTS) FORCE
	$(call stamp,$(STITCH_INPUTS))

$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(STAMPS)/groute.sha: $(GROUTE_INPUTS) FORCE
	$(call stamp,$(GROUTE_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS) GROUTE_ROUNDS=$(GROUTE_ROUNDS))

$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERS=$(ROUTE_ITERS))

$(STAMPS)/eco.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERS=$(ROUTE_ITERS) ECO_ROUTE=$(ECO_ROUTE))

$(STAMPS)/fill.sha: $(FILL_INPUTS) FORCE
	$(call stamp,$(FILL_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(STAMPS)/gds.sha: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS))

# synthesis on one thread, since abc's runs on several threads can finish in
# any order and map differently
$(FLOW_DIR)/synth.v: $(STAMPS)/synth.sha
	YOSYS_MAX_THREADS=1 $(TIME) $(FLOW_DIR)/synth.time yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	@cat $(FLOW_DIR)/synth_units.rpt

$(FLOW_DIR)/scan.odb: $(STAMPS)/scan.sha
	$(TIME) $(FLOW_DIR)/scan.time $(OPENROAD) -log $(FLOW_DIR)/scan.log flow/scan_swap.tcl

$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(TIME) $(FLOW_DIR)/floorplan.time $(OPENROAD) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/pdn.odb: $(STAMPS)/pdn.sha
	$(TIME) $(FLOW_DIR)/pdn.time $(OPENROAD) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl

$(FLOW_DIR)/gplace.odb: $(STAMPS)/gplace.sha
	$(TIME) $(FLOW_DIR)/gplace.time $(OPENROAD) -log $(FLOW_DIR)/gplace.log flow/gplace.tcl

$(FLOW_DIR)/place.odb: $(STAMPS)/place.sha
	$(TIME) $(FLOW_DIR)/place.time $(OPENROAD) -log $(FLOW_DIR)/place.log flow/place.tcl

$(FLOW_DIR)/stitch.odb: $(STAMPS)/stitch.sha
	$(TIME) $(FLOW_DIR)/stitch.time $(OPENROAD) -log $(FLOW_DIR)/stitch.log flow/scan_stitch.tcl
	@tail -1 $(FLOW_DIR)/scan_chains.rpt

$(FLOW_DIR)/cts.odb: $(STAMPS)/cts.sha
	$(TIME) $(FLOW_DIR)/cts.time $(OPENROAD) -log $(FLOW_DIR)/cts.log flow/cts.tcl

# global route onwards on ROUTE_THREADS threads; the groute stage routes
# globally, then GROUTE_ROUNDS times repairs on that estimate and routes
# globally again
$(FLOW_DIR)/groute.odb: $(STAMPS)/groute.sha
	$(TIME) $(FLOW_DIR)/groute_first.time $(OPENROAD) -log $(FLOW_DIR)/groute_first.log flow/groute.tcl
	in=groute_first; for round in $$(seq 1 $(GROUTE_ROUNDS)); do \
	  out=groute_round$$round; [ $$round = $(GROUTE_ROUNDS) ] && out=groute; \
	  GROUTE_REPAIR_IN=$$in GROUTE_REPAIR_OUT=$$out $(TIME) $(FLOW_DIR)/$$out.time \
	    $(OPENROAD) -log $(FLOW_DIR)/$$out.log flow/groute_repair.tcl || exit 1; in=$$out; done

$(FLOW_DIR)/route.odb: $(STAMPS)/route.sha
	$(TIME) $(FLOW_DIR)/route.time $(OPENROAD) -log $(FLOW_DIR)/route.log flow/route.tcl

# timing ECO on the routed database; passes it through when nothing misses.
# The routing session runs again, up to three times in all, while it leaves
# eco_retry behind (a pin without access point, see flow/eco_route.tcl).
# Clock leaf nets over 55 ps of slew at TT are split in the repair session
# (flow/eco_clock.tcl lists them). After the router pass, a second repair
# round on its extracted parasitics (ECO_PASS=second) mends what the pass
# left and routes again, and a final round of threshold swaps
# (ECO_PASS=final) keeps every wire.
$(FLOW_DIR)/eco.odb: $(STAMPS)/eco.sha
	EXTRACT_DB=$(FLOW_DIR)/route.odb EXTRACT_SPEF=$(FLOW_DIR)/eco_in.spef \
	  $(TIME) $(FLOW_DIR)/eco_extract.time $(OPENROAD) -log $(FLOW_DIR)/eco_extract.log flow/extract.tcl
	$(OPENROAD) -log $(FLOW_DIR)/eco_clock.log flow/eco_clock.tcl
	$(TIME) $(FLOW_DIR)/eco.time $(OPENROAD) -log $(FLOW_DIR)/eco.log flow/eco.tcl
	if [ "$(ECO_ROUTE)" = 0 ]; then \
	  if [ -f $(FLOW_DIR)/eco_swaps.txt ]; then $(OPENROAD) -log $(FLOW_DIR)/eco_apply.log flow/eco_apply.tcl; fi; \
	elif [ -f $(FLOW_DIR)/eco_repaired.odb ]; then \
	  for round in 1 2; do \
	    if [ $$round = 2 ]; then \
	      ECO_PASS=second $(TIME) $(FLOW_DIR)/eco_second.time $(OPENROAD) -log $(FLOW_DIR)/eco_second.log flow/eco.tcl || exit 1; \
	      [ -f $(FLOW_DIR)/eco_repaired.odb ] || break; \
	    fi; \
	    for try in 1 2 3; do \
	      $(TIME) $(FLOW_DIR)/eco_route$$round.time $(OPENROAD) -log $(FLOW_DIR)/eco_route$$round.$$try.log flow/eco_route.tcl && break; \
	      [ -f $(FLOW_DIR)/eco_retry ] || exit 1; \
	    done; \
	    test -f $(FLOW_DIR)/eco.odb || exit 1; \
	  done; \
	  ECO_PASS=final $(OPENROAD) -log $(FLOW_DIR)/eco_clock_final.log flow/eco_clock.tcl || exit 1; \
	  ECO_PASS=final $(TIME) $(FLOW_DIR)/eco_final.time $(OPENROAD) -log $(FLOW_DIR)/eco_final.log flow/eco.tcl || exit 1; \
	  if [ -f $(FLOW_DIR)/eco_swaps_final.txt ]; then \
	    ECO_PASS=final $(OPENROAD) -log $(FLOW_DIR)/eco_apply_final.log flow/eco_apply.tcl || exit 1; fi; \
	fi
	test -f $(FLOW_DIR)/eco.odb
	@cat $(FLOW_DIR)/eco.rpt

$(FLOW_DIR)/fill.odb: $(STAMPS)/fill.sha
	$(TIME) $(FLOW_DIR)/fill.time $(OPENROAD) -log $(FLOW_DIR)/fill.log flow/fill.tcl

$(FLOW_DIR)/final.odb: $(STAMPS)/final.sha
	$(TIME) $(FLOW_DIR)/final.time $(OPENROAD) -log $(FLOW_DIR)/final.log flow/final.tcl

# The LEF files go to the script with absolute paths, and fakeram_256x64 has
# no layout in the platform, so it stays an empty black box.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final.gds: $(STAMPS)/gds.sha
	$(TIME) $(FLOW_DIR)/gds.time klayout -zz -rd def_file=$(FLOW_DIR)/final.def -rd out_file=$@ -rd top=grumium_bf \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
	  -rd "black_boxes=fakeram_256x64" -r flow/stream_gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep -E '^(technology vias|black box|wrote)' $(FLOW_DIR)/gds.log

# flush of every scan chain on the stitched netlist, and once more with a link broken
scan-shift: $(FLOW_DIR)/stitch.odb
	bash tests/flow/scan_shift.sh

# miter of the surviving lane-base mutant against the rtl, then its proof on a
# mutation that does reach a port, which must end in a counterexample
mutant-proofs:
	bash tests/mutants/prove.sh lane_base
	bash tests/mutants/prove.sh lane_base_any; test $$? -eq 1

# the hand-off views of FLOW_DIR's files, which sign-off holds equal to the
# committed ones, then sign-off and beside it the project's own checks and
# the view test, whatever the verdict;
# SIGNOFF_ARGS=--record renews runs/signoff.csv; SIGNOFF_JOBS sets the
# command's parallel jobs. The own checks' and views' output goes to
# FLOW_DIR/own_checks.log; any failure fails the target.
SIGNOFF_JOBS ?= 8
signoff: $(FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory handoff > $(FLOW_DIR)/handoff.log 2>&1 || { tail -20 $(FLOW_DIR)/handoff.log; exit 1; }
	$(MAKE) --no-print-directory own_checks own_views > $(FLOW_DIR)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/grumium_bf.toml -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	wait $$own || { echo "own checks or views failed, see $(FLOW_DIR)/own_checks.log"; status=1; }; \
	tail -40 $(FLOW_DIR)/own_checks.log; \
	exit $$status

# routing trial on a window of the globally routed database, with stacks of
# GRID_COLUMNS cuts from the rails to M9 (empty: as many as fit)
WINDOW ?= 60 60 100 100
GRID_COLUMNS ?= 1
GRID_PITCH ?= 10.8
GRID_WIDTH ?= 1.0
route-window: $(FLOW_DIR)/groute.odb
	mkdir -p $(FLOW_DIR)/window
	WINDOW="$(WINDOW)" GRID_COLUMNS="$(GRID_COLUMNS)" GRID_PITCH="$(GRID_PITCH)" GRID_WIDTH="$(GRID_WIDTH)" WINDOW_DIR=$(FLOW_DIR)/window \
	  openroad -no_init -exit -threads 3 -log $(FLOW_DIR)/window/route.log flow/route_window.tcl
	python3 flow/drc_summary.py $(FLOW_DIR)/window/drc.rpt

# grid trial: the supply grid of the working tree built again on a globally
# routed database (GRID_TRIAL_IN, cells and guides unchanged) and the
# detailed router's first iteration run on it, to count its violations
# against those of the routing stage on the same placement
GRID_TRIAL_IN ?= $(FLOW_DIR)/groute.odb
GRID_TRIAL_DIR ?= $(FLOW_DIR)/grid_trial
grid-trial:
	test -f $(GRID_TRIAL_IN)
	mkdir -p $(GRID_TRIAL_DIR)
	REGRID_IN=$(GRID_TRIAL_IN) REGRID_OUT=$(GRID_TRIAL_DIR)/groute.odb \
	  $(OPENROAD) -log $(GRID_TRIAL_DIR)/regrid.log flow/regrid.tcl
	FLOW_DIR=$(GRID_TRIAL_DIR) ROUTE_ITERS=0 $(TIME) $(GRID_TRIAL_DIR)/route.time \
	  openroad -no_init -exit -threads $(ROUTE_THREADS) -log $(GRID_TRIAL_DIR)/route.log flow/route.tcl
	python3 flow/drc_summary.py $(GRID_TRIAL_DIR)/route_drc.rpt

# grid shape trial: widen_stack_vias applied to a final database
# (WIDEN_IN, FLOW_DIR's by default), streamed to GDS in WIDEN_DIR, and
# sign-off's drc check run on it there; WIDEN_DIR takes links to FLOW_DIR's
# other files
WIDEN_IN ?= $(FLOW_DIR)/final.odb
WIDEN_DIR ?= $(FLOW_DIR)/widen_trial
grid-drc-trial:
	test -f $(WIDEN_IN)
	mkdir -p $(WIDEN_DIR)
	for f in $(abspath $(FLOW_DIR))/*; do case $$(basename $$f) in final.odb|final.def|final.gds|gds.log|gds.time|widen_trial) ;; *) ln -sfn $$f $(WIDEN_DIR)/;; esac; done
	WIDEN_IN=$(WIDEN_IN) WIDEN_DIR=$(WIDEN_DIR) openroad -no_init -exit -threads 1 -log $(WIDEN_DIR)/widen.log flow/widen_trial.tcl
	klayout -zz -rd def_file=$(WIDEN_DIR)/final.def -rd out_file=$(WIDEN_DIR)/final.gds -rd top=grumium_bf \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
	  -rd "black_boxes=fakeram_256x64" -r flow/stream_gds.py > $(WIDEN_DIR)/gds.log 2>&1 || { tail -20 $(WIDEN_DIR)/gds.log; exit 1; }
	signoff run signoff/grumium_bf.toml --only drc -D flow=$(WIDEN_DIR) --out $(WIDEN_DIR)/signoff -j 4

# the flow's own estimate of the supply drop (IR_DB, the placed database by default)
IR_DB ?= $(FLOW_DIR)/place.odb
IR_SOURCE ?= FULL
IR_OUT ?= $(FLOW_DIR)/ir
ir-estimate:
	IR_DB=$(IR_DB) IR_SOURCE=$(IR_SOURCE) IR_OUT=$(IR_OUT) openroad -no_init -exit -threads 2 flow/ir_estimate.tcl

# cell density of each lane band and of 20 um bins (DENSITY_DB, the placed
# database by default), written beside it as .density
DENSITY_DB ?= $(FLOW_DIR)/place.odb
density-report:
	DENSITY_DB=$(DENSITY_DB) DENSITY_OUT=$(basename $(DENSITY_DB)).density openroad -no_init -exit -threads 1 flow/density_report.tcl > /dev/null
	@cat $(basename $(DENSITY_DB)).density

# layout picture of the placed database (runs/ keeps the one of each recorded run)
picture: $(FLOW_DIR)/place.odb
	PICTURE_DB=$(FLOW_DIR)/place.odb PICTURE_BOXES=$(FLOW_DIR)/boxes.txt $(OPENROAD) flow/picture_dump.tcl
	python3 flow/picture.py $(FLOW_DIR)/boxes.txt $(FLOW_DIR)/place.png

# floorplan picture for the README: cells coloured by unit, lane bands, SRAMs
# and the signal wires drawn faint, from FLOORPLAN_PICTURE_DB (a placed
# database can be given, and is drawn without wires)
FLOORPLAN_PICTURE_DB ?= $(FLOW_DIR)/final.odb
floorplan-picture:
	mkdir -p $(FLOW_DIR)
	PICTURE_DB=$(FLOORPLAN_PICTURE_DB) PICTURE_BOXES=$(FLOW_DIR)/floorplan_boxes.txt \
	  openroad -no_init -exit -threads 1 flow/floorplan_picture_dump.tcl
	$(PYTHON_EXE) flow/floorplan_picture.py $(FLOW_DIR)/floorplan_boxes.txt $(FLOW_DIR)/floorplan.png \
	  $(notdir $(FLOORPLAN_PICTURE_DB))

# layout picture of the streamed GDS (Python with the klayout module): the
# signal metals M2 to M7 and their vias, in the platform's colours; the rails,
# straps and fill would cover them
PYTHON_EXE ?= python3
PICTURE_LAYERS ?= 20/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0
gds-picture:
	$(PYTHON_EXE) flow/gds_picture.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png --width 2400 \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --only $(PICTURE_LAYERS)

clean-flow:
	rm -rf $(FLOW_DIR)

include ci.mk
include checks.mk

# pin table of the integration reference, from a database whose pins are
# placed (the floorplan stage onwards)
PIN_DB ?= $(FLOW_DIR)/pdn.odb
PIN_STAGE ?= $(PIN_DB)
pin-table:
	test -f $(PIN_DB)
	PIN_DB=$(PIN_DB) PIN_STAGE="$(PIN_STAGE)" PIN_TABLE=doc/pin_table.rst \
	  openroad -no_init -exit -threads 1 -log $(dir $(PIN_DB))pin_table.log flow/pin_table.tcl

# clock insertion delay of clk and cfg_clk at the register and SRAM clock
# pins, one session a corner; without CLOCK_SPEF it is the placement estimate
CLOCK_DB ?= $(FLOW_DIR)/final.odb
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DB)).spef)
clock-insertion:
	test -f $(CLOCK_DB)
	for corner in SS FF; do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    CLOCK_OUT=$(basename $(CLOCK_DB))_insertion_$$corner.rpt \
	    openroad -no_init -exit -threads 2 -log $(basename $(CLOCK_DB))_insertion_$$corner.log flow/clock_insertion.tcl || exit 1; \
	done
	@cat $(basename $(CLOCK_DB))_insertion_SS.rpt $(basename $(CLOCK_DB))_insertion_FF.rpt

# the report on a tree database, and its failure when the clk port is cut from the tree
clock-insertion-spoiled:
	CLOCK_DB=$(FLOW_DIR)/cts.odb bash tests/flow/test_clock_insertion.sh
