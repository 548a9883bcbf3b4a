read_db $::env(PLACED_ODB)
set partition [[ord::get_db_block] findInst u_partition_1]

# A north-row partition turned back to R0 has its pins facing the die edge, which the floorplan check must catch.
$partition setPlacementStatus PLACED
$partition setOrient R0
$partition setPlacementStatus FIRM
write_db $::env(BAD_ODB)
