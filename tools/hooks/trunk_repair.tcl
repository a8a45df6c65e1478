# the trunk nets routed again keep to the trunk layers, but for the ways into their pins
set_net_routing -layers [string map {: -} $::trunk_layers] $::trunk_repair_nets
