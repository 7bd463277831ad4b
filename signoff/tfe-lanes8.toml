# eight lanes, the derivative
design = "design-lanes8.json"
