# Hand-off views and sign-off

HANDOFF_DIR = build/handoff
TILE_VIEWS = build/dpc_tile/dpc_tile.lef $(foreach corner,slow typical fast,build/dpc_tile/dpc_tile.$(corner).lib)

.PHONY: handoff signoff

# Tile views for chip integration, one corner per session
build/dpc_tile/views.hash: build/dpc_tile/final.odb build/dpc_tile/final.spef $(BLOCKS_dpc_tile) flow/abstract.tcl \
    flow/load.tcl flow/rc.tcl constraints/dpc_tile.func.sdc flow/flow.mk flow/platform.tcl flow/settings/dpc_tile.tcl FORCE
	$(stamp)

build/dpc_tile/dpc_tile.lef: build/dpc_tile/views.hash
	LEVEL=dpc_tile BUILD_DIR=build/dpc_tile THREADS=$(THREADS) CORNER=slow VIEW=lef \
	  $(OPENROAD) -exit flow/abstract.tcl 2>&1 | tee build/dpc_tile/abstract_lef.log

build/dpc_tile/dpc_tile.%.lib: build/dpc_tile/views.hash
	LEVEL=dpc_tile BUILD_DIR=build/dpc_tile THREADS=$(THREADS) CORNER=$* VIEW=lib \
	  $(OPENROAD) -exit flow/abstract.tcl 2>&1 | tee build/dpc_tile/abstract_$*.log

# GDS, views, netlists and parasitics of both levels, the constraints and the clock report
handoff: build/dpc_tile/final.gds $(TILE_VIEWS) build/dpc_tile/final.v build/dpc_tile/final.spef \
    build/dpc_cluster/final.v build/dpc_cluster/final.spef
	mkdir -p $(HANDOFF_DIR)
	cp build/dpc_tile/final.gds $(HANDOFF_DIR)/dpc_tile.gds
	cp $(TILE_VIEWS) $(HANDOFF_DIR)
	for level in dpc_tile dpc_cluster; do \
	  cp build/$$level/final.v $(HANDOFF_DIR)/$$level.v; \
	  cp build/$$level/final.spef $(HANDOFF_DIR)/$$level.spef; \
	done
	cp constraints/dpc_tile.func.sdc constraints/dpc_tile.shift.sdc $(HANDOFF_DIR)
	scripts/clock_report | tee $(HANDOFF_DIR)/clock_report.txt

# Sign off the cluster, then the tile that reads it as a hardened block, then run the project's own
# checks, which read both sign-off runs' parasitics. Each result is kept, and the target fails if any
# failed. Only the checks' line calls make, so that make -n runs no sign-off.
STATUS_DIR = build/signoff-status

signoff: build/dpc_cluster/final.gds build/dpc_tile/final.gds $(BLOCKS_dpc_tile) build/dpc_cluster/dpc_cluster.typical.lib
	mkdir -p $(STATUS_DIR)
	signoff run signoff/dpc_cluster.toml; echo $$? > $(STATUS_DIR)/dpc_cluster
	signoff run signoff/dpc_tile.toml; echo $$? > $(STATUS_DIR)/dpc_tile
	$(MAKE) --no-print-directory checks; echo $$? > $(STATUS_DIR)/checks
	test "$$(cat $(STATUS_DIR)/dpc_cluster $(STATUS_DIR)/dpc_tile $(STATUS_DIR)/checks | tr -d '\n')" = 000
