# ==============================================================================
# route_layers.tcl  Crosspoint routing capacity by layer
# ==============================================================================

# The inner and outer link pins stand over register file pairs, which block
# M1 to M4, so their nets and the files' own buses share M5 and M6 there.
# The stock derating of 25% left 30 to 100 gcells along those edges over
# capacity, while the layers average a third of their tracks.
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M6 0.0

# Repair at global route keeps the pair synchronizers' margin
source $::env(PROJECT_ROOT)/flow/crosspoint/pair_hold.tcl
