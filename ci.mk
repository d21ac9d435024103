CI_THREADS ?= 8
CI_CORES ?= 4
CI_LOGS ?= build/ci

# Every flow stage up to stitching sets four threads in its own script, and
# synthesis runs on one (the Makefile sets YOSYS_MAX_THREADS).
CI_FLOW := synth scan floorplan pdn gplace place stitch
CI_FLOW_THREADS := 4

# step:threads:steps it needs, in the order in which they are started
CI_PLAN := \
  synth:1 \
  scan:$(CI_FLOW_THREADS):synth \
  floorplan:$(CI_FLOW_THREADS):scan \
  pdn:$(CI_FLOW_THREADS):floorplan \
  gplace:$(CI_FLOW_THREADS):pdn \
  place:$(CI_FLOW_THREADS):gplace \
  stitch:$(CI_FLOW_THREADS):place \
  function:$(CI_CORES) \
  model:1 \
  own_xprop:1:synth \
  floorplan_spoiled:1:scan \
  early:$(CI_CORES):gplace \
  slices:1:gplace \
  slices_spoiled:1:gplace \
  scan_shift:2:stitch \
  pin_table_spoiled:1:pdn \
  own_slvt:2:stitch \
  targets:1:stitch \
  targets_spoiled:1:stitch

CI_STEPS := $(foreach entry,$(CI_PLAN),$(firstword $(subst :, ,$(entry))))

.PHONY: ci $(addprefix ci_,$(CI_STEPS))

# side by side within CI_THREADS, each step's output in CI_LOGS/STEP.log
ci:
	MAKE="$(MAKE)" bash .ci/schedule $(CI_THREADS) $(CI_LOGS) $(CI_PLAN)

# one stage each, so that the checks on a stage's database start as soon as it is written
$(addprefix ci_,$(CI_FLOW)): ci_%:
	$(MAKE) --no-print-directory $*

ci_model:
	python3 -m pytest -q model

# a partial run keeps its own folder, so the full run's reports stay
ci_function:
	signoff run signoff/grumium_bf.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/grumium_bf.ci

ci_early:
	signoff run signoff/grumium_bf.toml --early build/flow/gplace.odb -j $(CI_CORES)

# every target on the stitched database, the chains included; a failing item
# passes only while it is listed in flow/target_misses.txt
ci_targets:
	CHECK_DB=build/flow/stitch.odb CHAINS_STITCHED=1 bash flow/check_targets_listed.sh

ci_slices:
	openroad -no_init -exit flow/slice_report.tcl

ci_targets_spoiled:
	bash tests/flow/test_check_targets.sh

ci_slices_spoiled:
	bash tests/flow/test_slice_report.sh

# the frozen-outline guard of the floorplan stage, on the scan netlist and a grown one
ci_floorplan_spoiled:
	bash tests/flow/test_floorplan_guard.sh

# the pin table on the grid database, and its failure on a pin moved into the die
ci_pin_table_spoiled:
	PIN_DB=build/flow/pdn.odb bash tests/flow/test_pin_table.sh

# every chain flushed on the stitched netlist, and once with a link broken
ci_scan_shift:
	$(MAKE) --no-print-directory scan-shift

# The spoiled-input test runs the synthesized netlist's four-state check as its
# first case, with the same pass rule, so the netlist is not simulated twice.
ci_own_xprop:
	bash tests/signoff_own/xprop.sh rtl
	NETLIST=build/flow/synth.v bash tests/flow/test_own_xprop.sh

ci_own_slvt:
	bash tests/signoff_own/slvt_share.sh build/flow/stitch.odb
	CHECK_DB=build/flow/stitch.odb bash tests/flow/test_own_slvt.sh
