# TOP LEVEL
TOP_BUILD = build/atu
TOP_THREADS = 6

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
	scripts/stamp.sh $@ $< flow/top/place.tcl $(TOP_SDC) $(TOP_ABSTRACT_DIR)/atu_partition_slow.lib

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
