# PROJECT CHECKS
# Each check must first reject its bad input from tests/cases and then pass the design.
.PHONY: check-four-state check-scan-partition

check-four-state:
	scripts/four_state_sim.sh --self-test
	scripts/four_state_sim.sh

check-scan-partition: build/atu_partition/place/3_place.odb
	scripts/scan_shift_sim.sh --self-test build/atu_partition/place/3_place.odb
	scripts/scan_shift_sim.sh build/atu_partition/place/3_place.odb
