# six lanes, the default build
design = "design.json"

[power]
workload = "test=workload"
