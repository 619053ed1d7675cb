# Settings for the bad floorplan case

export CORE_AREA = 14.72 10.88 2866.72 1912.16
export MACRO_PLACE_HALO = 10 10
export MAX_ROUTING_LAYER = met5
