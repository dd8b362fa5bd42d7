# Cluster flow: synthesis with the ways as black boxes, bank views,
# floorplan, scan, placement, clock tree, routing, fill and stream-out

FLOW_HOME ?= /opt/orfs/flow
CLUSTER_DIR := build/cluster
CLUSTER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cluster.json"))["files"]))')
CLUSTER_SDC ?= sdc/cluster.sdc
CLUSTER_COMMON := flow/common/procs.tcl flow/cluster/setup.tcl flow/cluster/procs.tcl $(CLUSTER_SDC) /opt/signoff/sdc.tcl

# The ways' working views come from the bank's routed database and its
# parasitics, written by the cluster's own view step: an abstract that
# leaves M5 to the top's floorplan (the global router halves M6 over a
# macro's own M5 obstruction) and one Liberty file per corner. For a trial
# of the top from a placed bank, give CLUSTER_BANK_DB=build/bank/3_place.odb
# and an empty CLUSTER_BANK_SPEF. Sign-off times the top with the bank's
# hand-off views. The views hash the database but do not depend on it as a
# target, so that a cluster run never rebuilds the bank in its own folder.
CLUSTER_BANK_DB ?= build/bank/final.odb
CLUSTER_BANK_SPEF ?= build/bank/final
CLUSTER_BANK_VIEWS ?= $(CLUSTER_DIR)/bank_views
CLUSTER_VIEW_FILES := $(addprefix $(CLUSTER_BANK_VIEWS)/,llc_bank.lef llc_bank_slow.lib llc_bank_typical.lib llc_bank_fast.lib)

# The bank's own views are hashed but never made from here, so that a
# cluster run cannot start the bank's flow
ifeq ($(CLUSTER_BANK_VIEWS),build/bank/views)
CLUSTER_VIEW_DEPS :=
else
CLUSTER_VIEW_DEPS := $(CLUSTER_VIEW_FILES)
endif

THREADS ?= 4
CLUSTER_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_BLOCK=cluster BUILD_DIR=$(CLUSTER_DIR) \
  BANK_VIEWS=$(CLUSTER_BANK_VIEWS) CLUSTER_SDC=$(CLUSTER_SDC) THREADS=$(THREADS)

# Placement and routing save their pictures and heat maps in the same
# session, which needs the GUI and a display of 24-bit depth
CLUSTER_XVFB := xvfb-run -a -s "-screen 0 1920x1080x24"
CLUSTER_OPENROAD := openroad -no_init -no_splash -exit
CLUSTER_OPENROAD_GUI := $(CLUSTER_XVFB) openroad -no_init -no_splash -gui -exit

.PHONY: cluster cluster-synth cluster-views cluster-floorplan cluster-scan cluster-place cluster-cts cluster-grt cluster-clean FORCE

cluster: cluster-gds
cluster-synth: $(CLUSTER_DIR)/1_synth.v
cluster-views: $(CLUSTER_VIEW_FILES)
cluster-floorplan: $(CLUSTER_DIR)/2_floorplan.odb
cluster-scan: $(CLUSTER_DIR)/2_scan.odb
cluster-place: $(CLUSTER_DIR)/3_place.odb
cluster-cts: $(CLUSTER_DIR)/5_cts.odb
cluster-grt: $(CLUSTER_DIR)/4_grt.odb

cluster-clean:
	rm -rf $(CLUSTER_DIR)

FORCE:

