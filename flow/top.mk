# TOP LEVEL
TOP_BUILD = build/atu
TOP_THREADS = 12

# Every RTL file but the partition's own, which enters as its abstract.
TOP_RTL = $(filter-out rtl/atu_partition.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC = $(filter-out flow/constraints/atu_partition%,$(sort $(wildcard flow/constraints/atu_*.sdc)))

# The partition's abstract comes from its placed database until a routed one exists.
TOP_ABSTRACT_SOURCE ?= build/atu_partition/place/3_place.odb
TOP_ABSTRACT_DIR = $(TOP_BUILD)/abstract
TOP_ABSTRACT = $(TOP_ABSTRACT_DIR)/atu_partition.lef $(TOP_ABSTRACT_DIR)/atu_partition_slow.lib \
	$(TOP_ABSTRACT_DIR)/atu_partition_typical.lib $(TOP_ABSTRACT_DIR)/atu_partition_fast.lib

# A command-line value replaces the platform's list, so the list is given whole. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(TOP_BUILD)/synth \
	LOG_DIR=$(CURDIR)/$(TOP_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/objects \
	TOP_RTL="$(TOP_RTL)" \
	TOP_ABSTRACT_DIR=$(CURDIR)/$(TOP_ABSTRACT_DIR) \
	NUM_CORES=$(TOP_THREADS) \
	CORNER=WC \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	DONT_USE_CELLS="$(TOP_DONT_USE)" QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(TOP_THREADS)

.PHONY: top-abstract top-synth top-floorplan top-place check-top-floorplan check-top-floorplan-bad top-force

top-abstract: $(TOP_ABSTRACT)
top-synth: $(TOP_BUILD)/synth/1_synth.odb
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb

# PARTITION ABSTRACT
# TOP_VIEWS names the partition's routed views, and TOP_PARTITION_GDS its layout. They are copied here together,
# so that a later partition run does not change the top's inputs under a running stage. They are no make
# prerequisites, because a top run must never start the partition's own stages. Without TOP_VIEWS, the abstract
# is written from TOP_ABSTRACT_SOURCE.
TOP_VIEWS ?=
TOP_PARTITION_GDS ?= build/atu_partition/final/6_final.gds
ifneq ($(TOP_VIEWS),)
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,atu_partition.lef $(foreach corner,slow typical fast,atu_partition_$(corner).lib \
	atu_partition_$(corner)_latency.txt))

$(TOP_BUILD)/stamps/views: top-force
	scripts/stamp.sh $@ $(TOP_VIEW_FILES) $(TOP_PARTITION_GDS)

$(TOP_ABSTRACT_DIR)/atu_partition.gds: $(TOP_BUILD)/stamps/views
	mkdir -p $(TOP_ABSTRACT_DIR)
	cp $(TOP_PARTITION_GDS) $@

$(TOP_ABSTRACT_DIR)/atu_partition%: $(TOP_BUILD)/stamps/views
	mkdir -p $(TOP_ABSTRACT_DIR)
	cp $(TOP_VIEWS)/atu_partition$* $@
else
# One session for each view, because a session with several corners gives every view the slow timing.
$(TOP_BUILD)/stamps/abstract: $(TOP_ABSTRACT_SOURCE) top-force
	scripts/stamp.sh $@ $(TOP_ABSTRACT_SOURCE) flow/top/abstract.tcl

$(TOP_ABSTRACT_DIR)/atu_partition.lef: $(TOP_BUILD)/stamps/abstract
	mkdir -p $(TOP_BUILD)/logs
	ABSTRACT_VIEW=lef PARTITION_ODB=$(TOP_ABSTRACT_SOURCE) ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/abstract_lef.log flow/top/abstract.tcl

$(TOP_ABSTRACT_DIR)/atu_partition_%.lib: $(TOP_BUILD)/stamps/abstract
	mkdir -p $(TOP_BUILD)/logs
	ABSTRACT_VIEW=$* PARTITION_ODB=$(TOP_ABSTRACT_SOURCE) ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/abstract_$*.log flow/top/abstract.tcl
endif

# SYNTHESIS
$(TOP_BUILD)/stamps/synth: $(TOP_ABSTRACT) top-force
	scripts/stamp.sh $@ $(TOP_RTL) flow/top/config.mk $(TOP_SDC) $(TOP_ABSTRACT)

# ORFS decides by dates, so its results are cleared whenever the inputs' content has changed.
$(TOP_BUILD)/synth/1_synth.odb: $(TOP_BUILD)/stamps/synth
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ORFS) synth
	cp $(TOP_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/synth/1_synth.v

# OWN STAGES
# Each stage reruns when the previous database or one of its scripts or constraints changes content.
$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/synth/1_synth.odb top-force
	scripts/stamp.sh $@ $< flow/top/floorplan.tcl

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/stamps/pdn: $(TOP_BUILD)/floorplan.odb top-force
	scripts/stamp.sh $@ $< flow/top/pdn.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/pdn.log flow/top/pdn.tcl

$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/pdn.odb top-force
	scripts/stamp.sh $@ $< flow/top/place.tcl flow/top/layers.tcl $(TOP_SDC) $(TOP_ABSTRACT_DIR)/atu_partition_slow.lib

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/stamps/place
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/place.log flow/top/place.tcl

top-force:

# FLOORPLAN CHECK
check-top-floorplan: $(TOP_BUILD)/place.odb
	PLACED_ODB=$< openroad -exit -no_init scripts/check_top_floorplan.tcl

# The same check on a copy with one north-row partition turned back to R0 must fail.
check-top-floorplan-bad: $(TOP_BUILD)/place.odb
	PLACED_ODB=$< BAD_ODB=$(TOP_BUILD)/turned_partition.odb openroad -exit -no_init tests/cases/top_floorplan_turned_partition.tcl
	! PLACED_ODB=$(TOP_BUILD)/turned_partition.odb openroad -exit -no_init scripts/check_top_floorplan.tcl

# BACK END
# The back end needs the routed partition's views and layout, so it runs with TOP_VIEWS set.

.PHONY: top-scan top-cts top-route top-final

top-scan: $(TOP_BUILD)/scan.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route/5_route.odb
top-final: $(TOP_BUILD)/final/6_final.gds

$(TOP_BUILD)/stamps/scan: $(TOP_BUILD)/place.odb top-force
	scripts/stamp.sh $@ $< flow/top/scan.tcl flow/top/layers.tcl

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/stamps/scan
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/scan.log flow/top/scan.tcl

# The tree balances the top's registers against the partitions' own clock latency, which comes with the views.
TOP_LATENCY = $(foreach corner,slow fast,$(TOP_ABSTRACT_DIR)/atu_partition_$(corner)_latency.txt)

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/scan.odb $(TOP_LATENCY) top-force
	scripts/stamp.sh $@ $< flow/top/cts.tcl flow/top/leaf_split.tcl flow/top/names.tcl flow/top/corners.tcl flow/top/layers.tcl $(TOP_SDC) $(TOP_ABSTRACT) $(TOP_LATENCY)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stamps/cts
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/cts.log flow/top/cts.tcl

# Hold repair under the shift constraints, in a session of its own.
$(TOP_BUILD)/stamps/shift_hold: $(TOP_BUILD)/cts.odb top-force
	scripts/stamp.sh $@ $< flow/top/shift_hold.tcl flow/top/names.tcl flow/top/corners.tcl $(TOP_SDC)

$(TOP_BUILD)/route/5_0_shift_hold.odb: $(TOP_BUILD)/stamps/shift_hold
	mkdir -p $(@D)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/shift_hold.log flow/top/shift_hold.tcl

# Global routing and its repair end on a database of their own, so that detailed routing can start again
# from it.
$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/route/5_0_shift_hold.odb top-force
	scripts/stamp.sh $@ $< flow/top/route.tcl flow/top/leaf_split.tcl flow/top/layers.tcl flow/top/route_setup.tcl flow/top/corners.tcl

$(TOP_BUILD)/route/5_1_global.odb: $(TOP_BUILD)/stamps/route
	mkdir -p $(@D)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/route.log flow/top/route.tcl

$(TOP_BUILD)/stamps/detail_route: $(TOP_BUILD)/route/5_1_global.odb top-force
	scripts/stamp.sh $@ $< flow/top/detail_route.tcl flow/top/names.tcl flow/top/layers.tcl flow/top/route_setup.tcl flow/top/corners.tcl

$(TOP_BUILD)/route/5_route.odb: $(TOP_BUILD)/stamps/detail_route
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/detail_route.log flow/top/detail_route.tcl

# The ECO (threshold-voltage swaps for setup on the extracted route, with no new routing) runs on the detailed
# route in a session of its own, and the final stage takes its database.
.PHONY: top-eco
top-eco: $(TOP_BUILD)/route/5_2_eco.odb

$(TOP_BUILD)/stamps/eco: $(TOP_BUILD)/route/5_route.odb top-force
	scripts/stamp.sh $@ $< flow/top/eco.tcl flow/top/port_skew.tcl flow/top/layers.tcl flow/top/route_setup.tcl \
	  flow/top/corners.tcl $(TOP_SDC)

$(TOP_BUILD)/route/5_2_eco.odb: $(TOP_BUILD)/stamps/eco
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco.log flow/top/eco.tcl

# The clock ECO (port registers moved to a nearby leaf, with an ECO route of the nets they leave and join) runs
# on the swapped database, and the final stage takes its database.
.PHONY: top-clock-eco
top-clock-eco: $(TOP_BUILD)/route/5_3_clock_eco.odb

$(TOP_BUILD)/stamps/clock_eco: $(TOP_BUILD)/route/5_2_eco.odb top-force
	scripts/stamp.sh $@ $< $(TOP_BUILD)/route/5_route.spef flow/top/clock_eco.tcl flow/top/port_skew.tcl \
	  flow/top/layers.tcl flow/top/route_setup.tcl flow/top/corners.tcl $(TOP_SDC)

$(TOP_BUILD)/route/5_3_clock_eco.odb: $(TOP_BUILD)/stamps/clock_eco
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/clock_eco.log flow/top/clock_eco.tcl

$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/route/5_3_clock_eco.odb top-force
	scripts/stamp.sh $@ $< flow/top/final.tcl flow/top/names.tcl flow/top/corners.tcl

$(TOP_BUILD)/final/6_final.odb: $(TOP_BUILD)/stamps/final
	mkdir -p $(@D)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/final.log flow/top/final.tcl

# Picture of the final layout, supplies hidden, for the README and the run records.
.PHONY: top-picture
top-picture: $(TOP_BUILD)/reports/final.png

$(TOP_BUILD)/reports/final.png: $(TOP_BUILD)/final/6_final.odb flow/top/picture.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/picture.log flow/top/picture.tcl

# The partition enters the stream as its own layout, read after the kit's cells. The technology's LEF paths count
# from the DEF's folder.
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_ABSTRACT_DIR)/atu_partition.lef
TOP_GDS = $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(TOP_ABSTRACT_DIR)/atu_partition.gds

