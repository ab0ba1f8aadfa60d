# an engine floorplan that breaks the targets: 1.5:1, a bank facing the die edge, a stream pin on the
# east edge and routing up to M7
export DIE_AREA = 0 0 150.000 100.000
export CORE_AREA = 1.08 1.08 148.920 98.920
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
