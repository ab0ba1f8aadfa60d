# the first March of the bench's MBIST run, from its "MBIST window" line
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = 55.1
to_ns = 2489.5
