# M2 carries the pin access of the 7.5-track cells. run 06 put a third of
# its wire there, and the first detailed routing iteration found 27,995 of
# its 43,381 violations on M2 (end-of-line keep-out, shorts and rechecks),
# while M5 to M7 held 7% of the wire. global routing keeps more of M2 and M3
# free, so that longer connections climb to M4 and above.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
