set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M6 0.25

# The read-data spine runs straight over the slice column on M7 and needs little room to detour, while the kit's
# derate of a quarter would leave fewer tracks there than spine bits. The router rounds each gcell's 8.9 M7
# tracks down after the derate, so even 5% costs a whole track and the column is not derated at all. The strip
# and the east gap are brought back to the stock quarter by region, since a region can only take away.
set_global_routing_layer_adjustment M7 $column_adjustment_m7
set restore [expr {1 - 0.75 / (1 - $column_adjustment_m7)}]
set_global_routing_region_adjustment [list 0 0 $slice_x $die_height] -layer M7 -adjustment $restore
set_global_routing_region_adjustment [list [expr {$slice_x + $slice_width}] 0 $die_width $die_height] \
  -layer M7 -adjustment $restore

# The slice's west edge carries 1,282 pins on M4 and M6, about 15 to a gcell row, where the two layers hold 20
# tracks and only 14 after the stock derate of a quarter and the router's rounding. Both layers are derated by
# a tenth instead, which leaves 18. A region adjustment cannot give back only the band beside the slices,
# because where a power strap has already taken a gcell's tracks the router raises them again to the region's
# figure (GRT-0113 and GRT-0114 with -verbose).
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
