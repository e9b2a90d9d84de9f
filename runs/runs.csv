run,commit,stage reached,WNS (ps),TNS (ns),hold (ps),overflow,DRC count,cell area (um2),cells
place-01,uncommitted,detailed placement,-449.1,-884.2,-5.0,0.0987 (global placement),not routed,13913.5,96524
place-02,uncommitted,detailed placement,-629.6,-1301.5,-6.3,n/a,n/a,n/a,n/a
place-03,uncommitted,detailed placement,-142.8,-293.2,-5.8,n/a,n/a,n/a,n/a
place-04,uncommitted,detailed placement,-121.2,-1.7,-6.4,n/a,n/a,14998.1,105607
sizing-01,9cb24c0,synthesis (LAGS 2 and 3),-151.8,n/a,n/a,n/a,n/a,22185.7,111161
route-01,uncommitted,detailed route (stand-in RLS),-469.5,-978.5,2.6,0,3038 then 0,21838,not counted
route-02,uncommitted,GDS,-72.8,-1.4,6.4,0,156 then 0,33555,188084
route-03,uncommitted,GDS,4.4,0,-2.9,0,0,25807,137518
route-04,0f51649,GDS,4.9,0,12.3 (FF),2 tracks (global),0,26543,116229
grid-01,uncommitted (grid of 2dd8278 on 0f780f4),GDS,3.1,0,17.8 (FF),9 tracks (global),0,19662 (standard cells),not counted
hold-01,9d04057,GDS,36.9,0,8.2 (FF),5 tracks (global),0,19003 (standard cells),not counted
gated-01,uncommitted (port-rooted tree with copied muxes),GDS,0.1,0,-357.1 (shift SS),not read,0,not counted,115796
gated-02,648213a,GDS,-14.7 (sign-off -6.5),0,6.7 (FF),not read,0,19526 (standard cells),115796
setup-01,c7ea25a,GDS,13.1,0,9.9 (FF),not read,0,not counted,115796
final-01,bda70ea,GDS and whole sign-off,18.2 (sign-off),0,8.7 (FF sign-off),not read,0,19568,115933
release-1.0,46e6518,whole sign-off --release on the final-01 layout,18.2 (sign-off),0,8.7 (FF sign-off),not read,0,19568,115933
port-01,uncommitted (tree of d882e96),GDS and hand-off views,23.8 (flow),0,5.1 (FF shift flow),not read,0,not counted,115933
final-02,7bbcc61,GDS and whole sign-off,25.1 (sign-off),0,8.5 (FF sign-off),not read,0,19524,115933
release-1.1,bf204af,whole sign-off --release on the final-02 layout,25.1 (sign-off),0,8.5 (FF sign-off),not read,0,19524,115933
area-02,17eb27d,synthesis (flat and units kept),met in synthesis estimate,n/a,n/a,n/a,n/a,21033 (synthesis with macros),99680 (with macros)
final-03,0882edc,GDS and whole sign-off (failed electrical),15.9 (sign-off),0,8.5 (FF sign-off),not read,0,17525,99654
final-04,ec364fd,GDS and whole sign-off,16.9 (sign-off),0,9.5 (FF sign-off),not read,0,17528,99654
final-05,546f026,GDS and whole sign-off --release (project offset check missed),10.9 (sign-off),0,9.5 (FF sign-off),not read,0,17579,99654
final-06,cb2bedf,GDS and whole sign-off --release (release 1.2),10.9 (sign-off),0,9.5 (FF sign-off),not read,0,17580,99654
record-1.2,cb2bedf,whole sign-off --record on the final-06 layout,10.9 (sign-off),0,9.5 (FF sign-off),not read,0,17580,99654
skew-01,cb2bedf,slacks at the tree and routed; threshold voltages by stage (release 1.2 layout),10.9 (sign-off),0,9.5 (FF sign-off),not read,0,17580,99654
skew-02,uncommitted,eco stage (stopped; early macros on the trunk),not read,n/a,n/a,not read,not read,n/a,99654
skew-03,uncommitted,GDS (early macros on a branch of their own),6.6 (flow extraction),n/a,n/a,not read,0,n/a,99654
skew-04,7711f94,GDS,7.8 (flow extraction),n/a,n/a,not read,0,n/a,99115
skew-05,5f3d537 with uncommitted changes,GDS and whole sign-off (failed constrained and record),19.0 (sign-off),0,9.5 (FF sign-off),not read,0,17705,99115
skew-06,uncommitted,GDS (branch from a copy of the mux; eco buffer removal),6.5 (flow extraction),n/a,9.6 (FF flow extraction),not read,0,n/a,99115
final-07,ed7a1a2,GDS and whole sign-off --record (release 1.3),12.6 (sign-off),0,6.2 (FF shift sign-off),not read,0,17583,99115
release-1.3,ed7a1a2,whole sign-off --release on the final-07 layout,12.6 (sign-off),0,6.2 (FF shift sign-off),not read,0,17583,99115
handoff-04,ed7a1a2,hand-off views of final-07 and their read-backs,n/a,n/a,n/a,n/a,n/a,17583,99115
eco-01,uncommitted,ECO patch stage on the rebuilt release 1.3 block (no repair),-141.2 (flow),not read,8.5 (FF shift flow),n/a (incremental),0,not read,99115 + 498 - 62
eco-02,uncommitted,ECO patch and fix stages (repair on the patch alone),+6.0 (flow),0,8.5 (FF shift flow),n/a (incremental),0,not read,99115 + 498 - 62
eco-03,uncommitted,ECO fix stage with start cells locked,+0.9 to +1.8 (flow),0,8.5 (FF shift flow),n/a (incremental),0,not read,99115 + 498 - 62
eco-04,uncommitted,ECO fix stage with the SLVT and drive rule; signoff --only slack,12.5 (sign-off),0,6.3 (FF shift sign-off),n/a (incremental),0,not read,99115 + 498 - 62
eco-05,3fede6e,ECO after the plan review; sign-off of every group but the function groups,12.5 (sign-off),0,6.3 (FF shift sign-off),n/a (incremental),0,17631,99115 + 494 - 54
final-08,0661077,make signoff --record: release 1.3 rebuilt and ECO 1 on it (release 1.4),12.5 (sign-off),0,6.3 (FF shift sign-off),n/a (incremental),0,17631,99115 + 494 - 54
release-1.4,0661077,whole sign-off --release on the final-08 layout,12.5 (sign-off),0,6.3 (FF shift sign-off),n/a (incremental),0,17631,99115 + 494 - 54
handoff-05,0661077,hand-off views of final-08 and their read-backs,n/a,n/a,n/a,n/a,n/a,17631,99115 + 494 - 54
eco2-01,uncommitted,ECO 2 first cone (borrow into oldest's subtraction),-41.0 (flow),n/a,n/a,n/a (incremental),not routed to sign-off,not read,99115 + 494 - 54 + 65 - 268
eco2-02,uncommitted,ECO 2 reach with the next newest_lag; nearest-pin placement,-139.6 (flow),n/a,n/a,n/a (incremental),not read,not read,99115 + 494 - 54 + 85 - 266
eco2-03,uncommitted,ECO 2 reach + 4; parser CHECK from the state register,-18.2 (flow),n/a,n/a,n/a (incremental),not read,not read,99115 + 494 - 54 + 86 - 266
eco2-04,uncommitted,ECO 2 taps; signoff --only slack and electrical pass,6.0 (flow),n/a,8.5 (FF shift flow),n/a (incremental),0,not read,99115 + 494 - 54 + 111 - 266
eco2-05,uncommitted,ECO 2 nets named eco2_net_*,6.0 (flow),n/a,8.5 (FF shift flow),n/a (incremental),0,not read,99115 + 494 - 54 + 111 - 266
eco2-06,uncommitted,ECO 2 reach + next cancel_mode (review row W2),-104.0 (flow),n/a,8.5 (FF shift flow),n/a (incremental),not read,not read,99115 + 494 - 54 + 109 - 266
eco2-07,uncommitted,ECO 2 cone constraints with late arrivals,-11.3 (flow),n/a,8.5 (FF shift flow),n/a (incremental),not read,not read,99115 + 494 - 54 + 114 - 266
eco2-08,299a2b0,ECO 2 arrivals bit by bit; whole sign-off but record (design and coverage rerun),12.5 (sign-off),0,6.3 (FF shift sign-off),n/a (incremental),0,17616,99115 + 494 - 54 + 111 - 266
final-09,af0e9be,make signoff --record: release 1.3 rebuilt with ECO 1 and ECO 2 on it (release 1.5),12.5 (sign-off),0,6.3 (FF shift sign-off),n/a (incremental),0,17616,99115 + 494 - 54 + 111 - 266
release-1.5,af0e9be,whole sign-off --release on the final-09 layout,12.5 (sign-off),0,6.3 (FF shift sign-off),n/a (incremental),0,17616,99115 + 494 - 54 + 111 - 266
handoff-06,af0e9be,hand-off views of final-09 and their read-backs,n/a,n/a,n/a,n/a,n/a,17616,99115 + 494 - 54 + 111 - 266
synth-01,9eb3f13,synthesis and full flow of the merged RTL at medium and high effort,+13.1 / +20.7 (flow),n/a,+8.4 / +9.9 (FF flow),n/a,0,n/a,100086 / 99696
spares-01,c2e072a,make final with 160 spare groups (check cdae276),1.56 (SS func flow extraction),0,9.95 (FF),n/a (incremental),0,18067.7,123578 + 2240 spare and tie
handoff-07,caf1723,hand-off views of final-11 and their read-backs,n/a,n/a,n/a,n/a,n/a,n/a,n/a
final-10,b00fef2,make signoff --record: SIGNOFF FAIL on port skew (core_clk scan_in[10] port register 42.7 ps > 37.0 ps),23.6 (sign-off),0,7.3 (sign-off),not read,0,n/a,99670
final-11,caf1723,make signoff --record: SIGNOFF PASS; the fine delay's branch 3 group 18 ps short of its offset in the flow's extraction,25.1 (sign-off),0,7.4 (sign-off),not read,0,17902,99670
final-12,5ff339e,make signoff --record (release 2.0): SIGNOFF PASS; project checks pass but unit_cells,24.9 (sign-off),0,8.8 (FF sign-off),not read,0,17901,99670
handoff-08,5ff339e,hand-off views of final-12 (release 2.0) and their read-backs; four damaged-view tests each FAIL exit 2,n/a,n/a,n/a,n/a,n/a,17901,99670
release-2.0,5ff339e,whole sign-off --release on the final-12 layout: SIGNOFF PASS 29 passed; record 21 of 21,24.9 (sign-off),0,8.8 (FF sign-off),not read,0,17901,99670
eco3-01,uncommitted,ECO 3 in 15 spares on release 2.0's routed block: frozen 7 of 7 (28 nets rerouted); whole sign-off stopped when the bench's reset_fh failed (6 errors),19.3 (flow),0,10.0 (FF flow),n/a,0 (router),17901,n/a
eco3-02,eedc990,ECO 3 in 25 spares (ENABLE compare and base hold): sign-off 24 passed; design gatesim equiv drc lvs record failed on stale inputs and 16 bench runs,24.9 (sign-off),0,8.8 (FF sign-off),n/a,0 (router),17901,99738 (the synthesis of eco3-01)
eco3-03,d72f667,sign-off --only design gatesim equiv drc lvs on eco3-02's layout with the named synthesis: all pass,n/a,n/a,n/a,n/a,0,17901,n/a
eco3-tests-01,d72f667,ECO 3's cases: all pass on the patched RTL; commits (135 errors) and transient (16) fail on release 2.0's RTL,n/a,n/a,n/a,n/a,n/a,n/a,n/a
final-13,2fdd3fc,make signoff --record (release 2.1): SIGNOFF PASS ntc-eco3 29 passed; project checks pass but unit_cells,24.9 (sign-off),0,8.8 (FF sign-off),not read,0,17901,97893 (the patched RTL's synthesis)
handoff-09,2fdd3fc,hand-off views of final-13 (release 2.1) and their read-backs; four damaged-view tests each FAIL exit 2,n/a,n/a,n/a,n/a,n/a,17901,n/a
release-2.1,2fdd3fc,whole sign-off --release on the final-13 layout: SIGNOFF PASS ntc-eco3 30 passed; record 21 of 21,24.9 (sign-off),0,8.8 (FF sign-off),not read,0,17901,97893
power-01,2fdd3fc,power breakdown of release 2.1 (the release run of final-13's layout): 124.55 mW,n/a,n/a,n/a,n/a,n/a,17901,97893
power-02,e33c265,first layout of the gated RTL (P1 to P4): sign-off --only power slack clocks electrical all pass; 114.56 mW,13.8 (sign-off),0,3.7 (FF sign-off),not read,not run,n/a,98819
skew-06,1737fca,offsets derived on the no-offset tree of the second attempt's placement: 304 groups; 91 offsets with ten hold-outs,n/a,n/a,n/a,n/a,n/a,n/a,98819
final-14,6b5eece,make signoff --record (first release candidate of 2.2): SIGNOFF FAIL on rtl ($mem_v2); project checks fail clock skew 60.8 ps and offsets and spare reach,16.9 (sign-off),0,8.8 (FF sign-off),not read,0,18339,98793
release-equiv-01,660592f,searches of the gated RTL against release 2.1's RTL: fold and P1 exit 0; P2 to P5 exit 2 (undecided),n/a,n/a,n/a,n/a,n/a,n/a,n/a
final-15,1737fca,make signoff --record (release 2.2): SIGNOFF PASS 28 passed; 112.48 mW,25.4 (sign-off),0,6.8 (FF sign-off),not read,0,18274,98793
handoff-10,1737fca,hand-off views of final-15 (release 2.2) and their read-backs; four damaged-view tests each FAIL exit 2,n/a,n/a,n/a,n/a,n/a,18274,98793
power-03,1737fca,power breakdown of release 2.2 (final-15): 112.48 mW,n/a,n/a,n/a,n/a,n/a,18274,98793
release-2.2,1737fca,whole sign-off --release on the final-15 layout: SIGNOFF PASS 29 passed; record 21 of 21,25.4 (sign-off),0,6.8 (FF sign-off),not read,0,18274,98793
mends-01,bc84971,locked bench on the cases of the mends: every new case FAIL on release 2.2's RTL and PASS on the final RTL,n/a,n/a,n/a,n/a,n/a,n/a,n/a
final-16,bc84971,make signoff --record (first candidate of release 2.3): SIGNOFF FAIL on synth_cells 101006; clock check FAIL insertion 407.2 ps,19.8 (sign-off),0,6.6 (FF sign-off),not read,0,18373,101006
final-17,7301724,make signoff --record (release 2.3): SIGNOFF PASS 28 passed; 111.12 mW; spare reach 25.4 um listed,19.0 (sign-off),0,4.6 (FF sign-off),not read,0,18016,98139
handoff-11,7301724,hand-off views of final-17 (release 2.3) and their read-backs; damaged-view tests not repeated,n/a,n/a,n/a,n/a,n/a,18016,98139
completion-01,fa82f99,RTL engine and queue: flag-to-completion bound derived (401/493/604 at LAGS 2/3/4); schedule search longest 382/471/575; COEF packet stream holds a change 1199 and 2399 cycles (150 and 300 packets),n/a,n/a,n/a,n/a,n/a,n/a,n/a
coefhold-01,0632f15,COEF packets back to back: release 2.3's unit holds updates and preloads without limit; mended (three forms); unit probe waits 22/31/40 at LAGS 2/3/4; coefburst and switchburst FAIL on 2.3 and PASS on 2.4,n/a,n/a,n/a,n/a,n/a,n/a,n/a
final-18,c221f6b,make signoff --record (release 2.4): SIGNOFF PASS 28 passed; 111.78 mW; every project check passes but rls-cells (34416 OPEN),22.6 (sign-off),0,4.8 (FF sign-off),not read,0,18135,99125
handoff-12,c221f6b,hand-off views of final-18 (release 2.4) and their read-backs; damaged-view tests not repeated,n/a,n/a,n/a,n/a,n/a,18135,99125
release-01,c221f6b,signoff run --release on the build of final-18 (release 2.4): SIGNOFF PASS 29 passed; record compared,n/a,n/a,n/a,n/a,n/a,18135,99125
abandon-01,4517036,case abandon: RTL PASS (seeds 1 and 3 to 8; seed 2 fails one first-epoch flag as the flush case does); RTL with the committed bit set by any token of the branch FAIL 116 errors; function groups of the sign-off command pass,n/a,n/a,n/a,n/a,n/a,n/a,n/a
