# STATIC IR DROP
# The workload's power is read from each level's sign-off run, which must come first. The top also takes the
# partition's March C- table from ir-partition. Both read the final databases as they stand, because a check must
# never start a stage of either flow.
.PHONY: ir-partition ir-top

# The partition's share of the drop is 0.6% at the workload's power, so 0.75% at 1.25 times the load.
IR_PARTITION_LIMIT = 0.75

ir-partition:
	scripts/ir_drop.sh --self-test --level atu_partition --limit $(IR_PARTITION_LIMIT)
	scripts/ir_drop.sh --level atu_partition --limit $(IR_PARTITION_LIMIT)

# The specification allows 3% at 1.25 times the worse load, 2.4% at the load itself. The partition takes 0.6% of
# that, which leaves the top 1.8% at the workload's power and 2.25% at 1.25 times the load.
IR_TOP_LIMIT = 2.25

ir-top:
	scripts/ir_drop.sh --self-test --level atu --limit $(IR_TOP_LIMIT)
	scripts/ir_drop.sh --level atu --limit $(IR_TOP_LIMIT)