$(TOP_BUILD)/final/6_final.gds: $(TOP_BUILD)/final/6_final.odb $(TOP_ABSTRACT_DIR)/atu_partition.gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/final/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)/final
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=atu -rd in_def=$(TOP_BUILD)/final/6_final.def \
	  -rd in_files="$(TOP_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own, because with several corners loaded the fast view gets
# the slow delays. Each mode's SDC is written back by the timer after it has read the mode's constraints.
TOP_VIEW_DIR = $(TOP_BUILD)/views
TOP_HANDOFF = $(TOP_VIEW_DIR)/atu.lef $(foreach corner,slow typical fast,$(TOP_VIEW_DIR)/atu_$(corner).lib) \
	$(foreach mode,func shift mbist,$(TOP_VIEW_DIR)/atu_$(mode).sdc)

top-final: $(TOP_HANDOFF)

$(TOP_BUILD)/stamps/handoff: $(TOP_BUILD)/final/6_final.odb top-force
	scripts/stamp.sh $@ $< $(TOP_BUILD)/final/6_final.spef flow/top/views.tcl flow/top/views.sdc flow/top/corners.tcl \
	  $(TOP_SDC) $(TOP_ABSTRACT)

$(TOP_VIEW_DIR)/atu.lef: $(TOP_BUILD)/stamps/handoff
	VIEW=lef TOP_VIEW_DIR=$(TOP_VIEW_DIR) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views_lef.log flow/top/views.tcl

$(TOP_VIEW_DIR)/atu_%.lib: $(TOP_BUILD)/stamps/handoff
	VIEW=$* TOP_VIEW_DIR=$(TOP_VIEW_DIR) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views_$*.log flow/top/views.tcl

$(TOP_VIEW_DIR)/atu_%.sdc: $(TOP_BUILD)/stamps/handoff
	VIEW=$* TOP_VIEW_DIR=$(TOP_VIEW_DIR) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views_$*.log flow/top/views.tcl
