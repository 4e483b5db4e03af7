# Implementation flow

LEVEL ?= dpc_cluster
THREADS ?= 4

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

RTL_dpc_cluster = $(sort $(wildcard rtl/common/*.sv rtl/cluster/*.sv))
RTL_dpc_tile = $(sort $(wildcard rtl/common/*.sv rtl/cluster/*.sv rtl/top/*.sv))
BLOCKS_dpc_cluster =
# The cluster's views that the tile's stages read: its LEF and its Liberty at every corner that the
# tile's settings list, since the ECO stage times clock slew at the typical corner
BLOCKS_dpc_tile = build/dpc_cluster/dpc_cluster.lef \
  $(foreach corner,slow typical fast,build/dpc_cluster/dpc_cluster.$(corner).lib)

# Thread counts of the recorded layout of each level. The placer and the detailed router share their
# work among threads, and their results are not known to be the same at another count, so a layout
# is known to repeat only at the counts that made it. THREADS= or ROUTE_THREADS= on the command line
# still sets them.
build/dpc_cluster/%: THREADS = 8
build/dpc_cluster/%: ROUTE_THREADS = 10
build/dpc_tile/%: THREADS = 10
build/dpc_tile/%: ROUTE_THREADS = 14

SETTINGS = flow/flow.mk flow/platform.tcl flow/settings/$$*.tcl
OPENROAD_SCRIPTS = flow/load.tcl constraints/$$*.func.sdc
FLOOR_SCRIPTS = flow/floorplan.py flow/floorplan.tcl flow/session.py flow/pins.py flow/macros.py flow/scan.py \
  flow/pdn.tcl
RUN = LEVEL=$* BUILD_DIR=build/$* THREADS=$(THREADS)
OPENROAD = openroad -no_init -threads $(THREADS)

.PHONY: synth floorplan global ci-place check-floorplan FORCE
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

synth: build/$(LEVEL)/synth.v
floorplan: build/$(LEVEL)/floorplan.odb
global: build/$(LEVEL)/global.odb

FORCE:

# Stamp a stage with the hash of its inputs, and touch the stamp only when they change
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $@ changed"; fi
endef

# Synthesis
build/%/synth.hash: $$(RTL_$$*) flow/synth.tcl $(SETTINGS) FORCE
	$(stamp)

build/%/synth.v: build/%/synth.hash
	$(RUN) RTL_FILES="$(RTL_$*)" yosys -c flow/synth.tcl -q -l build/$*/synth.log
	@tail -n 6 build/$*/synth_stat.txt

# Floorplan, pins, macros, scan flops, taps and power grid
build/%/floorplan.hash: build/%/synth.v $$(BLOCKS_$$*) $(FLOOR_SCRIPTS) $(OPENROAD_SCRIPTS) $(SETTINGS) FORCE
	$(stamp)

build/%/floorplan.odb: build/%/floorplan.hash
	$(RUN) $(OPENROAD) -python -exit flow/floorplan.py 2>&1 | tee build/$*/floorplan.log

# Global placement
build/%/global.hash: build/%/floorplan.odb $$(BLOCKS_$$*) flow/place.tcl flow/rc.tcl $(OPENROAD_SCRIPTS) $(SETTINGS) FORCE
	$(stamp)

build/%/global.odb: build/%/global.hash
	$(RUN) $(OPENROAD) -exit flow/place.tcl 2>&1 | tee build/$*/global.log

# Checks that CI holds the cluster to, through global placement
ci-place: build/dpc_cluster/global.odb
	LEVEL=dpc_cluster BUILD_DIR=build/dpc_cluster THREADS=$(THREADS) MODE=func \
	  $(OPENROAD) -exit flow/check_global.tcl 2>&1 | tee build/dpc_cluster/check_func.log
	LEVEL=dpc_cluster BUILD_DIR=build/dpc_cluster THREADS=$(THREADS) MODE=shift \
	  $(OPENROAD) -exit flow/check_global.tcl 2>&1 | tee build/dpc_cluster/check_shift.log

# Floorplan and scan targets on the globally placed level
check-floorplan: build/$(LEVEL)/global.odb
	LEVEL=$(LEVEL) $(OPENROAD) -python -exit scripts/check_floorplan.py \
	  build/$(LEVEL)/floorplan.odb build/$(LEVEL)/global.odb 2>&1 | tee build/$(LEVEL)/check_floorplan.log

include flow/backend.mk
