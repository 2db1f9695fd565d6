# ============================================================================
# pre_groute.tcl       Routing capacity for global route
# ============================================================================

# M2 and M3 carry most cell pin access. With the platform's 0.25 reduction on
# every layer, the detailed route of run rtl6 left 36,527 violations after
# its first pass, three quarters of them on M2 (end-of-line keep-out,
# spacing and shorts), and the pass took 88 minutes on 8 threads. A larger
# reduction on M2 and M3 sends more of the global route to M4 and above,
# which had room (M4 24%, M5 5%, M6 18% used).
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45

# Over a bank M6 is the only horizontal layer, since the bank obstructs M1
# to M4, and every net from an outer bank crosses its inner neighbour there.
# M6 gets a smaller reduction than the platform's 0.25, because no cell pins
# compete for it.
set_global_routing_layer_adjustment M6 0.15
