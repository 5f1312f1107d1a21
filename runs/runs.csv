run,level,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,utilization_pct,record
quad_01,rrf_quad,partial RTL (accumulator and cluster as port stubs),GDS and views,0.00,0.00,0.055,97,0,28940,476900,54,quad_01_bringup.rst
