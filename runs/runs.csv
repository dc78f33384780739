run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
layout_strip_pdn,strip,pdn,,,,,,
layout_strip_place,strip,place,0.50,0.00,-0.55,0.149,,497441
