run,date,commit,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
standin-place-1,2026-12-22,uncommitted,stand-in units,3_place,-139.2,-666477,-11.0,,,122634,32593
standin-place-3,2026-12-22,uncommitted,stand-in units,3_place,15.1,0,-9.5,,,122634,32593
standin-cts-1,2026-12-22,uncommitted,stand-in units,4_cts,-129.6,-18564,2.1,,,122634,33715
standin-cts-2,2026-12-22,uncommitted,stand-in units,4_cts,-0.3,-0.3,4.9,,,122634,33715
standin-route-1,2026-12-22,uncommitted,stand-in units,5_route,12.3,0,6.0,0,12,122634,33935
real1,2026-12-22,uncommitted,RTL with polar stand-in,6_final,-11.7,-581,5.9,0,0,175859,43198
real2,2026-12-22,uncommitted,RTL with polar stand-in,6_final,-0.7,-0.7,6.8,0,0,152987,39246
real3,2026-12-22,uncommitted,RTL with polar stand-in,6_final,-9.4,-70,7.6,0,0,152987,39181
snap1,2026-12-22,uncommitted,RTL,6_final,-17.3,-365,7.3,0,0,127553,34318
default,2026-12-22,uncommitted,RTL,6_final,5.0,0,7.5,0,0,122644,33384
hooks,2026-12-22,uncommitted,RTL,6_final,-17.3,-369,7.3,0,0,127553,34318
r24a-sram-cells,2026-12-22,bcb04cf,RTL,6_final,3.3,0,6.6,0,0,96366,28244
final,2026-12-22,b0eb52c,RTL LANES=24,6_final,3.3,0,6.6,0,0,96366,28244
signoff-clean-1,2026-12-22,ab2a8a2,RTL LANES=24,signoff PASS,11.7,0,5.7,0,0,96403,28089
signoff-clean-2,2026-12-22,3de067c,RTL LANES=24 (outline grown),signoff PASS,8.9,0,3.6,0,0,96626,28063
signoff-clean-3,2026-12-22,8a04c15,RTL LANES=24,signoff PASS,13.2,0,6.1,0,0,96626,27988
signoff-clean-4,2026-12-22,1d73f74,RTL LANES=24 (new machine),signoff PASS,13.2,0,6.1,0,0,96626,27988
unread-bits-1,2026-12-22,3695545,RTL LANES=24 (unread register bits removed),6_final,5.5,0,5.3,,0,97489,28342
pdn-base,2026-12-22,f2f9bea,RTL LANES=24 (grid of record),6_final,7.5,0,6.2,0,0,96626,28185
pdn-m8-vertical,2026-12-22,uncommitted,RTL LANES=24 (M8 north-south without M7 straps),6_final,0.5,0,6.1,0,0,96626,28243
closure-1,2026-12-22,762c1a1,RTL LANES=24 (exact detector energies; hold margin 10 ps),6_final,9.2,0,2.6,0,0,114217,31167
closure-2,2026-12-22,f64feec,RTL LANES=24 (ECO repairs hold to the margin),signoff FAIL (bench expectation),9.2,0,11.7,0,0,114217,31354
signoff-release-1,2026-12-22,a1baf87,RTL LANES=24 (release bars),signoff FAIL (gatesim: bench read past its case file),9.2,0,11.7,0,0,114217,31354
signoff-release-3,2026-12-22,26a6975,RTL LANES=24 (release bars),signoff PASS,9.2,0,11.7,0,0,114217,31354
signoff-release-4,2026-12-23,c3637d7,RTL LANES=24 (release bars; report payload mask and queue head drop),signoff PASS,12.1,0,11.2,0,0,113243,31306
grid-1,2026-12-23,uncommitted,RTL of c3637d7; supply on M8 and M9 (1.35 um segments; one landing a strap),6_final (sign-off IR fail: VDD 3.18%),1.2,0,12.1,0,0,113243,31312
grid-2,2026-12-23,uncommitted,as grid-1 with 1.89 um segments; three landings a strap; rail ends fed by cuts,6_final (406 router violations; sign-off IR fail: VSS 3.56%),,,,0,406,113243,
grid-3,2026-12-23,uncommitted,as grid-2 with stacks 0.5 um apart,6_final,3.6,0,12.0,0,0,113243,31325
grid-4,2026-12-23,uncommitted,as grid-3 without the rail-end cuts; first VSS strap at full width,6_final (sign-off IR 2.45% VDD 2.16% VSS; DRC and LVS pass),6.1,0,12.0,0,0,113243,31251
signoff-release-5,2026-12-23,6c2b01b,RTL LANES=24 (release bars; supply on M8 and M9 alone),signoff PASS,11.9,0,11.3,0,0,113243,31251
signoff-release-6,2026-12-23,9b44ffc,RTL LANES=24 (release bars; layout of release 1.1; hand-off SPEF equal to sign-off's),signoff PASS,11.9,0,11.3,0,0,113243,31251
gate-1,2026-12-23,uncommitted,SRAM clock gates with the 1x gate (tree: macros 88 ps late; 13034 hold buffers),6_final,0.3,0,12.0,0,0,113414,31588
gate-2,2026-12-23,uncommitted,8x SRAM clock gates and configuration word gates,6_final (sign-off 110.89 mW; setup 14.1 hold 8.1 ps; IR 2.89% VDD),10.8,0,10.1,0,0,113077,31258
gate-3,2026-12-23,uncommitted,as gate-2 with the routed stages timed on OpenROAD's extraction,6_final,14.1,0,10.2,0,0,113077,31259
gate-4,2026-12-23,uncommitted,as gate-3 with the SRAM gates opened in reset; ECO setup margin 5 ps,6_final (sign-off 110.54 mW; setup 6.2 hold 12.0 ps; IR 3.34% VDD: fail),5.2,0,12.0,0,0,113373,31354
gate-5,2026-12-23,uncommitted,as gate-4 with tree buffers kept 3 um from the SRAMs' sides,6_final (sign-off 110.44 mW; setup 5.5 hold 12.2 ps; IR 2.43% VDD 2.12% VSS),5.2,0,12.2,0,0,113373,31337
eco-1,2026-12-23,uncommitted,as gate-5 with the ECO's setup margin at 14 ps,6_eco (3 rounds; 167 cells resized),6.3,0,12.2,0,0,113373,
eco-2,2026-12-23,uncommitted,as eco-1 with setup repair spending up to 20% of area for 1% of period,6_eco round 1 (stopped),5.1,0,12.2,0,0,113373,
signoff-release-7,2026-12-23,2d13d87,RTL LANES=24 (release bars; SRAM and configuration word clock gates),signoff PASS (110.44 mW),5.5,0,12.2,0,0,113373,31337
tree-1,2026-12-24,uncommitted,RTL LANES=24; SRAM gates on the clock net for the tree; RTL gates ICGx2_SL at their flops' centre; hold repaired on the routed stages only (10 ps at global route; 6 ps reserve in the ECO),6_final (sign-off timing: setup 15.2 hold 6.0 ps; clock report skew 25.3 SS 19.3 FF; 2456 hold buffers; GRT 659/585),15.2,0,6.0,0,0,113373,30690
density-66,2026-12-24,uncommitted,as tree-1 with placement density 0.66,6_final (skew 31.9 SS 22.8 FF; 3139 hold buffers; GRT 429/407),14.3,0,6.1,0,0,113373,
density-68,2026-12-24,uncommitted,as tree-1 with placement density 0.68,6_final (skew 29.4 SS 25.9 FF; 2517 hold buffers; GRT 458/461),14.0,0,6.1,0,0,113373,
tree-2,2026-12-24,uncommitted,as density-68 with the SRAMs' setup and hold checks derated by 10%,6_eco round 1 (stopped: GRT 616/581),7.4,0,1.9,0,,113373,
density-64,2026-12-24,uncommitted,as tree-2 with placement density 0.64,6_eco round 2 (stopped: setup 11.8 ps under the aim of 11.9; GRT 491/409),11.8,0,6.1,0,0,113373,
tree-3,2026-12-24,3d6346d,as tree-2 with placement density 0.66,6_final (skew 33.2 SS 25.7 FF; 2920 hold buffers; GRT 473/421; sign-off timing setup 14.4 hold 5.8 ps; IR VDD 3.03% failed),14.4,0,5.8,0,0,113373,30641
tree-4,2026-12-24,e268638,tree-3 routes with the ECO's hold margin at the reserve plus 1 ps,6_final (setup 14.0 hold 7.1 ps in the flow; the IR miss of tree-3 stays),14.0,0,7.1,0,0,113373,
gates-in-tree,2026-12-24,uncommitted,tree-4 with the RTL gates also moved off the SRAM rail ends in the tree stage,5_route (stopped: GRT 2312/2286; the tree stage's setup repair resized 188 cells against 13971),,,,2312,,113373,
tree-5,2026-12-24,e9cccfe,tree-4 with the ECO moving 26 RTL gates out of the 3 um strips beside the SRAMs,6_final (skew 35.2 SS 25.6 FF; 2980 hold buffers; GRT 473/421; sign-off timing setup 14.4 hold 6.8 ps; IR VDD 3.032% failed),14.4,0,6.8,0,0,113373,
tree-6,2026-12-24,32ec302,tree-4 with the ECO moving 232 clock cells past the first via stack beside the SRAMs,6_final (skew 40.2 SS 30.0 FF; 4101 hold buffers; GRT 473/421; setup 14.0 hold 7.1 ps in the flow),14.0,0,7.1,0,0,113373,
signoff-release-8,2026-12-24,32ec302,RTL LANES=24 (release bars; planned clock tree and hold repair on the routed stages),signoff PASS (109.05 mW; setup 14.2 hold 6.8 ps; IR 1.97% VDD; 4101 hold buffers),14.2,0,6.8,0,0,113373,
base-1,2026-12-24,a662c3b,release 1.4 built again with the SS drop corner of the limits and scan_en free in mode shift,signoff --only slack power ir (DEF equal to signoff-release-8; shift setup -910 ps from scan_en to the 113 ring_clk flops; IR at SS 12.2 and 12.5 mV; 100.14 mW at SS),-910.0,,6.8,,,113373,
fix-1,2026-12-24,cc614b8,RTL with six of the seven faults mended,6_final (skew 43.5 SS; mean insertion 354.5 ps SS),14.3,0,7.1,,0,,
fix-2,2026-12-25,4d0c465,RTL with all seven faults mended,6_final and signoff --only (flow setup 10.5 hold 3.0 ps; sign-off setup 10.7 hold 1.5 ps at scan_in[11]; IR at SS 12.97 mV 2.06%; 101.45 mW at SS; 127995 placed cells),10.7,0,1.5,,0,114827,
fix-3,2026-12-25,bbbd067,fix-2 with the ECO reading the constraints again after each extraction,6_final and signoff --only (flow setup 13.9 hold 7.1 ps; sign-off setup 14.2 hold 7.0 ps),14.2,0,7.0,,0,114827,
signoff-release-9,2026-12-25,48a9b29,RTL LANES=24 with seven faults mended (release bars),signoff FAIL: crossings and record (27 passed; 101.45 mW at SS; setup 14.2 hold 7.0 ps; IR at SS 2.06% VSS; 4712 hold buffers),14.2,0,7.0,0,0,114827,
signoff-release-10,2026-12-25,15f8efe,RTL LANES=24 with seven faults mended (release bars),signoff PASS (29 passed) and the own checks of make signoff passed; DEF byte-equal to signoff-release-9 (101.45 mW at SS; setup 14.2 hold 7.0 ps; IR at SS 2.06% VSS; 4712 hold buffers),14.2,0,7.0,0,0,114827,
vote-1,2026-12-25,3c82958,RTL LANES=24 with the hop vote,6_final and signoff --only (flow setup 13.6 hold 7.1 ps; sign-off setup 14.4 hold 6.7 ps; 102.21 mW at SS; 132713 placed cells; skew 46.3 SS; record renewed),14.4,0,6.7,567,0,119060,21148
signoff-release-11,2026-12-25,e481e9c,RTL LANES=24 with the hop vote (release bars),signoff PASS (29 passed) and the own checks of make signoff passed; DEF byte-equal to vote-1 (102.21 mW at SS; setup 14.4 hold 6.7 ps; IR at SS 2.07% VSS; 3687 hold buffers; mutants 27 of 30 and 19 of 20),14.4,0,6.7,567,0,119060,21148
list16x2-1,2026-12-25,uncommitted,RTL LANES=24 with the floor mend and a reference list of 16 per domain,6_eco (5 rounds tried by hand stayed at -0.45 ps; 122503 synthesized cells; first global route 529 gcell edges),-0.45,,7.07,529,,122503,
list8-1,2026-12-25,af270be,RTL LANES=24 with the floor mend and the shared reference list,6_eco (setup -35.0 ps after the tree and -16.3 after three ECO rounds on soft_mrc m1_real and m1_imag; first global route 494 gcell edges),-16.3,,7.09,494,,119059,
feed-1,2026-12-25,1131b1d,RTL LANES=24 with the floor mend and the shared reference list; ECO moves soft_mrc's estimate gate one tree buffer up,6_final and make checks (flow setup 3.8 hold 7.1 ps; 134119 placed cells; 4171 hold buffers; skew 45.7 SS),3.8,0,7.1,494,0,119059,
signoff-release-12,2026-12-25,1131b1d,RTL LANES=24 release 1.7 candidate (release bars),signoff FAIL (27 passed; goals: setup 4.2 ps against 11.9; record: excepted endpoints 82258 against 82033); DEF byte-equal to feed-1 (102.44 mW at SS; hold 6.7 ps; IR at SS 2.39%),4.2,0,6.7,494,0,119040,21298
eco6-1,2026-12-25,uncommitted,as feed-1 with up to six ECO rounds,6_eco (rounds 4 and 5 stayed at +3.82 ps and routed nothing more),3.82,0,7.12,494,,119059,
base-1,2026-12-26,f83ca76,RTL LANES=24 as feed-1 rebuilt from synthesis on this machine,6_eco (setup and hold as feed-1: 3.82 and 7.13 ps; first global route 494 and 419 gcell edges),3.82,0,7.13,494,,119059,
eco-price-1,2026-12-26,uncommitted,as base-1 with the repair's price of speed at 20 and high effort ahead of the ECO rounds,6_eco round 1 (setup +1.854 ps after the first repair against +1.858 in base-1; stopped),1.85,,,494,,119059,
eco-routed-1,2026-12-26,uncommitted,as base-1 with the router's own repair of routed timing in place of the ECO rounds,6_eco (stopped: detailed routing found no access point for clock cells that the ECO had moved; a second try with placement legalized first was stopped once select-1 closed),,,,494,,119059,
floor-1,2026-12-26,e82078a,RTL LANES=24 with the noise floor's limit,6_eco (setup +6.1 ps on det_select score_pair: 565 ps of logic from energy2; hold 7.17 ps; 459 and 451 gcell edges),6.14,0,7.17,459,,119071,
select-1,2026-12-26,c766eb6,RTL LANES=24 with the judge's share-test bounds one stage earlier,6_final and make checks (flow setup 14.0 ps after the tree +12.3 ps; hold 7.2 ps; 579 and 495 gcell edges),14.02,0,7.21,579,0,120209,
record-13,2026-12-26,c766eb6,select-1's build,signoff --only size placement routing power slack constrained exceptions sdc --record (setup 14.1 ps func SS; hold 6.7 ps; 101.06 mW; 82558 endpoints under exceptions),14.09,0,6.75,579,,120190,21170
signoff-release-13,2026-12-26,9ed418d,RTL LANES=24 noise floor limit without the hopping identity (release bars),stopped by hand after the flow and the first checks once the hopping identity closed timing; no verdict,,,,,,,
ident-1,2026-12-26,uncommitted (as 05558ff),RTL LANES=24 with the hopping identity and a 48-place event queue,6_eco (setup +5.9 after the tree; ECO -18.5 then +4.5 then +14.4 ps; hold 7.10 ps; 644 and 580 gcell edges),14.38,0,7.10,644,,130270,
ident-2,2026-12-26,4bcc000,as ident-1 from main's build,6_final and make checks (same ECO figures as ident-1; 145159 placed cells; SLVT 16.9%; skew 51.8 ps SS),14.38,0,7.10,644,0,130270,
record-14,2026-12-26,d6d6e0a,ident-2's build,signoff --only size placement routing power slack constrained exceptions sdc --record (setup 14.5 ps func SS; hold 7.0 ps; 101.72 mW; 93001 endpoints under exceptions; 130251 synthesized cells),14.55,0,6.99,644,,130251,23359
signoff-release-14,2026-12-26,9dd7b34,RTL LANES=24 release 1.7 with the hopping identity (release bars),signoff FAIL (28 passed; rtl: the check's reading of the RTL left a memory cell of cand_identity's unpacked mask array that no Liberty maps); DEF as ident-2; setup 14.5 ps; 111 min 40 s,14.5,0,7.0,644,0,130251,23359
ident-3,2026-12-26,uncommitted (as 2ae7f0d without its comment),RTL LANES=24 with the identity search's masks as one packed vector,6_eco (register names changed; +1.8 ps after the tree; 669 and 633 gcell edges; ECO +0.2 then +8.8 then +13.7 ps and +14.0 after its last round; hold 7.08 ps),14.01,0,7.08,669,,130251,
record-15,2026-12-26,2ae7f0d,ident-3's build (final DEF byte-equal to signoff-release-15's),signoff --only size placement routing power slack constrained exceptions sdc --record (setup 14.2 ps func SS; hold 7.0 ps; 101.05 mW; 93001 endpoints under exceptions),14.23,0,7.04,669,,130251,23345
signoff-release-15,2026-12-26,2ae7f0d,RTL LANES=24 release 1.7 (release bars),SIGNOFF PASS (29 passed; 2 h 7 min; own checks passed: scan shift; four-state on both netlists; three proofs exit 0; 2 h 18 min in all); DEF byte-equal to ident-3; 101.05 mW; IR 2.55%; coverage 98.6/97.3; mutants 26 of 30 and 19 of 20,14.23,0,7.04,669,0,130251,23345
