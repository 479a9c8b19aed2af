# with the platform's reserve of a quarter on every layer, M2 and M3 took 62%
# of the demand and M4 to M7 less than 14% each, and the map was hottest at
# the west pins and the mouths of the macro channels, where the cells' pins are
# reached on M2 and M3. A larger reserve there moves a fifth of the M2 demand up
# to M4 and M5, which also have less resistance.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.1 M7 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
