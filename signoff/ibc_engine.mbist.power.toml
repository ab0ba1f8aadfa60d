# the March of the bench's MBIST run, from its "MBIST window" line
[power]
mode = "mbist"
workload = "test=bist"
from_ns = 3556.6
to_ns = 5975.0
