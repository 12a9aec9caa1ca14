# sourced by a layout stage that keeps some nets to a range of layers; the
# stage sets layer_nets and layer_range first
set_net_routing -layers $layer_range $layer_nets
