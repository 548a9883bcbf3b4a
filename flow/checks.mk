# PROJECT CHECKS
# Each check must first reject its bad input from tests/cases and then pass the design.
.PHONY: check-four-state check-scan-partition check-flat-timing check-scan-top check-slvt check-wells

check-four-state:
	scripts/four_state_sim.sh --self-test
	scripts/four_state_sim.sh

check-scan-partition: build/atu_partition/place/3_place.odb
	scripts/scan_shift_sim.sh --self-test build/atu_partition/place/3_place.odb
	scripts/scan_shift_sim.sh build/atu_partition/place/3_place.odb

# Shift mode holds scan_mode and scan_en at 1 and mbist_mode at 0, and scan_clk then drives every tree. Both
# databases are read as they stand, because a check must never start a stage of either flow.
SCAN_TOP_ODB ?= $(TOP_BUILD)/final/6_final.odb
SCAN_PARTITION_ODB ?= $(PARTITION_BUILD)/final/6_final.odb
SCAN_TOP_MODE = --partition $(SCAN_PARTITION_ODB) --clock scan_clk --set scan_mode=1 --set scan_en=1 --set mbist_mode=0

# The self-test and the real run each take about an hour in Icarus at the top, so they run side by side, each in
# a work folder of its own, and both must pass.
check-scan-top:
	mkdir -p build/checks
	scripts/scan_shift_sim.sh --self-test $(SCAN_TOP_MODE) $(SCAN_TOP_ODB) > build/checks/scan_top_self_test.log 2>&1 & \
	self_test=$$!; \
	scripts/scan_shift_sim.sh $(SCAN_TOP_MODE) $(SCAN_TOP_ODB); status=$$?; \
	wait $$self_test; self_test_status=$$?; \
	cat build/checks/scan_top_self_test.log; \
	[ $$self_test_status -eq 0 ] && [ $$status -eq 0 ]

# Both levels' final netlists and SPEF are read as they stand, for the same reason.
FLAT_TIMING = scripts/flat_timing.sh --top-netlist $(TOP_BUILD)/final/6_final.v --top-spef $(TOP_BUILD)/final/6_final.spef \
	--partition-netlist $(PARTITION_BUILD)/final/6_final.v --partition-spef $(PARTITION_BUILD)/final/6_final.spef

check-flat-timing:
	$(FLAT_TIMING) --self-test
	$(FLAT_TIMING)

# The SLVT count must first fail on a copy with every logic cell swapped to SLVT in memory.
SLVT_CHECK = PARTITION_ODB=$(PARTITION_BUILD)/final/6_final.odb TOP_ODB=$(TOP_BUILD)/final/6_final.odb \
	openroad -exit -no_init scripts/check_slvt.tcl

check-slvt:
	mkdir -p build/checks
	if SLVT_EDIT=tests/cases/slvt_every_cell.tcl $(SLVT_CHECK) > build/checks/slvt_bad.log 2>&1; then \
	  echo "the SLVT check passed tests/cases/slvt_every_cell.tcl"; exit 1; \
	fi
	grep "^SLVT SHARE FAIL" build/checks/slvt_bad.log
	$(SLVT_CHECK) > build/checks/slvt.log 2>&1 || { cat build/checks/slvt.log; exit 1; }
	grep "^SLVT" build/checks/slvt.log
	grep -q "^SLVT SHARE PASS" build/checks/slvt.log

# N-WELL TAPS
# Every merged n-well of the top's GDS must hold a tap cell. The check must first fail on the same GDS with the
# tap cells of one row segment inside u_partition_7 left out.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
WELLS_CHECK = $(KLAYOUT_PYTHON) scripts/check_wells.py $(TOP_BUILD)/final/6_final.gds

check-wells:
	mkdir -p build/checks
	if $(WELLS_CHECK) --ignore-taps 481,215,514,256 > build/checks/wells_bad.log 2>&1; then \
	  echo "the wells check passed with the taps of one row segment left out"; exit 1; \
	fi
	grep "^WELLS FAIL: [0-9]* n-wells hold no tap cell" build/checks/wells_bad.log
	$(WELLS_CHECK)
