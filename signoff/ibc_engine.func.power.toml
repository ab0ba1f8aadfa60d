[power]
mode = "func"
workload = "test=engine_workload"
