run,level,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,utilization_pct,record
quad_01,rrf_quad,partial RTL (accumulator and cluster as port stubs),GDS and views,0.00,0.00,0.055,97,0,28940,476900,54,quad_01_bringup.rst
quad_02,rrf_quad,complete RTL with ten scan ports,GDS and views,0.00,0.00,0.10,10,0,34989,542000,52,quad_02_first_full.rst
top_01,rrf_top,RTL at a83d572 with seven top chains,GDS,0.00,0.00,0.068,0,0,23755,440161,51,top_01_bringup.rst
top_03,rrf_top,RTL at f3d6816 with ten top chains,GDS,0.00,0.00,0.067,0,0,24830,464800,54,top_03_ten_chains.rst
quad_03,rrf_quad,complete RTL with eleven scan chains,sign-off (21 checks pass),0.00,0.00,0.056,10,0,35595,591257,52.6,quad_03_first_signoff.rst
quad_04,rrf_quad,complete RTL with eleven scan chains,sign-off (24 checks pass),0.00,0.00,0.070,10,0,35132,586033,52.4,quad_04_signoff.rst
top_04,rrf_top,RTL at 4e227f6 with clock gates on scan_en,GDS,0.00,0.00,0.069,0,0,24869,464359,54,top_04_scan_clock_gates.rst
quad_05,rrf_quad,RTL at 1c31c9a (same netlist as quad_04),sign-off (23 checks pass; 4 open on the center-line run),0.00,0.00,0.070,10,0,35132,586033,52.4,quad_05_final_signoff.rst
top_05,rrf_top,RTL at 4e227f6 (layout of top_04),sign-off (24 checks pass; 5 open on the center-line run),0.00,0.00,0.069,0,0,24869,464359,54,top_05_whole_signoff.rst
quad_06,rrf_quad,RTL at d48b2d4 (ring fit; BIST S3 and S4; RECIP_BITS 10),sign-off PASS (28 checks),0.00,0.00,0.059,87,0,37686,626962,52.4,quad_06_ring_fit.rst
top_06,rrf_top,RTL at d48b2d4 (sorter merge by reported center) on quad_06,sign-off PASS (30 checks),0.00,0.00,0.066,0,0,25844,470770,52.9,top_06_ring_fit.rst
quad_07,rrf_quad,RTL at d48b2d4 with enable clock gates from synthesis; straps every 50 um,sign-off PASS (29 checks),0.00,0.00,0.063,0,0,33578,598649,51.9,quad_07_clock_gating.rst
top_07,rrf_top,RTL with the sorter's inside test and enable clock gates on quad_07,sign-off PASS (30 checks),0.00,0.00,0.079,0,0,19586,439767,95.2,top_07_clock_gating.rst
quad_08,rrf_quad,RTL of quad_07 (same layout); views from each corner's parasitics,sign-off PASS under the release bars,0.00,0.00,0.063,0,0,33578,598649,51.9,top_08_release.rst
top_08,rrf_top,RTL of top_07 on quad_08's views; test_mode repair and output hold margin,sign-off PASS under the release bars,0.00,0.00,0.107,0,0,19612,443604,95.2,top_08_release.rst
quad_09,rrf_quad,RTL of quad_08 (release 1.0 synthesis); 78 spare groups,GDS and views; sign-off slack and logic checks only,0.00,0.00,0.062,0,0,34821,615174,52.8,spares_09.rst
top_09,rrf_top,RTL of top_08 on quad_09's views; 34 spare groups in the spine,GDS and hand-off; sign-off slack and logic checks only,0.00,0.00,0.102,0,0,20125,448189,95.3,spares_09.rst
quad_10,rrf_quad,RTL of quad_08 (release 1.0 synthesis); 78 spare groups (layout of quad_09),sign-off PASS under the release bars,0.00,0.00,0.062,0,0,34821,615174,52.8,top_10_release.rst
top_10,rrf_top,RTL of top_08 on quad_10's views; 58 spare groups in the spine and the channel,sign-off PASS under the release bars,0.00,0.00,0.102,0,0,20312,451033,95.3,top_10_release.rst
top_11,rrf_top,release 1.2 sources; release 1.1 layout (top_10) with the more flag and ID revision on six spare gates in metal only,sign-off PASS under the release bars,0.00,0.00,0.102,0,0,20312,451033,95.3,top_11_eco.rst
top_12,rrf_top,release 1.4 sources (design.json); top laid out again from the RTL on quad_10's views; 58 spare groups with none in use,sign-off FAIL under the release bars: 29 checks passed; goals failed on the sustained throughput (listed in signoff/pending) and levels and record after it,0.00,0.00,0.098,0,0,20679,457383,95.4,top_12_relayout.rst
