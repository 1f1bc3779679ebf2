level,run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
olu_bank,first synthesis and placement,olu_bank/synth_first.rst,place,+4.8,0,,,,1914.6
olu_bank,first sign-off (port rst_n unregistered),olu_bank/signoff_first.rst,signoff,-15.0,,,0,0,
olu_bank,second sign-off (65/35 scan_en split),olu_bank/signoff_first.rst,signoff,-35.6 (shift),-4230 (shift),+13.0 (FF),1 edge,0,
olu_bank,third sign-off (SIGNOFF PASS),olu_bank/signoff/summary.txt,signoff,+49.0,0,+12.9 (FF),5 edges,0,2454.8
goby_olu,first placement,goby_olu/place_first.rst,place,+25.8,0,,,,4116
goby_olu,routed with padded trunk,goby_olu/route_final.rst,route,+100 (func),0,-339 (shift),9 edges,0,
goby_olu,first sign-off,goby_olu/timing_signoff.rst,signoff,+100 (func),0,-47.8 (shift FF),9 edges,see record,
goby_olu,shift-hold ECO on the routed database,goby_olu/eco_shift_hold.rst,eco,+76.3 (shift),0,+2.9,9 edges,0,
goby_olu,second sign-off (SIGNOFF PASS),goby_olu/signoff/summary.txt,signoff,+76.3 (shift),0,+2.9,9 edges,0,7303.9
goby_olu,divider clock mux with the RTL mux alone (run r1),goby_olu/group0_skew.rst,eco,+44.5 (shift),0,+8.9 (shift),0,0,
goby_olu,SLVT clock muxes and hold repair in all modes (run r4; gatesim shift and levels failed),goby_olu/shift_hold_flow.rst,signoff,+59.2,0,+10.6,0,0,7265.6
olu_bank,release run 1 (5874e9a; SIGNOFF PASS),olu_bank/signoff/summary.txt,signoff,+49.0,0,+12.9 (FF),0,0,2454.8
goby_olu,release run 1 (5874e9a; SIGNOFF PASS),goby_olu/signoff/summary.txt,signoff,+85.6,0,+10.8 (FF),0,0,7340.1
olu_bank,release run 2 (dc23bb5; SIGNOFF PASS),olu_bank/signoff/summary.txt,signoff,+49.0,0,+12.9 (FF),0,0,2454.8
goby_olu,release run 2 (dc23bb5; SIGNOFF PASS),goby_olu/signoff/summary.txt,signoff,+85.6,0,+10.8 (FF),0,0,7340.1
goby_olu_r2,revision 2 ECO first runs (patch straight to leaves; setup -17.5 ps and a moved reset register),goby_olu/eco_revision2.rst,eco,-17.5,,+1.7 (FF),0,0,
olu_bank,release run 3 (c2fc24c; SIGNOFF PASS),olu_bank/signoff/summary.txt,signoff,+49.0,0,+12.9 (FF),0,0,2454.8
goby_olu,release run 3 (c2fc24c; SIGNOFF PASS),goby_olu/signoff/summary.txt,signoff,+85.6,0,+10.8 (FF),0,0,7340.1
goby_olu_r2,release run 3 (c2fc24c; SIGNOFF PASS),goby_olu_r2/signoff/summary.txt,signoff,+85.2,0,+10.5 (FF),0,0,7336.0
goby_olu,b0: release 1.1's top flow on revision 2's RTL (slack check only),goby_olu/hold_recovery.rst,signoff,+59.7 (shift),0,+4.95 (FF),9 edges,,
goby_olu,r1: restitched chains; shared padding; derived margins (SIGNOFF FAIL: port skew at the AXI divider),goby_olu/hold_recovery.rst,signoff,+57.3,0,+11.3 (FF),3 edges,0,5968.0
olu_bank,release run 4 (a309e1b; SIGNOFF PASS),olu_bank/signoff/summary.txt,signoff,+49.0,0,+12.9 (FF),0,0,2454.8
goby_olu,release run 4 (a309e1b; SIGNOFF PASS),goby_olu/signoff/summary.txt,signoff,+68.8,0,+10.6 (FF),3 edges,0,5982.6
olu_bank,release run 5 (38f83e0; SIGNOFF PASS),olu_bank/signoff/summary.txt,signoff,+49.0,0,+12.9 (FF),0,0,2454.8
goby_olu,release run 5 (38f83e0; SIGNOFF PASS; pins of release 1.0; setup aim +50 ps),goby_olu/signoff/summary.txt,signoff,+84.7,0,+9.7 (FF),,0,5911.3
olu_bank,release run 6 (e84dcdf; SIGNOFF PASS),olu_bank/signoff/summary.txt,signoff,+49.0,0,+12.9 (FF),0,0,2454.8
goby_olu,release run 6 (e84dcdf; SIGNOFF PASS; hand-off collected),goby_olu/signoff/summary.txt,signoff,+84.7,0,+9.7 (FF),,0,5911.3
olu_bank,spare islands: first plan (cover 28.3 um),spare_cells.rst,place,,,,,,
goby_olu,spare islands: 55 islands (cover 27.4 um),spare_cells.rst,place,,,,,,
olu_bank,release run 7 (dd482f5; SIGNOFF PASS),spare_cells.rst,signoff,+55.0,0,+12.2 (FF),3 edges,0,2481.9
goby_olu,release run 7 (dd482f5; SIGNOFF PASS; hand-off stopped at the views' check),goby_olu/views.rst,signoff,+117.3,0,+10.2 (FF),,0,6080.3
olu_bank,release run 8 (e5f0fad; SIGNOFF PASS),olu_bank/signoff/summary.txt,signoff,+55.0,0,+12.2 (FF),3 edges,0,2481.9
goby_olu,release run 8 (e5f0fad; SIGNOFF PASS; hand-off collected),goby_olu/signoff/summary.txt,signoff,+117.3,0,+10.2 (FF),,0,6080.3
goby_olu_r3,revision 3 first sign-off (tie-high cells counted as added),goby_olu/eco_revision3.rst,signoff,+117.3,0,+10.2 (FF),,0,6080.3
olu_bank,release run 9 (6ef94eb; SIGNOFF PASS),olu_bank/signoff/summary.txt,signoff,+55.0,0,+12.2 (FF),3 edges,0,2481.9
goby_olu,release run 9 (6ef94eb; release 1.3 rebuilt; SIGNOFF PASS),goby_olu/signoff/summary.txt,signoff,+117.3,0,+10.2 (FF),,0,6080.3
goby_olu_r3,release run 9 (6ef94eb; SIGNOFF PASS; hand-off collected),goby_olu_r3/signoff/summary.txt,signoff,+117.3,0,+10.2 (FF),0,0,6080.3
olu_bank_1ghz,p1 first grade layout (released settings at 1.000 ns; die and power goals failed),olu_bank_1ghz/closure.rst,signoff,+31.2,0,+12.3 (FF),,0,2484.3
olu_bank_1ghz,p2 release 1.4's outline and power recovery above 100 ps (SIGNOFF PASS),olu_bank_1ghz/closure.rst,signoff,+30.2,0,+13.2 (FF),,0,2482.3
olu_bank_1ghz,p3 power recovery above 60 ps (not kept),olu_bank_1ghz/closure.rst,signoff,+51.6,,+13.5 (FF),,,
goby_olu_1ghz,t1 first grade layout (slack only),goby_olu_1ghz/closure.rst,signoff,+73.6,0,+12.0 (FF),,,
goby_olu_1ghz,t2 on partition p2 (peak about 230.12 mW),goby_olu_1ghz/closure.rst,signoff,+61.5,0,+8.9 (FF),,,
goby_olu_1ghz,t3 repairs aimed at +25 ps (peak about 230.12 mW),goby_olu_1ghz/closure.rst,signoff,+28.5,0,+7.7 (FF),,,
goby_olu_1ghz,t4 BUFx6f leaf drivers (SIGNOFF PASS; 229.96 mW),goby_olu_1ghz/closure.rst,signoff,+58.3,0,+10.1 (FF),,0,6148.0
olu_bank,release run 10 (d14ba5f; SIGNOFF PASS; release run 9's digests),olu_bank/signoff/summary.txt,signoff,+55.0,0,+12.2 (FF),3 edges,0,2481.9
goby_olu,release run 10 (d14ba5f; release 1.3 rebuilt; SIGNOFF PASS),goby_olu/signoff/summary.txt,signoff,+117.3,0,+10.2 (FF),,0,6080.3
goby_olu_r3,release run 10 (d14ba5f; SIGNOFF PASS; hand-off collected),goby_olu_r3/signoff/summary.txt,signoff,+117.3,0,+10.2 (FF),0,0,6080.3
olu_bank_1ghz,release run 10 (d14ba5f; SIGNOFF PASS; hand-off collected),olu_bank_1ghz/signoff/summary.txt,signoff,+30.2,0,+13.2 (FF),,0,2482.3
goby_olu_1ghz,release run 10 (d14ba5f; SIGNOFF PASS; hand-off collected),goby_olu_1ghz/signoff/summary.txt,signoff,+58.3,0,+10.1 (FF),,0,6148.0
olu_bank,"port mends: eight lookup credits, 4,033 flops over the chain limit",goby_olu/port_mends.rst,place,,,,,,
goby_olu,"port mends: partition at 53%, 44 top pins shut in (DRT-0073)",goby_olu/port_mends.rst,grt,,,,,,
olu_bank,"port mends: seven credits, binary write pointer",goby_olu/port_mends.rst,slack,+36.4 (func),0,+13.2 (FF),,,
olu_bank,"port mends: one-hot write select, first whole sign-off (goal: area)",goby_olu/port_mends.rst,signoff,+45.3,0,+13.3 (FF),,0,2590.6
olu_bank_1ghz,port mends: first whole sign-off (goal: power),goby_olu/port_mends.rst,signoff,+28.2,0,+13.2 (FF),,0,2607.3
goby_olu_1ghz,port mends: chain restitch stops at a CKINVDCx20 (FLW-0301),goby_olu/port_mends.rst,cts,,,,,,
goby_olu_1ghz,"port mends: recovery over 60 ps, 230.730 mW",goby_olu/port_mends.rst,slack,+31.0,0,+8.6 (FF),,,
goby_olu_1ghz,"port mends: recovery over 40 ps, hold ECO moved routed cells",goby_olu/port_mends.rst,eco,,,,,,
olu_bank,"port mends, make signoff (6ae2033; SIGNOFF PASS)",olu_bank/signoff/summary.txt,signoff,+45.3,0,+13.3 (FF),,0,2590.6
goby_olu,"port mends, make signoff (6ae2033; SIGNOFF PASS)",goby_olu/signoff/summary.txt,signoff,+94.5,0,+11.5 (FF),,0,6166.1
olu_bank_1ghz,"port mends, make signoff (6ae2033; SIGNOFF PASS)",olu_bank_1ghz/signoff/summary.txt,signoff,+28.2,0,+13.2 (FF),,0,2607.3
goby_olu_1ghz,"port mends, make signoff (6ae2033; SIGNOFF OPEN, power 2 uW over)",goby_olu_1ghz/signoff/summary.txt,signoff,+31.0,0,+8.6 (FF),,0,6099.2
olu_bank,"one-hot read pointer, 6ae2033's flow (goals)",goby_olu/port_mends.rst,slack,+36.5 (shift),0,+13.3 (FF),,,2629.1
olu_bank,"delay cells for hold, SLVT swap after route",goby_olu/port_mends.rst,slack,+46.5 (shift),0,+11.4 (FF),,,2611.3
goby_olu_1ghz,one-hot pointer: hold ECO moved 68 cells,goby_olu/port_mends.rst,eco,,,,,,
goby_olu_1ghz,restitch stops at a load buffer (FLW-0301),goby_olu/port_mends.rst,cts,,,,,,
olu_bank,make signoff (4489f73): SIGNOFF PASS,olu_bank/signoff/summary.txt,signoff,+46.5,0,+11.4 (FF),,0,2611.3
goby_olu,make signoff (4489f73): SIGNOFF PASS,goby_olu/signoff/summary.txt,signoff,+93.1,0,+8.4 (FF),,0,6163.5
olu_bank_1ghz,make signoff (4489f73): SIGNOFF PASS,olu_bank_1ghz/signoff/summary.txt,signoff,+36.2,0,+11.6 (FF),,0,2562.8
goby_olu_1ghz,make signoff (4489f73): SIGNOFF PASS,goby_olu_1ghz/signoff/summary.txt,signoff,+27.1,0,+10.4 (FF),,0,6165.0
