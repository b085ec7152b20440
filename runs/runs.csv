run,rtl,miss_entries,stage,synth_cells,placed_cells,start_utilization_pct,placed_utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
r01,first top,16,place,69186,77453,51.9,53,-5.6,-14.5,-14.0,0.099,,51895,r01.rst
r02,first top,8,place,61302,68306,51.9,53,49.5,0.0,-15.5,0.099,,49505,r01.rst
r03,first top with front and miss table edits,8,place,61123,67574,52.0,53,14.2,0.0,-15.3,0.099,,49488,r05.rst
r04,as r03 with bank flops held in their channels,8,place,61123,67681,52.0,53,-282.6,-5268.9,-15.3,0.096,,49488,r04.rst
r05,as r03 with a 10% late cell derate in synthesis,8,place,61668,68258,52.0,53,42.6,0.0,-15.0,0.099,,49555,r05.rst
r06,later front and miss table edits,8,place,61483,68208,52.0,53,26.5,0.0,-15.2,0.099,,49530,r05.rst
r07,r06 units,8,gds,61483,68208,52.0,56,15.6,0.0,6.6,0.1,7,49530,r07.rst
r08,later units with stacked macros apart,8,route,57346,63620,51.9,55,35.1,0.0,10.2,0.2,590,47495,r08.rst
r09,later units with SRAM pins on M5 tracks,8,route,57081,63040,51.9,55,12.1,0.0,10.0,0.2,591,47470,r08.rst
r10,later units with register files off track,8,gds,57206,62651,51.9,55,59.7,0.0,5.7,0.1,0,47487,r08.rst
r11,later units with scan ports timed in the flow,8,gds,57183,62823,51.9,55,21.3,0.0,6.2,0.2,0,47470,r11.rst
r12,as r11 with output port buffers and repair after routing,8,signoff,57183,62823,51.9,55,23.1,0.0,7.0,0.2,105,47470,r11.rst
r13,later units with six-row grid via stacks,8,gds,57183,62822,51.9,55,17.2,0.0,5.7,0.2,0,47470,r13.rst
r14,as r13 with denser M8 and edge memory grids,8,gds,57183,62822,51.9,55,40.7,0.0,2.9,0.2,0,47470,r14.rst
r15,as r14 with a 5 ps hold margin after routing,8,gds,57183,62822,51.9,55,40.7,0.0,10.6,0.2,0,47470,r14.rst
r16,as r15 with hold repair of missed ends only,8,gds,57183,62822,51.9,55,40.7,0.0,6.2,0.2,0,47470,r14.rst
r17,as r16 rebuilt from synthesis,8,signoff,57183,62822,51.9,55,40.7,0.0,6.2,0.2,0,47470,r14.rst
s1,913b9cc clean checkout,8,signoff,57171,62822,51.9,55,30.5,0.0,6.2,0.2,0,47470,s1_s2.rst
s2,132c424 clean checkout,8,signoff,57171,62822,51.9,55,47.2,0.0,7.0,0.2,0,47470,s1_s2.rst
r18,s2 RTL with scan chains ordered along the tree,8,signoff,57171,62822,51.9,54,15.5,0.0,10.2,0.1,0,47470,r18.rst
s3,5cdef57 whole sign-off of r18,8,signoff,57171,62822,51.9,54,22.5,0.0,7.9,0.1,0,47470,s3.rst
e1,r18 with the kit-update ECO,8,gds,57171,62822,51.9,54,16.8,0.0,9.1,0.1,0,47470,e1.rst
s4,eadb64f whole sign-off of e1,8,signoff,57171,62822,51.9,54,16.9,0.0,8.9,0.1,0,47470,e1.rst
s5,0364f29 clean-checkout release run: frozen design,8,signoff,57171,62822,51.9,54,22.5,0.0,7.9,0.1,0,47470,s5.rst
s5,0364f29 clean-checkout release run: ECO,8,signoff,57171,62822,51.9,54,16.9,0.0,8.9,0.1,0,47470,s5.rst
d1a,released RTL at 16 entries on the updated kit,16,place,67425,73233,51.9,53,32.9,0.0,-14.6,,,50033,d1.rst
d1a,released RTL at 16 entries on the updated kit,16,gds,67425,73233,51.9,54,25.3,0.0,9.2,,,50033,d1.rst
d1b,derivative's patched RTL on the updated kit,16,place,67287,73362,51.9,53,61.1,0.0,-14.4,,,50007,d1.rst
d1b,derivative's patched RTL on the updated kit,16,gds,67287,73362,51.9,54,21.2,0.0,9.3,,,50007,d1.rst
d2,d1b whole sign-off of vtu_miss16,16,signoff,67287,73362,51.9,54,30.4,0.0,10.3,,0,50007,d2.rst
d3,bc2568a whole sign-off of vtu_miss16 with --record,16,signoff,67287,73362,51.9,54,30.4,0.0,10.3,,0,50007,d2.rst
s6,18fbc72 clean-checkout release 1.1 run: frozen design,8,signoff,57171,62822,51.9,54,22.5,0.0,7.9,0.1,0,47470,s6.rst
s6,18fbc72 clean-checkout release 1.1 run: ECO,8,signoff,57171,62822,51.9,54,16.9,0.0,8.9,0.1,0,47470,s6.rst
s6,18fbc72 clean-checkout release 1.1 run: vtu_miss16,16,signoff,67287,73362,51.9,54,30.4,0.0,10.3,,0,50007,s6.rst
g1,vtu_miss16's patched RTL at 888 ps (trial of vtu_1125),16,place,67019,73344,52.0,53,40.1,0.0,-14.9,,,50016,g1.rst
g2,dbd7278 whole sign-off of vtu_1125 with --record,16,signoff,67007,73344,52.0,54,31.1,0.0,9.2,,0,50016,g2.rst
s7r,18fbc72 clean-checkout flows-only rebuild of release 1.1 (reference sums for s7),8,gds,57171,62822,51.9,54,,,,,,47470,s7.rst
s7,d333511 clean-checkout release 1.2 run: frozen design,8,signoff,57171,62822,51.9,54,22.5,0.0,7.9,,0,47470,s7.rst
s7,d333511 clean-checkout release 1.2 run: ECO,8,signoff,57171,62822,51.9,54,16.9,0.0,8.9,,0,47470,s7.rst
s7,d333511 clean-checkout release 1.2 run: vtu_miss16,16,signoff,67287,73362,51.9,54,30.4,0.0,10.3,,0,50007,s7.rst
s7,d333511 clean-checkout release 1.2 run: vtu_1125,16,signoff,67007,73344,52.0,54,31.1,0.0,9.2,,0,50016,s7.rst
c1a,grade's netlist on the compact outline (miss table region down the east strip; 4202 um2),16,place,67007,73438,60.2,62,-232.2,-113626.2,-14.9,,,43298,c1.rst
c1b,grade's netlist on the compact outline (miss table region west along the band; 4200 um2),16,place,67007,72790,60.2,62,-54.6,-3372.5,-14.6,,,43298,c1.rst
c1c,grade's netlist on the compact outline (region of table-fed logic only; 4200 um2),16,place,67007,73761,60.2,62,-410.0,-27001.9,-15.0,,,43298,c1.rst
c1d,grade's netlist on the compact outline (region west; 3820 um2 at 70%),16,place,67007,72855,60.2,62,-41.4,-1085.8,-14.4,,,43298,c1.rst
c1e,grade's netlist on the compact outline (region west; 4005 um2),16,place,67007,72906,60.2,62,-144.9,-1722.7,-14.6,,,43298,c1.rst
c1f,grade's netlist on the compact outline (region west; 3820 um2; seed 2),16,place,67007,72722,60.2,62,-87.8,-4986.1,-15.3,,,43298,c1.rst
c1g,grade's netlist on the compact outline (region west; 3820 um2; seed 3),16,place,67007,73456,60.2,62,-41.8,-1487.8,-15.1,,,43298,c1.rst
c1h,grade's netlist on the compact outline (region down the strip; 3829 um2),16,place,67007,73078,60.2,62,-141.5,-14964.1,-14.8,,,43298,c1.rst
c1i,grade's netlist on the compact outline (region down the strip; 3829 um2; seed 2),16,place,67007,72867,60.2,62,-238.0,-24252.1,-14.9,,,43298,c1.rst
c1j,grade's netlist on the compact outline (no region),16,place,67007,73332,60.2,62,-33.6,-33.6,-15.1,,,43298,c1.rst
c1k,grade's netlist on the compact outline (no region; seed 2),16,place,67007,73470,60.2,62,23.8,0.0,-15.3,,,43298,c1.rst
c1,b74f0f4 c1j to GDS (flow's view),16,gds,67007,73332,60.2,63,12.9,0.0,10.7,305,0,43298,c1.rst
c2,c59f543 whole sign-off of vtu_1125_compact with --record,16,signoff,67007,73332,60.2,63,23.5,0.0,10.2,,0,43298,c2.rst
s8,328723f clean-checkout release 1.3 run: frozen design,8,signoff,57171,62822,51.9,54,22.5,0.0,7.9,,0,47470,s8.rst
s8,328723f clean-checkout release 1.3 run: ECO,8,signoff,57171,62822,51.9,54,16.9,0.0,8.9,,0,47470,s8.rst
s8,328723f clean-checkout release 1.3 run: vtu_miss16,16,signoff,67287,73362,51.9,54,30.4,0.0,10.3,,0,50007,s8.rst
s8,328723f clean-checkout release 1.3 run: vtu_1125,16,signoff,67007,73344,52.0,54,31.1,0.0,9.2,,0,50016,s8.rst
s8,328723f clean-checkout release 1.3 run: vtu_1125_compact,16,signoff,67007,73332,60.2,63,23.5,0.0,10.2,,0,43298,s8.rst
t1,e1 with the reset-token ECO: 83 cells added,8,gds,57171,62822,51.9,54,16.8,0.0,9.1,,0,47470,t1.rst
t2,1fdbbba first whole sign-off of vtu_token_eco: stopped for want of memory before a verdict,8,signoff,57171,62822,51.9,54,16.9,0.0,9.5,,,47470,t2.rst
s9,3c36447 clean-checkout release 1.4 run: frozen design,8,signoff,57171,62822,51.9,54,22.5,0.0,7.9,,0,47470,s9.rst
s9,3c36447 clean-checkout release 1.4 run: ECO,8,signoff,57171,62822,51.9,54,16.9,0.0,8.9,,0,47470,s9.rst
s9,3c36447 clean-checkout release 1.4 run: vtu_token_eco failed the record check (no recorded row),8,signoff,57171,62822,51.9,54,16.9,0.0,9.5,,0,47470,s9.rst
s9,3c36447 clean-checkout release 1.4 run: vtu_miss16,16,signoff,67287,73362,51.9,54,30.4,0.0,10.3,,0,50007,s9.rst
s9,3c36447 clean-checkout release 1.4 run: vtu_1125,16,signoff,67007,73344,52.0,54,31.1,0.0,9.2,,0,50016,s9.rst
s9,3c36447 clean-checkout release 1.4 run: vtu_1125_compact,16,signoff,67007,73332,60.2,63,23.5,0.0,10.2,,0,43298,s9.rst
s10,9794a64 vtu_token_eco on s9's build without the release bars: figures recorded,8,signoff,57171,62822,51.9,54,16.9,0.0,9.5,,0,47470,s10.rst
s11,6140e19 vtu_token_eco on s9's build with the release bars,8,signoff,57171,62822,51.9,54,16.9,0.0,9.5,,0,47470,s11.rst
s12,6140e19 clean-checkout release 1.4 run: frozen design,8,signoff,57171,62822,51.9,54,22.5,0.0,7.9,,0,47470,s12.rst
s12,6140e19 clean-checkout release 1.4 run: ECO,8,signoff,57171,62822,51.9,54,16.9,0.0,8.9,,0,47470,s12.rst
s12,6140e19 clean-checkout release 1.4 run: vtu_token_eco,8,signoff,57171,62822,51.9,54,16.9,0.0,9.5,,0,47470,s12.rst
s12,6140e19 clean-checkout release 1.4 run: vtu_miss16,16,signoff,67287,73362,51.9,54,30.4,0.0,10.3,,0,50007,s12.rst
s12,6140e19 clean-checkout release 1.4 run: vtu_1125,16,signoff,67007,73344,52.0,54,31.1,0.0,9.2,,0,50016,s12.rst
s12,6140e19 clean-checkout release 1.4 run: vtu_1125_compact,16,signoff,67007,73332,60.2,63,23.5,0.0,10.2,,0,43298,s12.rst
s13,a7638f7 repaired RTL and constraints: frozen design,8,signoff,57807,63624,52.1,54,17.1,0.0,9.7,,0,47470,s13.rst
s13,a7638f7 repaired RTL and constraints: ECO,8,signoff,57807,63624,52.1,54,12.5,0.0,10.0,,0,47470,s13.rst
s13,a7638f7 repaired RTL and constraints: vtu_token_eco,8,signoff,57823,63624,52.1,54,11.2,0.0,10.0,,0,47470,s13.rst
s13,a7638f7 repaired RTL and constraints: vtu_miss16,16,signoff,67280,73144,52.0,54,34.3,0.0,7.6,,0,50007,s13.rst
s13,a7638f7 repaired RTL and constraints: vtu_1125,16,signoff,68467,74175,52.2,54,31.2,0.0,4.4,,0,50016,s13.rst
s13,a7638f7 and c6d1221's final stage: vtu_1125_compact,16,signoff,68467,74194,60.5,63,16.1,0.0,9.9,,0,43298,s13.rst
s14,49a9466 clean-checkout release 1.5 run: frozen design,8,signoff,57807,63624,52.1,54,17.1,0.0,9.7,,0,47470,s14.rst
s14,49a9466 clean-checkout release 1.5 run: ECO,8,signoff,57807,63624,52.1,54,12.5,0.0,10.0,,0,47470,s14.rst
s14,49a9466 clean-checkout release 1.5 run: vtu_token_eco,8,signoff,57823,63624,52.1,54,11.2,0.0,10.0,,0,47470,s14.rst
s14,49a9466 clean-checkout release 1.5 run: vtu_miss16,16,signoff,67280,73144,52.0,54,34.3,0.0,7.6,,0,50007,s14.rst
s14,49a9466 clean-checkout release 1.5 run: vtu_1125,16,signoff,68467,74175,52.2,54,31.2,0.0,4.4,,0,50016,s14.rst
s14,49a9466 clean-checkout release 1.5 run: vtu_1125_compact,16,signoff,68467,74194,60.5,63,16.1,0.0,9.9,,0,43298,s14.rst