# Rewrite a stage's stamp only when the hash of its inputs changes, so that
# the stage reruns on changed content and not on a newer date
define cluster_stamp
	@mkdir -p $(@D)
	@hash=$$( { sha256sum $(1) || echo missing; echo '$(2)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $@; echo "cluster $(@F): inputs changed"; fi
endef

# Run one stage with its log and time. Its old outputs go first, so that a
# failed stage leaves nothing for a later stage to read.
define cluster_stage
	@mkdir -p $(CLUSTER_DIR)/logs $(CLUSTER_DIR)/reports
	@rm -f $@
	@echo "cluster $(1): started $$(date +%T)"
	@start=$$(date +%s); \
	if ! $(CLUSTER_ENV) $(2) > $(CLUSTER_DIR)/logs/$(1).log 2>&1 || [ ! -f $@ ]; then \
	  tail -n 30 $(CLUSTER_DIR)/logs/$(1).log; rm -f $@; echo "cluster $(1): FAILED"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(CLUSTER_DIR)/logs/$(1).time; \
	echo "cluster $(1): done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
$(CLUSTER_DIR)/stamps/synth: FORCE
	$(call cluster_stamp,$(CLUSTER_RTL) flow/cluster/synth.tcl flow/cluster/synth_summary.tcl flow/cluster/setup.tcl,$(CLUSTER_RTL))

$(CLUSTER_DIR)/1_synth.v: $(CLUSTER_DIR)/stamps/synth
	$(call cluster_stage,1_synth,RTL_FILES="$(CLUSTER_RTL)" yosys -q -c flow/cluster/synth.tcl)

# Provisional bank views from the bank's placed database: the abstract, and
# the Liberty of each corner in a session of its own
$(CLUSTER_DIR)/stamps/views: FORCE
	$(call cluster_stamp,$(CLUSTER_BANK_DB) $(if $(CLUSTER_BANK_SPEF),$(addprefix $(CLUSTER_BANK_SPEF)_,slow.spef typical.spef fast.spef)) \
	  sdc/bank.sdc /opt/signoff/sdc.tcl flow/cluster/bank_views.tcl)

$(CLUSTER_DIR)/bank_views/llc_bank.lef: $(CLUSTER_DIR)/stamps/views
	$(call cluster_stage,views_lef,BANK_DB=$(CLUSTER_BANK_DB) BANK_VIEW=lef $(CLUSTER_OPENROAD) flow/cluster/bank_views.tcl)

$(CLUSTER_DIR)/bank_views/llc_bank_%.lib: $(CLUSTER_DIR)/stamps/views
	$(call cluster_stage,views_$*,BANK_DB=$(CLUSTER_BANK_DB) BANK_SPEF=$(CLUSTER_BANK_SPEF) BANK_VIEW=$* $(CLUSTER_OPENROAD) flow/cluster/bank_views.tcl)

# Floorplan, ways, regions, pins and power grid
$(CLUSTER_DIR)/stamps/floorplan: $(CLUSTER_DIR)/1_synth.v $(CLUSTER_VIEW_DEPS) FORCE
	$(call cluster_stamp,$(CLUSTER_DIR)/1_synth.v $(CLUSTER_VIEW_FILES) $(CLUSTER_COMMON) \
	  flow/cluster/floorplan.tcl flow/cluster/power_rows.tcl flow/cluster/pins.tcl flow/cluster/power.tcl flow/cluster/regions.tcl)

$(CLUSTER_DIR)/2_floorplan.odb: $(CLUSTER_DIR)/stamps/floorplan
	$(call cluster_stage,2_floorplan,$(CLUSTER_OPENROAD) flow/cluster/floorplan.tcl)

# Scan flops and clock gate test enables
$(CLUSTER_DIR)/stamps/scan: $(CLUSTER_DIR)/2_floorplan.odb FORCE
	$(call cluster_stamp,$< $(CLUSTER_COMMON) flow/common/scan.tcl)

$(CLUSTER_DIR)/2_scan.odb: $(CLUSTER_DIR)/stamps/scan
	$(call cluster_stage,2_scan,$(CLUSTER_OPENROAD) flow/common/scan.tcl)

# Placement, with the spine's regions set first and the top's scan chains
# stitched after global placement
$(CLUSTER_DIR)/stamps/place: $(CLUSTER_DIR)/2_scan.odb FORCE
	$(call cluster_stamp,$< $(CLUSTER_COMMON) flow/cluster/place.tcl flow/cluster/spine_regions.tcl flow/cluster/scan_chains.tcl)

$(CLUSTER_DIR)/3_place.odb: $(CLUSTER_DIR)/stamps/place
	$(call cluster_stage,3_place,$(CLUSTER_OPENROAD_GUI) flow/cluster/place.tcl)

# Clock tree, with the ways' clock pins early by their insertion delay, and
# setup and hold repair
$(CLUSTER_DIR)/stamps/cts: $(CLUSTER_DIR)/3_place.odb FORCE
	$(call cluster_stamp,$< $(CLUSTER_COMMON) $(CLUSTER_VIEW_FILES) flow/cluster/cts.tcl)

$(CLUSTER_DIR)/5_cts.odb: $(CLUSTER_DIR)/stamps/cts
	$(call cluster_stage,5_cts,$(CLUSTER_OPENROAD) flow/cluster/cts.tcl)

# Trial global routing from the placement, without a tree or repair, to
# judge the placement
$(CLUSTER_DIR)/stamps/grt: $(CLUSTER_DIR)/3_place.odb FORCE
	$(call cluster_stamp,$< $(CLUSTER_COMMON) flow/cluster/grt.tcl)

$(CLUSTER_DIR)/4_grt.odb: $(CLUSTER_DIR)/stamps/grt
	$(call cluster_stage,4_grt,$(CLUSTER_OPENROAD_GUI) flow/cluster/grt.tcl)

.PHONY: cluster-route cluster-repair cluster-final cluster-gds

cluster-route: $(CLUSTER_DIR)/6_route.odb
cluster-repair: $(CLUSTER_DIR)/6_repair.odb
cluster-final: $(CLUSTER_DIR)/final.odb
cluster-gds: $(CLUSTER_DIR)/final.gds

# Global routing from the clock tree, with repair
$(CLUSTER_DIR)/stamps/route_global: $(CLUSTER_DIR)/5_cts.odb FORCE
	$(call cluster_stamp,$< $(CLUSTER_COMMON) $(CLUSTER_VIEW_FILES) flow/cluster/route_global.tcl)

$(CLUSTER_DIR)/6_grt.odb: $(CLUSTER_DIR)/stamps/route_global
	$(call cluster_stage,6_grt,$(CLUSTER_OPENROAD_GUI) flow/cluster/route_global.tcl)

# Detailed routing, which stops unless global routing left no overflow and
# nearly met setup
$(CLUSTER_DIR)/stamps/route: $(CLUSTER_DIR)/6_grt.odb FORCE
	$(call cluster_stamp,$< $(CLUSTER_COMMON) $(CLUSTER_VIEW_FILES) flow/cluster/route_detail.tcl)

$(CLUSTER_DIR)/6_route.odb: $(CLUSTER_DIR)/stamps/route
	$(call cluster_stage,6_route,$(CLUSTER_OPENROAD) flow/cluster/route_detail.tcl)

# Repair ECO on the routed top: parasitics of the route in a session of
# their own, then transition repair and hold cells at the failing pins,
# placed on free sites and routed
$(CLUSTER_DIR)/stamps/route_repair: $(CLUSTER_DIR)/6_route.odb FORCE
	$(call cluster_stamp,$< $(CLUSTER_COMMON) $(CLUSTER_VIEW_FILES) flow/cluster/route_extract.tcl flow/cluster/route_repair.tcl flow/cluster/route_repair_run)

$(CLUSTER_DIR)/6_repair.odb: $(CLUSTER_DIR)/stamps/route_repair
	$(call cluster_stage,6_repair,flow/cluster/route_repair_run)

# Fill, final database, DEF, netlist and parasitics
$(CLUSTER_DIR)/stamps/final: $(CLUSTER_DIR)/6_repair.odb FORCE
	$(call cluster_stamp,$< $(CLUSTER_COMMON) $(CLUSTER_VIEW_FILES) flow/cluster/final.tcl flow/cluster/eco.tcl flow/cluster/clock_balance.tcl \
	  flow/common/eco_vt.tcl flow/common/eco_apply.tcl)

$(CLUSTER_DIR)/final.odb: $(CLUSTER_DIR)/stamps/final
	$(call cluster_stage,final,$(CLUSTER_XVFB) $(CLUSTER_OPENROAD) flow/cluster/final.tcl)

# GDS with the ways' layout merged. Like the views, the ways' GDS is hashed
# but is no target here, so that a cluster run never rebuilds the bank.
CLUSTER_BANK_GDS ?= build/bank/final.gds

$(CLUSTER_DIR)/stamps/gds: $(CLUSTER_DIR)/final.odb FORCE
	$(call cluster_stamp,$< $(CLUSTER_BANK_GDS) $(CLUSTER_BANK_VIEWS)/llc_bank.lef flow/cluster/stream.sh)

$(CLUSTER_DIR)/final.gds: $(CLUSTER_DIR)/stamps/gds
	$(call cluster_stage,gds,BANK_LEF=$(CLUSTER_BANK_VIEWS)/llc_bank.lef BANK_GDS=$(CLUSTER_BANK_GDS) flow/cluster/stream.sh)
