run,commit,rtl,streams,stage,wns_slow_ns,tns_slow_ns,hold_slow_ns,overflow,drc,area_um2,logic_cells,note
first_synth,70eb482,first RTL,64,synthesis,,,,,,4374023,183000,per-head 64:1 window selection; GPL-0301 utilisation 120%
a_trial_place,096aef59+work,restructured (mid-edit slice),64,placement,-0.396,-73.8,-0.227 (ideal clocks),,,2085458,65675,64% on 2130 x 1520 um
a_trial_place,096aef59+work,same,64,global route estimate,-0.732,-733.3,-0.231,0,,2085458,65675,Metal2 66% and Metal3 61% used
s40_synth,096aef59+work,same,40,synthesis,,,,,,2120000,50524,sizing point
s40_synth2,working tree,slice and ingress rewritten,40,synthesis,,,,,,,50287,106224 cells with ABC buffers; 8264 flops
s40_synth3,cb52edc,calendar reads ahead,40,synthesis,,,,,,2177017,52594,signoff size: 52594 cells buffers and ties aside (111274 in all); 8608 flops
b_clock_tree,25e0446,head gates on registered terms,40,clock tree,-0.155,-0.42,0.038,,,,,tree without macro insertion delay; from -1.342 at cb52edc
c_first_route,25e0446+103cb25,same,40,placement (ideal clocks),-0.309,-7.4,-0.121,,,1885764,,57% of 2147 x 1535 um
c_first_route,25e0446+103cb25,same,40,global route,-0.647,-89.7,0.052,0,,1999490,,flow's own timing
c_first_route,25e0446+103cb25,same,40,final (sign-off),-0.538,-24.5,-0.108 slow / -0.064 fast,0,19083 (sign-off routing),1999664,,185 setup endpoints; router 0 violations
d_frozen_route,10999e5+fbaa438,frozen RTL,40,final (sign-off so_pre),-0.474,-13.07,0.228 slow / 0.074 fast,0,0 (sign-off routing),2048403,,185 setup endpoints from gated expected_q; flow's nominal timing read -0.205
e_free_expected,817650f+143eaf8,expected_q on the free clock,40,clock tree,-0.237,-0.36,0.057 slow / 0.031 fast,,,2021925,,
e_free_expected,817650f+143eaf8,same,40,final (sign-off so_e),-0.623,-1.98,0.243 slow / 0.095 fast,0,0,2038200,58258,25 endpoints; counter read over long nets
f_useful_skew,817650f+2cab0f0,same,40,final (sign-off so_g),0.006,0,0.243 slow / 0.101 fast,0,0,2038639,58258,two repair rounds after routing and two useful-skew clock buffers
g_revision_b,1cfba9d+eco,revision B patch,40,final (flow),-2.512,-5.896,0.242 slow / 0.101 fast,,0 (router),,,metal-only fix; 6 antenna nets; not signed off
i_revision_b (second fix),a5de0e6 (trial),revision B patch,40,final (flow),0.006,0,0.243 slow / 0.100 fast,,0 (router),,,credit logic kept beside the counter; 1 antenna net; two skip nets at 9 loads
i_revision_b (third fix),a5de0e6,revision B patch,40,final (sign-off so_j_revb),0.005,0,0.243 slow / 0.101 fast,,0 (router),,,antenna nets given spare gate inputs; XOR below Metal1 clean
j_release,31e08ee (layouts built at 4e00b18),817650f,40,release sign-off of both revisions (make signoff),0.006 (A) / 0.005 (B),0,0.243 slow / 0.101 fast,,0,2038639,58258,fresh clone with an empty build folder; SIGNOFF PASS in --release for both revisions
j_deck_tiles,92f8edd (GDS of release 1.0),817650f,40,"DRC extra part (kit maximal set) in 4 x 4 windows, both revisions",,,,,0 (A and B),,,"own check make deck-tiles; 31,933 markers from the cuts not counted; fault cases 4 of 4"
j_deck,31e08ee (GDS of release 1.0),817650f,40,"whole DRC deck with its extra part, flat (signoff oru_deck.toml --only drc), both revisions",,,,,0 (A and B),,,"deck_a 18398 s, deck_b 17641 s; extra part 292 rule lines each, 0 errors; SRAMs black boxes"
k_list_search (placement),ab4e6a1,list search of release 1.1,40,placement,-0.477 (ideal clocks) / -0.780 (gate lead),-41.7 / -758.5,not repaired,0 (route estimate),,,66464,density 0.66; 0.60 gave -0.491 / -110.4 ideal
k_list_search,ab4e6a1,list search of release 1.1,40,final (sign-off so_k1 without --record),-0.325,-27.1,0.268 slow / 0.098 fast,0,0,2242845,66464,196 endpoints on the slices' expected_q; utilisation 62.7%; revision B script stops at port 5's grant
l1,3452c7b,list search with the split first sum,40,global route (stopped in detailed route),-0.930 (placement -0.664 ideal clocks; tree -0.380),-280.8,-0.014,0,,,,flow of 3452c7b; utilisation 62.9% and spares 121.1 um at global route
l2,3452c7b (flow changes uncommitted),list search with the split first sum,40,global route (stopped in detailed route),-0.947 (tree -0.316),-877.5,-0.050,0,,,,"shared ties (3,857 removed), 218 spare clusters, 8-x/4-x tree at 400 um with gate subtrees counted"
l3,3452c7b (flow changes uncommitted),list search with the split first sum,40,global route (stopped in detailed route),-0.954 (tree -0.321),-205.3,-0.132,0,,,,as l2 with gate subtrees not counted and desc_local 0.8 ns early
l4,3452c7b (flow of d3dff02 without the expected_q subtrees),list search with the split first sum,40,final,-0.397,-10.6,0.230 slow / 0.028 fast,0,0,2170318,,"8-x tree at 300 um; worst: walk offset loop, slice 1 expected_q loop, search first sum; utilisation 60.7%, spares 2.08% at 105.0 um"
l5,840be05,walk offset in halves (cdeb595),40,global route (stopped),-1.162 (placement -1.240 ideal clocks; tree -0.718),-702.5,-0.069,0,,,,synthesis 5% smaller; global placement -1.536 (densities 0.60 and 0.72 gave -1.612 and -1.567)
l4_revb,266927a (eco.tcl) on l4's database,revision B patch,40,final (metal-only ECO),-0.398,-10.7,0.231 slow / 0.028 fast,,0,,,"clusters chosen together; 2 antenna nets fixed by far donors; XOR below Metal1 identical; -0.705 on host_wdata[3] before the read cluster was moved"
m1,91548f8,each unit mapped alone; stage 3 sums and compares the raw interval and the minimum side by side,40,final,-0.325,-0.954,0.279 slow / 0.100 fast,0,0,2222587,73276,"global placement -0.218; placement -0.002 ideal clocks; tree -0.231; 18 misses all in the list search's 32-bit sums; sign-off so_m1: 26 passed, structure (stale allow entry), clocks (port skew 0.574 ns at a chain end behind the base gate) and record failed; utilisation 62.2%"
m2,ea1766a's stage 3 and step pair without the split adders,same,40,detailed route (stopped),-1.053 (global route),-161.0,0.054,0,,,,"no better than m1 at global route; stopped for m3"
m3,ea1766a,the list search's wide sums as split adders,40,final,0.052,0,0.257 slow / 0.054 fast,0,0,2222603,,"placement -0.138 ideal clocks; tree -0.104; global route -0.795; routed -0.546 then +0.055 after two repair rounds; chain ends behind clock gates"
m4,a1c5bd5,m3's RTL; scan chains restitched from m3's spares stage,40,final,0.007,0,0.250 slow / 0.054 fast,0,0,2222451,73167,"global route -0.848; routed -0.657, then +0.009 after two repair rounds; sign-off so_m4 (--record) SIGNOFF PASS, 29 passed, setup +0.0066 ns; utilisation 62.15% (own floorplan check open); revision B's ECO stops on port 2 (no cluster within 300 um of the grant)"
n1,not committed (eco.tcl with grant repeaters),revision B patch on m4,40,final (metal-only ECO),-1.990,-6.052,0.250 slow / 0.054 fast,,0,,,"SKIP_SEEN flag -1.990 (strobe through two far clusters); credit_ok -1.30 to -0.88 through MUX2 selects; granted_q[1] -0.027"
n2,not committed (credit fix on revision A's grant path),same,40,final (metal-only ECO),-0.003,-0.003,0.250 slow / 0.054 fast,,0,,,"high_one_q: 8.4 fF of new coupling from the flag's net on a calendar net; host_wdata[3] antenna left after three rounds"
n3,not committed (command word bit from its tree),same,40,final (metal-only ECO),-0.003,-0.003,0.250 slow / 0.054 fast,,0,,,"antenna clean after one round; same coupling"
n4,65790c1,same,40,final (metal-only ECO),0.006,0,0.250 slow / 0.054 fast,,0,,,"changed nets over 200 um at three times the spacing; sign-off so_m4_revb2 SIGNOFF PASS, 30 passed, setup +0.0064 ns; XOR below Metal1 identical; 13 of 222 clusters used"
rel11,b7b00d2,release 1.1 (fresh clone),40,final (release run),0.101,0,0.280 slow / 0.048 fast,0,0,,,"make signoff in a fresh clone; synthesis 74 lines from m4's (build-path dependent); placement -0.086, tree -0.063, routed -0.539, +0.105 after two repair rounds; --release sign-off 29 passed, record failed (excepted_endpoints 14074 vs 14070); revision B's ECO stopped (misc_hit net at 8 loads); check-views 15 of 41"
p1,b80f60d,issue 23's mends (search job mask, tick-qualified timeout, per-class round robin, bridge resets in their own domains),40,global route (stopped in detailed route),-1.113,-79.5,0.095 slow,0,,,,"placement -0.225 ideal clocks; tree -0.344; 207 calendar endpoints failing at global route, worst search_hand_value_q (entry compare ahead of a shared adder); slices to -0.51"
p2,0d0525e,p1's RTL with the walk's steps and hand-off values formed apart,40,final,0.059,0,0.271 slow / 0.086 fast,0,0,2250737,,"placement -0.029 ideal clocks; tree +0.001; global route -0.807 (slice 2 expected_q, BIST data broadcast -0.60, calendar -0.57); routed -0.518, +0.082 after the first repair round; utilisation 62.9%; 227 spare clusters"
p2_revb,b55e23f (eco.tcl) on p2's database,revision B patch,40,final (metal-only ECO),0.054,0,0.273 slow / 0.086 fast,,0,,,"credit fix takes A21O last gates too; SKIP_SEEN read ANDed into the data gate's host-data input (first try, A21O behind the gate: -0.027 at host_wdata[3]); 13 of 227 clusters; XOR below Metal1 identical; sign-off 29 passed, rtl failed (state machines recoded differently by the check's own synthesis)"
p3,c3a5968,p2's RTL (0d0525e) with synthesis keeping the RTL's state encodings (-nofsm),40,final,0.101,0,0.192 slow / 0.022 fast,0,0,2252506,,"placement -0.160 ideal clocks (slice expected_q from binary seq_state); tree +0.005; global route -0.823; routed -0.753, +0.102 after the repair rounds; utilisation 63.0%; 227 spare clusters; sign-off SIGNOFF PASS, 29 passed, setup +0.1011, hold +0.0219 fast"
p3_revb,e3e86c1 (eco.tcl) on p3's database,revision B patch,40,final (metal-only ECO),0.045,0,0.192 slow / 0.022 fast,,0,,,"EXECUTE decoded from state[0] and not state[1]; antenna on the command word's bit 3 mended by donors near the violating pin (round 2); 14 of 227 clusters; XOR below Metal1 identical; sign-off SIGNOFF PASS, 30 passed, rtl included"
p4,c3a5968,"b652623: p3's RTL with the full-width time-step check, a jump dropping an unfixed change-time job and no host request while the hclk half is down",40,final,0.052,0,0.261 slow / 0.037 fast,0,0,2264387,,"placement -0.036 ideal clocks; tree -0.008; global route -0.772; routed -0.495, -0.050 after the repair rounds (step check's incrementer), +0.052 after useful skew; utilisation 63.3%; 230 spare clusters; sign-off SIGNOFF PASS, 29 passed, setup +0.0521, hold +0.0373 fast"
p4_revb,5620614 (eco.tcl) on p4's database,revision B patch,40,final (metal-only ECO),0.036,0,0.260 slow / 0.037 fast,,0,,,"A21OI grant gate on port 6 and NOR2 form of the EXECUTE write enable recognised; each compare's two latest counter bits on its NOR2 (try 3 had -0.056 at credit_ok_q[6]); 13 of 230 clusters; XOR below Metal1 identical; sign-off SIGNOFF PASS, 30 passed, rtl included"
