run,rtl,eq_taps,stage,logic_cells,placed_cells,cell_area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,record
r01,6dc3482,8,place,63806,75686,1015237,66.2,-17.61,-22381,,,,first_synthesis.rst
r02,6dc3482,8,place,63806,75753,,,-2.59,-1403,-0.48,,,placed_timing.rst
r03,6dc3482,8,place,63806,75712,1017055,66.3,-2.17,-1402,-0.48,,,placed_timing.rst
r04,2c9e8de,8,place,63622,75410,1008828,66.0,-2.16,-747,-0.47,,,placed_timing.rst
