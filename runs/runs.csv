run,lanes,stage,wns_func_ps,tns_func_ps,wns_shift_ps,hold_ps,overflow,drc,cells,cell_area_um2,commit,result,record
place-l6-1,6,place,19.9,0.0,5666.0,20.5,0.0997,,57028,8850.8,9a9dd71,setup met,lanes-trial.rst
place-l7-1,7,place,11.8,0.0,5650.3,22.0,0.0995,,57829,9000.0,9a9dd71,setup met,lanes-trial.rst
place-l8-1,8,place,28.0,0.0,5647.2,22.5,0.0996,,58728,9171.1,9a9dd71,setup met,lanes-trial.rst
pdn-l8-before,8,pdn,,,,,,,,,9a9dd71,grid in 7 parts,power-grid-stacks.rst
pdn-l8-1,8,pdn,,,,,,,,,9a9dd71,grid whole,power-grid-stacks.rst
eqcheck-l8-1,8,gpl,,,,,,,,,9a9dd71,equivalent,
eqcheck-l6-1,6,gpl,,,,,,,,,5a93547,equivalent,
