# ipe_top, global route: the full capacity of M4 to M7.
#
# With 15% of each layer above M3 held back, as in the partitions, the
# router took the top's clock and bus wires round the full mouths of the
# channels: on the tree stage's database of the trial with register groups,
# clock wires of 94 to 243 um between pins routed at 240 to 395 um, and the
# first route read setup -289.7 ps at SS and hold -121.2 ps at FF, with the
# registers' arrivals spread from 420 to 788 ps. With none held back the same
# database read -48.5 ps and +3.4 ps, and 420 to 625 ps. The top uses 12 to
# 15% of these layers.
set_global_routing_layer_adjustment M4-$max_layer 0.0
