# Project checks beyond sign-off

SHELL := /bin/bash

CHECKS := xprop layout scan-shift clock flat-timing edge-hop idle-power mesh-ports
CHECK_LOGS := build/checks/logs
CASES := tests/cases

.PHONY: checks check-cases check-block-views $(addprefix check-,$(CHECKS))

# The flow's own check: every view of the hardened block that the tile's stages read is built before them
check-block-views:
	scripts/block_views

check-xprop:
	scripts/xprop_sim

check-layout:
	scripts/layout_targets

check-scan-shift:
	scripts/scan_shift_sim

check-clock:
	scripts/clock_report

check-flat-timing:
	scripts/flat_timing

check-edge-hop:
	scripts/edge_hop

check-idle-power:
	scripts/idle_power_ratio

check-mesh-ports:
	scripts/mesh_ports

# Run every check, keep its log, and count the results
checks:
	@mkdir -p $(CHECK_LOGS); passed=0; failed=0; failures=""; \
	for check in $(CHECKS); do \
	  echo "=== check-$$check"; \
	  if set -o pipefail; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check 2>&1 | tee $(CHECK_LOGS)/$$check.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run each check on its bad input, which it must reject
check-cases:
	@mkdir -p $(CHECK_LOGS); rejected=0; accepted=0; \
	expect_failure() { \
	  name=$$1; shift; \
	  echo "=== $$name: $$*"; \
	  if "$$@" > $(CHECK_LOGS)/case-$$name.log 2>&1; then \
	    accepted=$$((accepted + 1)); echo "--- $$name accepted a bad input, see $(CHECK_LOGS)/case-$$name.log"; \
	  else \
	    rejected=$$((rejected + 1)); grep -h "MISS\|FAIL" $(CHECK_LOGS)/case-$$name.log | sed 's/^/    /'; \
	  fi; \
	}; \
	expect_failure scan-shift scripts/scan_shift_sim --netlist $(CASES)/scan_shift/netlist.v --top scan_case \
	  --description $(CASES)/scan_shift/scan_chains.json; \
	expect_failure xprop scripts/xprop_sim --top xprop_case --files $(CASES)/xprop/xprop_case.sv; \
	expect_failure layout-tile scripts/layout_targets dpc_tile --database $(CASES)/layout/layout_case.def \
	  --before $(CASES)/layout/layout_case_before.def; \
	expect_failure layout-cluster scripts/layout_targets dpc_cluster --database $(CASES)/layout/layout_case.def \
	  --floorplan $(CASES)/layout/layout_case.def; \
	expect_failure layout-scan scripts/layout_targets dpc_tile --database $(CASES)/layout/scan_tile.def \
	  --lef $(CASES)/layout/scan_cluster.lef --cluster $(CASES)/layout/scan_cluster.def; \
	expect_failure clock scripts/clock_report dpc_cluster --database $(CASES)/clock/clock_case.def \
	  --sdc $(CASES)/clock/clock_case.sdc; \
	expect_failure flat-timing scripts/flat_timing --modes func --corners SS \
	  --tile $(CASES)/flat_timing/tile.v $(CASES)/flat_timing/tile.spef \
	  --cluster $(CASES)/flat_timing/cluster.v $(CASES)/flat_timing/cluster.spef --sdc $(CASES)/flat_timing/case.sdc; \
	expect_failure edge-hop scripts/edge_hop --cases east --corners SS \
	  --tile $(CASES)/edge_hop/tile.v $(CASES)/edge_hop/tile.spef --abstract $(CASES)/edge_hop/tile.CORNER.lib; \
	expect_failure idle-power scripts/idle_power_ratio --power $(CASES)/power/idle.json $(CASES)/power/workload.json; \
	expect_failure mesh-ports scripts/mesh_ports --tile $(CASES)/mesh_ports/tile.v --cluster $(CASES)/mesh_ports/cluster.v \
	  --database $(CASES)/mesh_ports/tile.def --lef $(CASES)/mesh_ports/cluster.lef --sdc $(CASES)/mesh_ports/case.sdc; \
	expect_failure block-views scripts/block_views --settings $(CASES)/block_views/dpc_tile.tcl; \
	echo "$$rejected bad inputs rejected, $$accepted accepted"; \
	test $$accepted -eq 0
