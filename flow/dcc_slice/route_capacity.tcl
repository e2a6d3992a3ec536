# M6 carries the lanes straight across the slice. With the platform's 25%
# reserve on every layer, global route left 3,074 tracks over on M6 although
# detailed route found room for all, so M6 keeps only 5%.
set_global_routing_layer_adjustment M6 0.05
