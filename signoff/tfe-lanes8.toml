# eight lanes, the derivative
design = "design-lanes8.json"

[power]
workload = "+test=workload +case=lanes8/workload"
