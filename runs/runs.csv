run,level,rtl,depth,stage,wns_ps,tns_ps,setup_slack_ps,hold_slack_ps,overflow,drc,cell_area_um2,instances,utilization,record
S1,msb_slice,first slice RTL,4,synthesis,0,0,11 (estimate),-,-,-,1692.4,8385,-,slice_first_synthesis.rst
S2,msb_slice,current slice RTL,2,synthesis,0,0,-,-,-,-,1259.6,7058,-,slice_first_synthesis.rst
S3,msb_slice,current slice RTL,3,synthesis,0,0,-,-,-,-,1484.1,8281,-,slice_first_synthesis.rst
S4,msb_slice,current slice RTL,4,synthesis,0,0,-,-,-,-,1745.2,9512,-,slice_first_synthesis.rst
S5,msb_slice,current slice RTL,5,synthesis,0,0,-,-,-,-,1944.3,10165,-,slice_first_synthesis.rst
S6,msb_slice,current slice RTL,6,synthesis,0,0,-,-,-,-,2166.2,10875,-,slice_first_synthesis.rst
P1,msb_slice,first slice RTL,4,stitch check,-,-,-,-,-,-,-,-,-,slice_scan_stitch.rst
P2,msb_slice,first slice RTL,4,global placement,0,0,125.1,-6.4,0.099 (density),-,2008.3,8749,0.537,slice_first_placement.rst
P3,msb_slice,first slice RTL,4,detailed placement,0,0,80.5,-6.2,-,-,2019.2,8940,0.538,slice_first_placement.rst
P4,msb_slice,current slice RTL,4,global placement,0,0,170.1,-6.5,0.098 (density),-,2042.4,9730,0.535,slice_first_placement.rst
P5,msb_slice,current slice RTL,4,detailed placement,0,0,75.2,-6.6,0 (trial global route),-,2070.3,10002,0.537,slice_first_placement.rst
P6,msb_slice,current slice RTL,6,global placement,0,0,167.6,-9.0,0.098 (density),-,2560.2,11259,0.536,slice_first_placement.rst
P7,msb_slice,current slice RTL,6,detailed placement,0,0,92.1,-8.9,-,-,2588.4,11532,0.538,slice_first_placement.rst
TS1,tungsten_msb,first top RTL,4,synthesis,0,0,13 (estimate),-,-,-,5499.7,30337,-,top_first_synthesis.rst
E1,msb_slice,current slice RTL,4,early sign-off (FAIL sdc),-,-,-,-,-,-,-,-,-,constraints_early.rst
E2,msb_slice,current slice RTL,4,early sign-off (PARTIAL),-,-,-,-,-,-,-,-,-,constraints_early.rst
E3,tungsten_msb,first top RTL,4,early sign-off (FAIL exceptions),-,-,-,-,-,-,-,-,-,constraints_early.rst
E4,tungsten_msb,first top RTL,4,early sign-off (PARTIAL),-,-,-,-,-,-,-,-,-,constraints_early.rst
P8,msb_slice,current slice RTL,4,global placement,0,0,204.8,-6.9,0.099 (density),-,2042.9,9726,0.535,slice_first_placement.rst
P9,msb_slice,current slice RTL,4,detailed placement,0,0,80.3,-7.1,-,-,2070.8,9998,0.537,slice_first_placement.rst
P10,msb_slice,depth 6 RTL,6,global placement,0,0,173.2,-6.7,-,-,2561.3,11255,0.536,slice_depth6_placement.rst
P11,msb_slice,depth 6 RTL,6,detailed placement,0,0,68.7,-6.8,-,-,2589.5,11527,0.538,slice_depth6_placement.rst
C1,msb_slice,depth 6 RTL,6,clock tree (macros as sinks),-57.7,-349.9,-57.7,-65.8,-,-,-,-,-,slice_clock_tree.rst
C2,msb_slice,depth 6 RTL,6,clock tree (macros joined after),-52.7,-318.9,-52.7,-58.7,-,-,-,-,-,slice_clock_tree.rst
C3,msb_slice,depth 6 RTL,6,clock tree (skew limit 20 ps),-85.7,-373.8,-85.7,-59.9,-,-,-,-,-,slice_clock_tree.rst
R1,msb_slice,depth 6 RTL,6,final (sign-off FAIL electrical),0,0,83.4,5.8,0,0,2754.3,13338,0.548,slice_routed.rst
R2,msb_slice,depth 6 RTL,6,final (port buffers),0,0,74.5,6.9,0,0,2848.5,14935,0.555,slice_routed.rst
R3,msb_slice,depth 6 RTL,6,final (hold misses only on routes),0,0,39.2,5.2,0,0,2797.8,14065,0.551,slice_routed.rst
R4,msb_slice,depth 6 RTL,6,final (setup margin 20 ps; sign-off PASS),0,0,57.0,4.9,0,0,2798.6,14071,0.551,slice_routed.rst
R5,msb_slice,depth 6 RTL,6,final (scan_en case analysis; sign-off PASS),0,0,169.4,2.2,0,0,2830.2,14438,0.553,slice_routed.rst
R6,msb_slice,depth 6 RTL,6,final (hold margin 9 ps; sign-off PASS),0,0,168.4,5.6,0,0,2858.1,14919,0.555,slice_routed.rst
T1,tungsten_msb,top RTL with 12 clk chains,6,global placement,-99.9,-171.9,-99.9,19.2,-,-,6802.7,35385,0.529,top_first_placement.rst
T2,tungsten_msb,top RTL with 12 clk chains,6,detailed placement,0,0,72.9,18.9,-,-,7016.4,37382,0.531,top_first_placement.rst
R7,msb_slice,depth 6 RTL,6,final (M5 straps at 1.3 um; sign-off FAIL hold),0,0,196.7,-1.5,0,0,2765.8,14034,0.549,slice_rerouted.rst
R8,msb_slice,depth 6 RTL,6,final (hold ECO by corner; sign-off PASS),0,0,192.5,8.2,0,0,2792.9,14492,0.551,slice_rerouted.rst
T3,tungsten_msb,top RTL with 12 clk chains,6,final (first route),-9.5,-,-9.5,0.1,0,0,-,-,-,top_routed.rst
T4,tungsten_msb,top RTL with 12 clk chains,6,final (repair order),0,0,19.6,-7.1,0,0,-,-,-,top_routed.rst
T5,tungsten_msb,top RTL with 12 clk chains,6,final (ECO on extracted wires; sign-off FAIL gatesim crossings drc ir),0,0,19.6,6.5,0,0,-,-,-,top_routed.rst
T6,tungsten_msb,top RTL with 12 clk chains,6,detailed route (2307 violations left),-,-,-,-,0,2307,-,-,-,top_routed.rst
T7,tungsten_msb,top RTL with 12 clk chains,6,final (strip above the slice row),0,0,44.7,5.3,0,0,7605.5,44877,0.535,top_routed.rst
T12,tungsten_msb,top RTL with 12 clk chains,6,global route (slice abstract of R7),0,0,26.2,9.0,0,-,7630.8,46001,0.535,top_routed.rst
T13,tungsten_msb,top RTL with 12 clk chains,6,final (slice of R8; ECO by corner),0,0,70.3,8.1,0,0,7685.0,46303,0.536,top_routed.rst
T14,tungsten_msb,top RTL with 12 clk chains,6,final (M5 and M6 at 5.4 um; sign-off FAIL ir),0,0,43.6,5.6,0,0,7715.1,46517,0.526,top_routed.rst
T15,tungsten_msb,top RTL with 12 clk chains,6,final (M6 at 10.8 um; sign-off all checks pass),0,0,33.8,8.1,0,0,7652.0,45473,0.535,top_routed.rst
R9,msb_slice,depth 6 RTL,6,final (scan chains by clock net),0,0,186.1,9.1,0,0,2756.4,13885,0.549,hold_cells.rst
T16,tungsten_msb,top RTL with 12 clk chains,6,final (slice of R9; scan chains by clock net),0,0,54.6,2.4,0,0,7525.4,44066,0.534,hold_cells.rst
T17,tungsten_msb,top RTL with 12 clk chains,6,final (port nets held; sign-off FAIL electrical; layout not kept),-,-,-,-,0,0,-,-,-,hold_cells.rst
T18,tungsten_msb,top RTL with 12 clk chains,6,final (scan_en buffers held; ECO hold margin 12 ps; sign-off PASS),0,0,52.3,10.2,0,0,7560.2,44056,0.535,hold_cells.rst
T19,tungsten_msb,top RTL with 12 clk chains,6,final (dense M8 and M9 grid variant of T18 for bumps at 60 um; sign-off PASS),0,0,53.0,11.8,0,0,7566.9,43988,0.535,supply_pitch.rst
T20,tungsten_msb,mended top RTL without the power-on slot size,6,final (sign-off FAIL electrical on the scan_en trunk; layout not kept),0,0,46.7,11.9,0,0,-,43418,0.535,top_relayout.rst
T21,tungsten_msb,mended top RTL,6,final (ECO restores scan_en buffer sizes; sign-off PASS),0,0,30.3,11.9,0,0,7588.6,45227,0.535,top_relayout.rst
