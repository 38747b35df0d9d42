# Global-route settings

# Limit the repair at global route. ORFS's helper takes no pass limit, so it
# is wrapped once. The repair here is set to fewer endpoints and passes than
# after the tree (JBD_GRT_REPAIR_TNS, JBD_GRT_REPAIR_PASSES). That did not
# shorten it: in run r09 (5%, 50 passes) it took 43 minutes and ended at
# -61 ps, in run r11 (1%, 10 passes) 44 minutes and -55 ps, since the pass
# limit counts per endpoint and the repair keeps taking the worst one.
set ::env(TNS_END_PERCENT) $::env(JBD_GRT_REPAIR_TNS)
if {[info commands orfs_repair_timing_helper] eq ""} {
    rename repair_timing_helper orfs_repair_timing_helper
    proc repair_timing_helper {args} {
        orfs_repair_timing_helper {*}$args -max_passes $::env(JBD_GRT_REPAIR_PASSES)
    }
}

# Capacity held back per layer (JBD_GRT_ADJUST: layer and fraction pairs),
# in place of the platform's 0.25 on every layer. The first detailed-route
# pass of the frozen RTL left most of its violations on M2 and M3
# (end-of-line keep-out, spacing and shorts; run r09), so global routing
# keeps more of those two layers free and moves wires up.
foreach {layer adjustment} $::env(JBD_GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
