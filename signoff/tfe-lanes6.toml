# six lanes, the default build
design = "design.json"
