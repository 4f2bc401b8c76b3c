run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
first_synthesis_32taps,uncommitted,synthesis,,,,,,1566911,first_synthesis.rst
first_synthesis_24taps,a65afda,synthesis,,,,,,1461725,first_synthesis.rst
grid_metal5_over_logic,uncommitted,floorplan,,,,,,,grid_channels.rst
ci_placement,d1df23a,detailed placement,0.560,0.000,-0.275,0.099 (placement),,,ci_placement.rst
