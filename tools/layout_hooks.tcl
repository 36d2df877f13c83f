# Layout tool commands outside OpenROAD's set, behind procs that the flow's stages call

# Keeps the given nets on a layer range, pin access aside. The router's clock layer range is only a preference
# for clock nets, and left some trunk nets on M2 to M5.
proc route_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
