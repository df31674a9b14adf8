# Options of every global_route call, the incremental ones too. Each call sets the
# router's options afresh from its own flags, so an incremental call without
# -resistance_aware routes the nets it touches without the resistance-aware layer
# assignment, which can put rerouted clock nets on M2 and M3.
set global_route_options [list -congestion_iterations $congestion_iterations -allow_congestion -resistance_aware]
