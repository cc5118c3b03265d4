# Floorplan-stage LEF of the chain partition, from its floorplan database
#
# Every layer that the partition uses is blocked over its whole outline but for
# the pins, so the top keeps its wires off the partition until the routed
# abstract replaces this one.

read_db $::env(CHAIN_FLOORPLAN_DB)
write_abstract_lef -bloat_occupied_layers $::env(CHAIN_STAGE_LEF)
