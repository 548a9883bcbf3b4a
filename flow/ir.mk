# STATIC IR DROP
# The workload's power is read from the partition's sign-off run, which must come first.
.PHONY: ir-partition

# The partition's share of the drop is 0.6% at the workload's power, so 0.75% at 1.25 times the load.
IR_PARTITION_LIMIT = 0.75

ir-partition: $(PARTITION_BUILD)/final/6_final.odb
	scripts/ir_drop.sh --self-test --level atu_partition --limit $(IR_PARTITION_LIMIT)
	scripts/ir_drop.sh --level atu_partition --limit $(IR_PARTITION_LIMIT)
