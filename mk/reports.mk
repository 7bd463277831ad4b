# Closure reports on the routed block: worst paths, loops, area by unit; included by the Makefile
