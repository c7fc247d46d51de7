run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-lanes48,2026-12-21,47709fc+rtl 2210000f8860,synthesis,0.006,,,,,5207,35533 cells by the synthesis estimate; LANES 48 on a copy of the RTL
synth-lanes64,2026-12-21,47709fc+rtl 2210000f8860,synthesis,0.003,,,,,5538,37709 cells by the synthesis estimate; LANES 64 as committed
synth-lanes80,2026-12-21,47709fc+rtl 2210000f8860,synthesis,0.001,,,,,5870,39825 cells by the synthesis estimate; LANES 80 on a copy of the RTL
place-01,2026-12-21,47709fc+rtl 2210000f8860,placement,-0.113,-0.843,0.018,0,,6825,LANES 64; repair took xp cells; ideal clocks; see place-01.rst
place-02,2026-12-21,47709fc+rtl 2210000f8860,placement,-0.054,-0.285,0.018,0,,6979,flow bars the synthesis dont-use list; synthesis margin 5%
place-03,2026-12-21,47709fc+rtl 2210000f8860,placement,0.032,0.000,0.018,0,,7043,setup and electrical repair after legal placement; see place-03.rst
place-04,2026-12-21,47709fc+rtl 2210000f8860,placement,0.038,0.000,0.018,0,,7092,unit regions; reference store split above and below the difference array
place-05,2026-12-21,47709fc+rtl 2210000f8860,placement,0.045,0.000,0.020,0,,7095,unit regions and sensor 30 um below the channel middle; see place-05.rst
place-06,2026-12-21,47709fc+rtl 2210000f8860,placement,0.036,0.000,0.020,0,,7499,LANES 80 on a copy of the RTL; outline 275.67 x 197.10 at 45.9%; see place-06.rst
place-07,2026-12-21,75b2eac,placement,0.035,0.000,0.019,0,,7140,LANES 80 as committed; sensor views from views/; 274.16 x 196.02 um at 46.0%; see place-07.rst
place-08,2026-12-21,75b2eac,placement,0.040,0.000,0.018,0,,7152,regions for the reconstruction writer and for the vector store with the candidate unit; see place-08.rst
place-09,2026-12-21,75b2eac+rtl 2e86c9b31136,placement,0.044,0.000,0.019,0,,7170,LANES 80; RTL edits after 75b2eac; 274.27 x 196.02 um at 46.0%; 43631 cells; all checks and early sign-off passed
cts-01,2026-12-21,75b2eac+worktree,clock tree,-0.017,,-0.055,,,7152,unit regions kept; leaf buffers at region edges; 2230 clock pins over 60 ps; before repair; see cts-01.rst
cts-02,2026-12-21,75b2eac+worktree,clock tree,0.029,0.000,0.015,,,7432,regions dissolved before the tree; balanced tree; after repair at SS and FF; see cts-01.rst
route-01,2026-12-21,75b2eac+worktree,global route,0.024,0.000,0.013,0,,7556,detailed route stopped at DRT-0073: 2714 SRAM pins off the M4 tracks; see route-01.rst
route-02,2026-12-21,75b2eac+worktree,detailed route,0.053,0.000,0.011,0,55,7567,SRAMs moved onto the M4 tracks; 54 markers at the sensor pins and 1 on M8; see route-01.rst
route-03,2026-12-21,75b2eac+worktree,finish,0.039,0.000,0.013,0,1,7510,first make finish; sign-off failed shift hold (-0.092) slew and port buffers; see route-01.rst
route-04,2026-12-21,75b2eac+worktree,finish,0.021,0.000,0.015,0,1,7659,port buffers; scan_en tree; shift scenes; sign-off --only 5 groups pass (setup 0.033 hold 0.015); see route-04.rst
coupling-01,2026-12-21,740bc26,coupling,-0.0041,-0.0041,0.0084,,1,7659,frame-store bus on the reserved M7 tracks switching; setup misses at one endpoint; see coupling-01.rst
route-05,2026-12-21,e61f96e,finish,0.029,0.000,0.014,0,1,7670,rebuilt from synthesis with the kit-cell reset bypass and the V6 cut pitch; flow's own extraction; whole sign-off full1
route-06,2026-12-21,289bc2e+worktree,finish,0.044,0.000,0.014,0,1,7767,M5 and M6 straps every 2.7 um; M7 straps every 48 tracks; M8 and M9 2 um wide; bumps as 16 um pads; ir07 1.68% VDD 1.91% VSS; 13 other nets over the sensor's pin opening; see ir-01.rst and route-08.rst
route-07,2026-12-21,289bc2e+worktree,global route,,,,3,,,one M5 corridor per sensor pin; 3 overflows on M4 in the pin row; see route-08.rst
route-08,2026-12-21,289bc2e+worktree,finish,0.033,0.000,0.010,0,1,7635,M4 band along the sensor pins; no other net over the halo; see route-08.rst
route-09,2026-12-21,289bc2e+worktree,finish,0.040,0.000,0.011,0,2,7687,AVDD strip 0.5 um from the VDD and VSS M8 straps; 2 wide-metal spacing markers; see ir-01.rst
route-10,2026-12-21,289bc2e+worktree,finish,0.057,0.000,0.015,0,3,7757,M8 and M9 mesh every 10.8 um; 3 wide-metal spacing markers at the AVDD strip and pin; see ir-01.rst
route-11,2026-12-21,029f8bd,finish,0.052,0.000,0.011,0,0,7671,AVDD strip and pin at the 1 um wide-metal spacing; no router marker; whole sign-off full3
route-12,2026-12-21,dd558b3+worktree,finish,0.071,0.000,0.021,0,0,7952,ECO against the frame-store bus and new repair margins; 5 nets moved below M7; bus setup -37.7 to +27.9 ps; see coupling-03.rst
route-13,2026-12-21,e649985,finish,0.071,0.000,0.021,0,0,7952,route-12 rebuilt from committed scripts with identical DEF and GDS; whole sign-off full4
eco1-a,2026-12-21,8228d43+worktree,finish,0.061,0.000,0.020,,0,,release 1.1 ECO on route-13; new registers on their nearest release clock leaf; see eco1-01.rst
eco1-b,2026-12-21,8228d43+worktree,finish,0.043,0.000,0.018,,,,at most two new registers a release leaf; hold 17.9 ps at a release end; see eco1-01.rst
eco1-c,2026-12-21,8228d43+worktree,finish,0.050,0.000,0.021,,,,new leaf buffers copying the release leaf and taps on release nets; shift model 40.7 ps off on rst_n; see eco1-01.rst
eco1-d,2026-12-21,a29444e,finish,0.056,0.000,0.021,,0,7996,new leaf buffers sized to the release leaf's arrival; six new cells up to 33.2 um from their unit; see eco1-01.rst
eco1-e,2026-12-21,01ab2aa,finish,0.065,0.000,0.021,,0,7995,new cells started beside their unit; release 1.1; whole sign-off eco1-full1; see eco1-01.rst
floorplan-02a,2026-12-22,5662211,finish,0.102,0.000,0.021,0,0,7900,scripts of 5662211; 16 SRAMs moved at the clock stage; 19 cells and 10 endcaps in narrow gaps from cts on and 232 fill at the finish; see floorplan-02.rst
floorplan-02b,2026-12-22,5662211+worktree,finish,0.031,0.000,0.021,0,0,7890,floorplan-02a with the sensor one row lower; 13 nets moved below M7; spread of the flow; see floorplan-02.rst
floorplan-02c,2026-12-22,63913f1+worktree,finish,0.034,0.000,0.021,0,0,7988,macros on the 2.16 um grid with the vector store bottom as before; 3 nets moved below M7; see floorplan-02.rst
floorplan-02d,2026-12-22,63913f1,finish,0.051,0.000,0.020,0,0,7786,macros fixed on the 2.16 um grid and held by every stage; no cell in a narrow gap at any stage; 9 nets moved below M7; see floorplan-02.rst
eco-metal-01,2026-12-22,ed19518,finish,0.063,0.000,0.021,,0,8186,revision 0x0201 as a metal-only change on the spares layout; one spare tie wired and one net routed again; see eco-metal-01.rst
spares-00,2026-12-22,5662211,finish,0.102,0.000,0.021,0,0,7900,release 2.0 RTL without spares at 4 threads; the reference of spares-02; see spares-01.rst
spares-00b,2026-12-22,d601ddb,finish,0.082,0.000,0.020,0,0,7940,the commit before the revision ties without spares at 4 threads; spread between nearly equal netlists; see spares-01.rst
spares-01,2026-12-22,5662211+worktree,finish,0.071,0.000,0.021,0,0,8167,99 spare groups placed for the placed cells; 19 port, clock and repair buffers out of reach; see spares-01.rst
spares-02,2026-12-22,326ea01,finish,0.063,0.000,0.021,0,0,8186,98 spare groups placed for every point of the rows; 2.13% of the routed cells; check-spares passes; see spares-01.rst
spares-00c,2026-12-22,5662211+worktree,finish,0.102,0.000,0.021,0,0,7915,spares-00 with the routing stage's slew repair under lifted case analysis; see spares-01.rst
spares-03,2026-12-22,9aab8f2,finish,0.053,0.000,0.021,0,0,8184,spares-02 with the routing stage's slew repair under lifted case analysis; sign-off slack and electrical pass; see spares-01.rst
spares-04,2026-12-22,235472b,finish,0.055,0.000,0.020,0,0,8120,105 spare groups with reach points spread evenly over each row piece; sign-off slack +0.066 and hold +0.016; see spares-01.rst
r2a,2026-12-22,5662211,finish,0.068,0.000,0.021,0,0,7900,release 2.0 RTL on release 1.0's scripts; 942 pin coordinates moved against release 1.1; crossing failure at sign-off; see release2-01.rst
r2b,2026-12-22,858cbde,finish,0.046,0.000,0.020,0,0,8041,release 2.0 merged flow; with the bus setup +21.7 ps and hold +16.2 ps; see release2-01.rst
r2b-full0,2026-12-22,858cbde,signoff,0.035,0.000,0.018,,0,8041,whole sign-off on r2b; 29 groups passed; the pin-side fault's plant and the record failed; see release2-01.rst
r2b-paced,2026-12-22,9e32a2f,power,,,,,,8041,sign-off's power check on the paced run's window; 69.80 mW with the SRAMs by their views; see power-01.rst
r2b-full1,2026-12-22,516f643,signoff,0.035,0.000,0.018,,0,8041,whole sign-off on r2b with --record; SIGNOFF PASS with 30 groups passed; see signoff.rst
r2b-release,2026-12-22,b340a3b,signoff,0.035,0.000,0.018,,0,8041,clean clone; make signoff with the release bars; layout equal to r2b; SIGNOFF PASS with 31 groups and every own check passed; see signoff.rst
eco-repair-01,2026-12-22,92f3d92+scratch,finish,0.046,0.000,0.020,,0,8041,throwaway reg_clk register on a spare flop with the refusal lifted in a scratch copy; hold -7.4 ps at FF mended to +46.4 ps by a later point and two spare buffers; see eco-repair-01.rst
eco-rev0202-01,2026-12-22,92f3d92+scratch,finish,0.046,0.000,0.020,,0,8041,revision 0x0202 on release 2.1's database; bit 0 back to its own tie cell and bit 1 to its spare; two nets routed again; see eco-rev0202-01.rst
eco21-01,2026-12-22,92f3d92,eco,0.046,0.000,0.020,0,0,8041,release 2.1 metal-only on r2b; 22 gates on 24 spares; 83 nets routed again; with the bus setup +21.7 ps and hold +16.2 ps; change end reg_rdata[2] +1578.5/+39.6 ps; see eco21-01.rst
eco21-ports,2026-12-22,92f3d92,ports,,,,,,8041,make port-slacks on eco21-01 with its hand-off SPEF; reg_rdata +1858.8/+59.9 ps; see integration.rst
eco21-frozen,2026-12-22,92f3d92,signoff,,,,,,8041,sign-off's frozen check alone against release 2.0's final DEF; cells_added 1 cells_removed 1 nets_rerouted 83; see eco21-01.rst
eco21-full1,2026-12-22,92f3d92,signoff,0.037,0.000,0.018,,0,8041,whole sign-off of ibc_search_eco21 on eco21-01 with --record; SIGNOFF PASS with 31 groups passed; see signoff.rst
r2b-slack,2026-12-22,f7d2dd8,signoff,0.035,0.000,0.018,,,8041,sign-off's slack group alone on the rebuilt r2b; worst setup east_ready into u_result_queue.east_data[4]; see release2-01.rst
r2b-ports,2026-12-22,e6fd928,ports,,,,,,8041,make port-slacks on the rebuilt r2b with its hand-off SPEF; see ports-01.rst
eco21-drc-seeds,2026-12-23,1ccf64b,signoff,,,,,0,8041,sign-off's drc group alone on eco21-01 with --seed 1 and --seed 2; 0 judged violations each; 20 of the 36 windows with new wires drawn in three runs; see eco21-01.rst
eco21-drc-seeds2,2026-12-23,670c25a,signoff,,,,,0,8041,sign-off's drc group alone on eco21-01 with --seed 3 to 11; 0 judged violations each; with eco21-full1 and seeds 1 and 2, 30 of the 36 windows with rerouted wires drawn; see eco21-01.rst
r21-release,2026-12-23,1ccf64b,signoff,0.037,0.000,0.018,,0,8041,clean clone; make signoff with the release bars; both layouts equal to r2b and eco21-01; SIGNOFF PASS on ibc_search (31) and ibc_search_eco21 (32); stopped at the session end during the change's model check; see signoff.rst
r21-release2,2026-12-23,670c25a,signoff,0.037,0.000,0.018,,0,8041,clean clone of a commit whose design and flow equal 1ccf64b's; empty HOME; make signoff with the release bars; both layouts equal to r2b and eco21-01; SIGNOFF PASS on ibc_search (31) and ibc_search_eco21 (32); every own check passed on both layouts; 188.5 min; see signoff.rst
r30pre,2026-12-23,73e4fb2,finish,0.057,0.000,0.020,0,0,7999,release 2.1's function folded into the RTL with ID 0x1BC5_0300 and no mend; 52485 cells; the flow closes unchanged; see r30-01.rst
r30b,2026-12-23,576dd69+worktree,finish,0.105,0.000,0.021,0,0,8374,handshake mend and a first West mend; 55520 cells; see r30-01.rst
r30c,2026-12-23,c31e089,finish,0.080,0.000,0.020,0,0,8217,release 3.0's RTL; 54162 cells at 50.1%; with the bus setup +22.8 ps and hold +13.5 ps; see r30-01.rst
r30c-slack,2026-12-23,c31e089,signoff,0.078,0.000,0.017,,,8217,sign-off's slack and electrical groups on r30c; worst setup north_pix_valid into the source FIFO's write slot; see r30-01.rst
r30c-ports,2026-12-23,c31e089,ports,,,,,,8217,make port-slacks on r30c with its hand-off SPEF; West inputs +88.6/+25.5 ps; see r30-01.rst
r30c-record,2026-12-23,ac713b7,signoff,0.078,0.000,0.017,,,8217,--record with bench size placement slack routing power exceptions constrained on r30c; runs/signoff.csv renewed; see r30-01.rst
r30-function,2026-12-23,d2e4f25,signoff,,,,,,8217,lock design bench coverage mutants gatesim on the final testbench; mutants 29 of 30 and 17 of 20; gatesim 24 of 24; see signoff.rst
r30-release,2026-12-23,02d06ce,signoff,0.078,0.000,0.017,,0,8217,clean clone; make signoff with the release bars; layout equal to r30c; 30 groups passed; faults failed on the timing model check's clean copy (reg_wdata[16] hold 16.2 ps under the block against a 15 ps bound); every other own check passed; see signoff.rst
r30-release2,2026-12-23,85397b3,signoff,0.078,0.000,0.017,,0,8217,clean clone; empty HOME; make signoff with the release bars; layout equal to r30c; SIGNOFF PASS with 31 groups and every own check passed in 49.5 min; see signoff.rst
r30-mut93,2026-12-24,ebfc767,signoff,,,,,,8217,clean clone; lock design bench coverage mutants (the CI set) with case late_west cut in the odd half of block row 4; mutant 93 caught by edges; mutants 29 of 30 and 18 of 20; lines 1448 and branches 532 all covered; see signoff.rst
r30-release3,2026-12-24,776ec18,signoff,0.078,0.000,0.017,,0,8217,clean clone; empty HOME; make signoff with the release bars and the testbench with case picture_hold and the lag schedule's hold; layout equal to r30c; SIGNOFF PASS with 31 groups and every own check passed in 45 min; see signoff.rst
r30-seeds-a,2026-12-24,c77f9e6,mutants,,,,,,,mutant draws with seeds 2 and 3 (not sign-off's draw); seed 2 25 of 30 and 16 of 20 (FAIL); seed 3 27 of 30 and 17 of 20; see verification.rst
r30-seeds-b,2026-12-24,ab43eec,mutants,,,,,,,default draw and seeds 1 to 4; seed 1 25 of 30 (FAIL); the others pass; see verification.rst
r30-seeds-c,2026-12-24,7882da9,mutants,,,,,,,default draw and seeds 1 to 4 on the present testbench; every draw passes (28 to 30 of 30 and 18 to 20 of 20); see verification.rst
r30-release4,2026-12-24,7882da9,signoff,0.078,0.000,0.017,,0,8217,clean clone; empty HOME; make signoff with the release bars and the present testbench; layout equal to r30c; SIGNOFF PASS with 31 groups and every own check passed in 63 min; see signoff.rst
