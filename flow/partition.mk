# HARDENED PARTITION
PARTITION_BUILD = build/atu_partition
PARTITION_THREADS = 6

# Every RTL file except those of the top level.
PARTITION_TOP_ONLY = atu.sv atu_request_buffer.sv atu_group.sv atu_serializer.sv atu_return.sv \
	atu_apb.sv atu_mbist_control.sv atu_reset_sync.sv atu_sync_clear.sv atu_clock_mux.sv
PARTITION_RTL = $(filter-out $(addprefix rtl/,$(PARTITION_TOP_ONLY)),$(sort $(wildcard rtl/*.sv)))
PARTITION_SDC = $(sort $(wildcard flow/constraints/atu_partition_*.sdc))
PARTITION_SYNTH_SDC = flow/constraints/atu_partition_func.sdc flow/constraints/atu_partition_common.sdc
PARTITION_COMMON = flow/partition.mk flow/partition/load.tcl flow/partition/settings.tcl

# The platform's own list is given again because a command-line value replaces it. DFFHQx4 has no scan twin.
# Synthesis maps to LVT and RVT only, and timing repair swaps in SLVT where a path needs it, which keeps SLVT
# well under its limit of a quarter of the cells.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
PARTITION_SYNTH_DONT_USE = $(PARTITION_DONT_USE) *_ASAP7_75t_SL

PARTITION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/partition/config.mk \
	WORK_HOME=$(CURDIR)/$(PARTITION_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(PARTITION_BUILD)/synth \
	LOG_DIR=$(CURDIR)/$(PARTITION_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(PARTITION_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(PARTITION_BUILD)/objects \
	PARTITION_RTL="$(PARTITION_RTL)" \
	NUM_CORES=$(PARTITION_THREADS) \
	CORNER=WC \
	DONT_USE_CELLS="$(PARTITION_SYNTH_DONT_USE)"

PARTITION_OPENROAD = BUILD_DIR=$(PARTITION_BUILD) DONT_USE_CELLS="$(PARTITION_DONT_USE)" QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -threads $(PARTITION_THREADS)

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-final \
	check-floorplan partition-force

partition-synth: $(PARTITION_BUILD)/synth/1_synth.odb
partition-floorplan: $(PARTITION_BUILD)/floorplan/2_3_pdn.odb
partition-place: $(PARTITION_BUILD)/place/3_place.odb $(PARTITION_BUILD)/place/modes.ok
partition-cts: $(PARTITION_BUILD)/cts/4_cts.odb
partition-route: $(PARTITION_BUILD)/route/5_route.odb
partition-final: $(PARTITION_BUILD)/final/6_final.gds \
	$(foreach corner,slow typical fast,$(PARTITION_BUILD)/views/atu_partition_$(corner).lib)

# SYNTHESIS
$(PARTITION_BUILD)/stamps/synth: partition-force
	scripts/stamp.sh $@ $(PARTITION_RTL) flow/partition.mk flow/partition/config.mk $(PARTITION_SYNTH_SDC)

# ORFS decides by dates, so its results are cleared whenever the inputs' content has changed.
$(PARTITION_BUILD)/synth/1_synth.odb: $(PARTITION_BUILD)/stamps/synth
	rm -rf $(PARTITION_BUILD)/synth
	mkdir -p $(PARTITION_BUILD)/logs $(PARTITION_BUILD)/reports
	$(PARTITION_ORFS) synth
	cp $(PARTITION_BUILD)/synth/1_2_yosys.v $(PARTITION_BUILD)/synth/1_synth.v

# OWN STAGES
# Each stage reruns when the previous database or one of its scripts or constraints changes content.
$(PARTITION_BUILD)/stamps/scan: $(PARTITION_BUILD)/synth/1_synth.odb partition-force
	scripts/stamp.sh $@ $< flow/partition/scan.tcl $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_BUILD)/floorplan/2_1_scan.odb: $(PARTITION_BUILD)/stamps/scan
	mkdir -p $(@D) $(PARTITION_BUILD)/logs $(PARTITION_BUILD)/reports
	$(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/2_1_scan.log flow/partition/scan.tcl

$(PARTITION_BUILD)/stamps/floorplan: $(PARTITION_BUILD)/floorplan/2_1_scan.odb partition-force
	scripts/stamp.sh $@ $< flow/partition/floorplan.tcl $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_BUILD)/floorplan/2_2_floorplan.odb: $(PARTITION_BUILD)/stamps/floorplan
	$(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/2_2_floorplan.log flow/partition/floorplan.tcl

$(PARTITION_BUILD)/stamps/pdn: $(PARTITION_BUILD)/floorplan/2_2_floorplan.odb partition-force
	scripts/stamp.sh $@ $< flow/partition/pdn.tcl $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_BUILD)/floorplan/2_3_pdn.odb: $(PARTITION_BUILD)/stamps/pdn
	$(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/2_3_pdn.log flow/partition/pdn.tcl

$(PARTITION_BUILD)/stamps/place: $(PARTITION_BUILD)/floorplan/2_3_pdn.odb partition-force
	scripts/stamp.sh $@ $< flow/partition/place.tcl $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_BUILD)/place/3_place.odb: $(PARTITION_BUILD)/stamps/place
	mkdir -p $(@D)
	$(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/3_place.log flow/partition/place.tcl

$(PARTITION_BUILD)/stamps/cts: $(PARTITION_BUILD)/place/3_place.odb partition-force
	scripts/stamp.sh $@ $< flow/partition/cts.tcl flow/partition/report.tcl flow/partition/channels.tcl $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_BUILD)/cts/4_cts.odb: $(PARTITION_BUILD)/stamps/cts
	mkdir -p $(@D)
	$(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/4_cts.log flow/partition/cts.tcl

# Detailed routing is most of the run, so it gets the eight threads that a partition may take.
$(PARTITION_BUILD)/stamps/route: $(PARTITION_BUILD)/cts/4_cts.odb partition-force
	scripts/stamp.sh $@ $< flow/partition/route.tcl flow/partition/report.tcl flow/partition/channels.tcl \
	  $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_BUILD)/route/5_route.odb: private PARTITION_THREADS = 8
$(PARTITION_BUILD)/route/5_route.odb: $(PARTITION_BUILD)/stamps/route
	mkdir -p $(@D)
	$(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/5_route.log flow/partition/route.tcl

# HAND-OFF
$(PARTITION_BUILD)/stamps/final: $(PARTITION_BUILD)/route/5_route.odb partition-force
	scripts/stamp.sh $@ $< flow/partition/final.tcl flow/partition/report.tcl $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_BUILD)/final/6_final.odb: $(PARTITION_BUILD)/stamps/final
	mkdir -p $(@D)
	$(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/6_final.log flow/partition/final.tcl

# The stream takes the platform's layer map from its KLayout technology, whose LEF paths count from the DEF's
# folder. The macro has no layout in the kit and stays an empty cell.
PARTITION_PLATFORM = $(FLOW_HOME)/platforms/asap7
PARTITION_LEFS = $(PARTITION_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PARTITION_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PARTITION_PLATFORM)/lef/fakeram_256x64.lef
PARTITION_GDS = $(foreach vt,L R SL,$(PARTITION_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PARTITION_BUILD)/final/6_final.gds: $(PARTITION_BUILD)/final/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PARTITION_PLATFORM)/KLayout/asap7.lyt \
	  --output $(PARTITION_BUILD)/final/klayout.lyt --lef-files $(PARTITION_LEFS) --reference-dir $(PARTITION_BUILD)/final
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=atu_partition -rd in_def=$(PARTITION_BUILD)/final/6_final.def \
	  -rd in_files="$(PARTITION_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PARTITION_BUILD)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(PARTITION_BUILD)/logs/6_gds.log 2>&1

# Each corner's Liberty is written in a session of its own, because with several corners loaded every view gets
# the slow clock-to-output.
$(PARTITION_BUILD)/stamps/views: $(PARTITION_BUILD)/final/6_final.odb partition-force
	scripts/stamp.sh $@ $< flow/partition/views.tcl flow/partition/views.sdc scripts/merge_views.py $(PARTITION_COMMON)

$(PARTITION_BUILD)/views/atu_partition_%.lib: $(PARTITION_BUILD)/stamps/views
	mkdir -p $(@D)
	CORNER=$* $(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/6_views_$*.log flow/partition/views.tcl

# MODES
# Every mode's SDC must match the placed netlist and leave no endpoint unconstrained.
$(PARTITION_BUILD)/stamps/modes: $(PARTITION_BUILD)/place/3_place.odb partition-force
	scripts/stamp.sh $@ $< flow/partition/check_modes.tcl $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_BUILD)/place/modes.ok: $(PARTITION_BUILD)/stamps/modes
	rm -f $@
	for mode in flow func shift mbist; do \
	  MODE=$$mode $(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/3_modes_$$mode.log \
	    flow/partition/check_modes.tcl || exit 1; \
	done
	touch $@

# FLOORPLAN CHECK
# The check must first reject a bad input, a flow setting that routes on M7, and then pass the real design.
PARTITION_CHECK = FLOORPLAN_ODB=$(PARTITION_BUILD)/floorplan/2_2_floorplan.odb PLACED_ODB=$(PARTITION_BUILD)/place/3_place.odb \
	openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(PARTITION_BUILD)/place/3_place.odb
	if SETTINGS=tests/cases/floorplan_wrong_layer.tcl $(PARTITION_CHECK) > $(PARTITION_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed tests/cases/floorplan_wrong_layer.tcl"; exit 1; \
	fi
	grep "FAIL settings: routing layers" $(PARTITION_BUILD)/logs/check_floorplan_bad.log
	SETTINGS=flow/partition/settings.tcl $(PARTITION_CHECK)

partition-force:
