# Global-route capacity kept back per layer, for routability-driven global
# placement and for the routing stage. Detailed routing loses capacity to the
# end-of-line keep-outs of M2 to M4 that the global router does not count.
# With 0.15, 0.25, 0, 0.15, 0 and 0.15 on M2 to M7 (judged on the aspect-1.2
# congestion map), the global route of route-5 left 227 overflow, yet its
# first detailed-routing iteration ended with 115,254 violations and the
# second removed about 1% of them in its first third; 1,241 of 1,422
# markers left in a 40 x 40 um window of the band were wire against wire.
# On that window alone, with the design cut to it, 0.5, 0.4, 0.4 and 0.25
# above cut the violations after the first and second iterations from 4,664
# and 1,422 to 1,690 and 301. On the whole design at placement density 0.62
# those values overflowed by 79,512, so the band was spread (flow(place_density))
# and the adjustments are set between the two. M6 stays at 0: over the
# macros, whose obstructions cover M1 to M4, it is the only horizontal layer
# for the buses between the pin channels, and it had 2% of route-5's
# violations. On the global placement at density 0.45 (3 extra iterations,
# no tree), 0.40, 0.35, 0.30, 0.20, 0.20 and 0.20 overflowed by 27,131, most
# of it horizontal over the macros; M6 at 0 left 7,178 and M4 at 0.20 as
# well 3,550.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.20
