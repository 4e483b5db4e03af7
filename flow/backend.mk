# Back end: scan chains to GDS

ROUTE_THREADS ?= 10
CORNERS = slow fast
PYTHON_EXE ?= python3

GDS_BLOCKS_dpc_cluster =
GDS_BLOCKS_dpc_tile = build/dpc_cluster/final.gds

BACK_SETTINGS = $(SETTINGS) flow/backend.mk flow/backend.tcl flow/settings/$$*.backend.tcl
BACK_SCRIPTS = $(OPENROAD_SCRIPTS) flow/rc.tcl
REPORT_SCRIPTS = flow/clock_report.tcl

.PHONY: scan place cts grt route eco final gds picture abstract

scan: build/$(LEVEL)/scan.odb
place: build/$(LEVEL)/place.odb
cts: build/$(LEVEL)/cts.odb
grt: build/$(LEVEL)/grt.odb
route: build/$(LEVEL)/route.odb
eco: build/$(LEVEL)/eco.odb
final: build/$(LEVEL)/final.odb
gds: build/$(LEVEL)/final.gds
picture: runs/$(LEVEL).png
abstract: build/dpc_cluster/dpc_cluster.lef $(foreach corner,slow typical fast,build/dpc_cluster/dpc_cluster.$(corner).lib)

# Scan chains, stitched by location
build/%/scan.hash: build/%/global.odb $$(BLOCKS_$$*) flow/stitch.py flow/session.py $(BACK_SCRIPTS) $(BACK_SETTINGS) FORCE
	$(stamp)

build/%/scan.odb: build/%/scan.hash
	$(RUN) $(OPENROAD) -python -exit flow/stitch.py 2>&1 | tee build/$*/scan.log

build/%/scan_chains.json: build/%/scan.odb
	@test -f $@

# Repair and detailed placement
build/%/place.hash: build/%/scan.odb $$(BLOCKS_$$*) flow/detail_place.tcl $(BACK_SCRIPTS) $(BACK_SETTINGS) FORCE
	$(stamp)

build/%/place.odb: build/%/place.hash
	$(RUN) $(OPENROAD) -exit flow/detail_place.tcl 2>&1 | tee build/$*/place.log

# Clock tree, and repair at both corners
build/%/cts.hash: build/%/place.odb $$(BLOCKS_$$*) flow/cts.tcl $(BACK_SCRIPTS) $(REPORT_SCRIPTS) $(BACK_SETTINGS) FORCE
	$(stamp)

build/%/cts.odb: build/%/cts.hash
	$(RUN) CORNERS="$(CORNERS)" $(OPENROAD) -exit flow/cts.tcl 2>&1 | tee build/$*/cts.log

# Global route, repair and fill
build/%/grt.hash: build/%/cts.odb $$(BLOCKS_$$*) flow/global_route.tcl $(BACK_SCRIPTS) $(REPORT_SCRIPTS) $(BACK_SETTINGS) FORCE
	$(stamp)

build/%/grt.odb: build/%/grt.hash
	$(RUN) CORNERS="$(CORNERS)" $(OPENROAD) -exit flow/global_route.tcl 2>&1 | tee build/$*/grt.log

# Detailed route
build/%/route.hash: build/%/grt.odb $$(BLOCKS_$$*) flow/detail_route.tcl $(BACK_SCRIPTS) $(BACK_SETTINGS) FORCE
	$(stamp)

build/%/route.odb: build/%/route.hash
	LEVEL=$* BUILD_DIR=build/$* THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl 2>&1 | tee build/$*/route.log

# Post-route ECO: repair on extracted parasitics, then route what changed
build/%/eco.hash: build/%/route.odb $$(BLOCKS_$$*) flow/eco.tcl $$(wildcard flow/settings/$$*.eco.tcl) $(BACK_SCRIPTS) \
    $(BACK_SETTINGS) FORCE
	$(stamp)

build/%/eco.odb: build/%/eco.hash
	LEVEL=$* BUILD_DIR=build/$* THREADS=$(ROUTE_THREADS) CORNERS="$(CORNERS)" \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit flow/eco.tcl 2>&1 | tee build/$*/eco.log

# Final database, netlist, DEF and extracted timing
build/%/final.hash: build/%/eco.odb $$(BLOCKS_$$*) flow/final.tcl $(BACK_SCRIPTS) $(REPORT_SCRIPTS) $(BACK_SETTINGS) FORCE
	$(stamp)

build/%/final.odb: build/%/final.hash
	$(RUN) CORNERS="$(CORNERS)" $(OPENROAD) -exit flow/final.tcl 2>&1 | tee build/$*/final.log

build/%/final.v build/%/final.def build/%/final.spef: build/%/final.odb
	@test -f $@

# GDS from the platform's layer map, the LEFs where they lie and each block's own stream
build/%/final.gds: build/%/final.def $$(GDS_BLOCKS_$$*) flow/gds.py $(BACK_SETTINGS)
	$(PYTHON_EXE) flow/gds.py --level $* --def build/$*/final.def --blocks $(GDS_BLOCKS_$*) --out $@.new \
	  2>&1 | tee build/$*/gds.log
	mv $@.new $@

# Small picture of the routed level for the run records
runs/%.png: build/%/final.gds flow/picture.py
	$(PYTHON_EXE) flow/picture.py --gds $< --out $@

# Cluster views for the tile, one corner per session. ABSTRACT_SOURCE=grt writes early views from the
# globally routed cluster, and ABSTRACT_SOURCE=cts or place from the one with its tree or the placed one,
# for a tile run ahead of the cluster's routing; sign-off uses the final ones.
ABSTRACT_SOURCE ?= final
ABSTRACT_INPUTS_final = build/dpc_cluster/final.odb build/dpc_cluster/final.spef
ABSTRACT_INPUTS_grt = build/dpc_cluster/grt.odb
ABSTRACT_INPUTS_cts = build/dpc_cluster/cts.odb
ABSTRACT_INPUTS_place = build/dpc_cluster/place.odb
build/dpc_cluster/abstract.hash: $(ABSTRACT_INPUTS_$(ABSTRACT_SOURCE)) flow/abstract.tcl \
    flow/load.tcl flow/rc.tcl constraints/dpc_cluster.func.sdc flow/flow.mk flow/backend.mk flow/platform.tcl \
    flow/settings/dpc_cluster.tcl FORCE
	$(stamp)

build/dpc_cluster/dpc_cluster.lef: build/dpc_cluster/abstract.hash
	LEVEL=dpc_cluster BUILD_DIR=build/dpc_cluster THREADS=$(THREADS) CORNER=slow VIEW=lef ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	  $(OPENROAD) -exit flow/abstract.tcl 2>&1 | tee build/dpc_cluster/abstract_lef.log

build/dpc_cluster/dpc_cluster.%.lib: build/dpc_cluster/abstract.hash
	LEVEL=dpc_cluster BUILD_DIR=build/dpc_cluster THREADS=$(THREADS) CORNER=$* VIEW=lib ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	  $(OPENROAD) -exit flow/abstract.tcl 2>&1 | tee build/dpc_cluster/abstract_$*.log
