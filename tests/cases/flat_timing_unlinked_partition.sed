# u_partition_5 is bound to a module that no netlist defines.
s/^\( *\)atu_partition u_partition_5 (/\1atu_partition_unlinked u_partition_5 (/
