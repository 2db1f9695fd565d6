# ============================================================================
# pre_groute.tcl       Routing capacity over the data banks
# ============================================================================

# Over a bank M6 is the only horizontal layer, since the bank obstructs M1
# to M4, and every net from an outer bank crosses its inner neighbour there.
# M6 gets a smaller reduction than the platform's 0.25 on every layer, because
# no cell pins compete for it.
set_global_routing_layer_adjustment M6 0.15
