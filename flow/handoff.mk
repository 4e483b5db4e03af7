# Hand-off views and sign-off

HANDOFF_DIR = build/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
TILE_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dpc_tile.$(mode).$(corner).lib))
TILE_VIEWS = $(HANDOFF_DIR)/dpc_tile.lef $(TILE_LIBS)
LEVEL_VIEWS = $(foreach level,dpc_tile dpc_cluster,$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level).$(mode).sdc))

.PHONY: handoff views check-handoff-bad signoff

# Run a view's command and say how long it took
timed = start=$$(date +%s); $(1) && echo "handoff: wrote $@ in $$(( $$(date +%s) - start )) s"

# Fail a Liberty view that lacks the clock pin's insertion, which chip integration balances against
has_insertion = grep -q "timing_type : max_clock_tree_path" $(1) && grep -q "timing_type : min_clock_tree_path" $(1) || \
  { echo "handoff: $(1) gives no min_clock_tree_path and max_clock_tree_path"; false; }

# Tile views from the final database, one mode and corner per session
build/dpc_tile/views.hash: build/dpc_tile/final.odb build/dpc_tile/final.spef $(BLOCKS_dpc_tile) \
    flow/abstract.tcl flow/load.tcl flow/rc.tcl $(foreach mode,$(HANDOFF_MODES),constraints/dpc_tile.$(mode).sdc) \
    flow/flow.mk flow/platform.tcl flow/settings/dpc_tile.tcl FORCE
	$(stamp)

$(HANDOFF_DIR)/dpc_tile.lef: build/dpc_tile/views.hash
	@mkdir -p $(@D)
	$(call timed,LEVEL=dpc_tile BUILD_DIR=build/dpc_tile THREADS=$(THREADS) CORNER=slow VIEW=lef VIEW_FILE=$@ \
	  $(OPENROAD) -exit flow/abstract.tcl 2>&1 | tee build/dpc_tile/views_lef.log)

$(TILE_LIBS): $(HANDOFF_DIR)/dpc_tile.%.lib: build/dpc_tile/views.hash
	@mkdir -p $(@D)
	$(call timed,LEVEL=dpc_tile BUILD_DIR=build/dpc_tile THREADS=$(THREADS) MODE=$(basename $*) \
	  CORNER=$(patsubst .%,%,$(suffix $*)) VIEW=lib VIEW_FILE=$@ \
	  $(OPENROAD) -exit flow/abstract.tcl 2>&1 | tee build/dpc_tile/views_$*.log)
	@$(call has_insertion,$@)

# The tile's stream as the flow writes it, with the clusters' own stream merged in
$(HANDOFF_DIR)/dpc_tile.gds: build/dpc_tile/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Netlists and constraints of both levels
$(HANDOFF_DIR)/%.v: build/%/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Copy one SPEF per level. The ASAP7 platform has a single extraction rules file with one density
# model, and sign-off extracts with it at SS, TT and FF alike, so the same parasitics serve every corner.
$(HANDOFF_DIR)/%.spef: build/%/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Keep the clock report when it misses a target, because the hand-off goes on from the best routed tile,
# but fail when it stopped before measuring both levels
$(HANDOFF_DIR)/clock_report.txt: build/dpc_tile/final.odb build/dpc_tile/final.spef build/dpc_cluster/final.odb \
    build/dpc_cluster/final.spef $(BLOCKS_dpc_tile) scripts/clock_report scripts/clock_report.tcl \
    constraints/dpc_tile.func.sdc constraints/dpc_cluster.func.sdc
	@mkdir -p $(@D)
	start=$$(date +%s); scripts/clock_report 2>&1 | tee $@.new; \
	  echo "handoff: ran the clock report in $$(( $$(date +%s) - start )) s"
	@grep -Eq "^clock_report: (PASS|FAIL) \(" $@.new && ! grep -q "nothing was measured" $@.new || \
	  { echo "handoff: the clock report stopped before measuring, see $@.new"; false; }
	@mv $@.new $@
	@grep -q "^clock_report: PASS" $@ || echo "handoff: the clock report misses targets, see $@"

handoff: $(HANDOFF_DIR)/dpc_tile.gds $(TILE_VIEWS) $(LEVEL_VIEWS) $(HANDOFF_DIR)/clock_report.txt
	@echo "handoff: $(words $^) views in $(HANDOFF_DIR)"

# Copy the tile's LEF and Liberty to the committed views, which sign-off compares with the rebuilt ones
views: $(TILE_VIEWS)
	mkdir -p views
	cp $^ views

# Show the insertion test failing on a view with its clock tree paths removed
check-handoff-bad: $(HANDOFF_DIR)/dpc_tile.func.slow.lib
	mkdir -p build/checks
	grep -v clock_tree_path $< > build/checks/no_insertion.lib
	if $(call has_insertion,build/checks/no_insertion.lib); then \
	  echo "check-handoff-bad: the test passed a view without insertion"; false; \
	else \
	  echo "check-handoff-bad: the test failed, as it must"; \
	fi

# Sign off the cluster, then the tile that reads it as a hardened block, then run the project's own
# checks, which read both sign-off runs' parasitics. Each result is kept, and the target fails if any
# failed. Only the checks' line calls make, so that make -n runs no sign-off. The tile's views are
# built first, since sign-off compares them with the committed ones.
STATUS_DIR = build/signoff-status

signoff: build/dpc_cluster/final.gds build/dpc_tile/final.gds $(BLOCKS_dpc_tile) $(TILE_VIEWS)
	mkdir -p $(STATUS_DIR)
	signoff run signoff/dpc_cluster.toml; echo $$? > $(STATUS_DIR)/dpc_cluster
	signoff run signoff/dpc_tile.toml; echo $$? > $(STATUS_DIR)/dpc_tile
	$(MAKE) --no-print-directory checks; echo $$? > $(STATUS_DIR)/checks
	test "$$(cat $(STATUS_DIR)/dpc_cluster $(STATUS_DIR)/dpc_tile $(STATUS_DIR)/checks | tr -d '\n')" = 000
