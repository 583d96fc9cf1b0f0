run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
00_first_synthesis,2026-12-21,attn_slice,place,23.7,0.0,3.9,,,5533.0,first placement at ARRAY_WIDTH 16; 35410 cells synthesized (27673 at 8 and 49662 at 32); all four modes within the 5% bar
00_first_synthesis,2026-12-21,attn_engine,place,59.9,0.0,,,,,first placement of the top with the slice's placement-stage abstract; shift +357.6 ps
01_slice_scan,2026-12-21,attn_slice,place,6.7,0.0,1.3,,,6910.4,ten chains of 1038-1039 flops; 27 lockup latches; longest hop 14.7 um
02_slice_cts,2026-12-21,attn_slice,cts,23.1,0.0,8.7,,,7403.7,memories back on their own clock; 3988 hold cells (4.1% of cell area)
03_slice_route,2026-12-21,attn_slice,final,34.6,0.0,12.4,0,0,,key row 1.08 um under the value row; fillers of each Vt; repair on extracted wires
04_slice_memory_clock,2026-12-21,attn_slice,final,33.2,0.0,11.8,0,0,,memory clock buffers; register skew 24.7 ps at SS
05_engine_scan,2026-12-21,attn_engine,place,-0.0,0.0,-8.7,,,5161.1,40 chains of 1264-1265 flops; shift WNS +584.6 ps
06_slice_output_slew,2026-12-21,attn_slice,final,42.0,0.0,11.9,0,0,,100 ps slew limit on slice outputs
07_scan_hop_guard,2026-12-21,attn_slice,final,36.9,0.0,11.8,0,0,7462.2,no hop over 25 um after routing; hold cells 5.9% of cell area
08_engine_route,2026-12-21,attn_engine,final,0.0,0.0,10.0,0,0,6723.6,slice grid halo; ring_rst_n removal and clk-ring hold kept in the layout's own mode; hold cells 14.8%
09_engine_hold_cells,2026-12-21,attn_engine,final,0.0,0.0,3.6,0,0,6719.3,hold margin 3 ps; hold cells still 14.1% (8255 added at global route); open
10_mutants,2026-12-21,attn_engine,rtl,,,,,,,engine bench mutants: 22 of 30 caught first; 27 of 30 and 20 of 20 after new checks
11_engine_hold_diagnosis,2026-12-21,attn_engine,groute,-0.0,0.0,0.8,,,6273.0,scratch copy: scan runs restitched by leaf after the tree; hold cells 11.6% at global route (14.1% before); not in the flow
12_slice_ir,2026-12-21,attn_slice,final,33.3,0.0,12.1,0,0,7316.6,M5 straps every 2.7 um and memory clock buffers 5 um out; signoff ir 0.22% VDD and 0.24% VSS against 0.48%
13_engine_scan_entry,2026-12-21,attn_engine,final,-0.0,0.0,2.8,0,0,5843.6,RTL scan entry latch; chains start at their slice; synchronizer pairs kept together; leaf-order restitch after the tree; hold cells 6.03%
14_engine_chain_ends,2026-12-21,attn_engine,final,-0.0,0.0,3.6,0,0,5771.1,ring_clk flops ahead of the clk flops in the last chains so scan_out launches on clk; crossings pass; hold cells 4.98%
15_engine_grid,2026-12-21,attn_engine,final,-0.0,0.0,4.9,0,0,5774.2,M7 every 5.4 um; own IR check 1.69% VDD and 1.64% VSS against 2.4% (2.57% VDD at 10.8 um)
16_slice_row_ends,2026-12-21,attn_slice,final,31.0,0.0,12.0,0,0,7419.2,straps at row ends beside the memories; own IR 0.439% VDD and 0.366% VSS against 0.6% (0.804/0.657 before)
17_slice_signoff,2026-12-21,attn_slice,signoff,35.3,0.0,11.8,0,0,7419.2,whole sign-off run: SIGNOFF PASS (27 passed); GDS with the memory as an empty black box
18_engine_electrical,2026-12-21,attn_engine,final,-0.0,0.0,4.5,0,0,6101.6,every port buffered; repair keeps 10% slew margin and cuts wires over 35 um; rst_n removal repaired in flow mode; hold cells 6.33%
19_engine_signoff,2026-12-21,attn_engine,signoff,0.0,0.0,4.0,0,0,6063.1,whole sign-off run on 68dd85f: SIGNOFF OPEN (28 passed; ir open at 2.47% VDD against 1.92%)
20_engine_drop_at_bumps,2026-12-21,attn_engine,final,-0.0,0.0,3.6,0,0,6003.1,sign-off drop at the bump array: 2.09% / 1.99% at the slices' centres; bump columns aligned 2.03% / 2.04%; with M8 every 25 um 1.46% / 1.53% against 1.92% (slices at 37.65 mW)
21_mutants_width8,2026-12-21,attn_engine,rtl,,,,,,,engine mutants at width 8: 27 of 30 and 20 of 20 caught before and after; 3 survivors not visible at the ports
21_mutants_width8,2026-12-21,attn_slice,rtl,,,,,,,slice mutants at width 8: 28 of 30 and 15 of 20 caught, 17 of 20 after the BIST run over full memories; 5 survivors not visible at the ports
22_engine_growth,2026-12-21,attn_engine,final,-0.0,0.0,4.0,,0,5912.9,wire limit 50 um (a 1 kOhm piece) and 8% slew margin in the routed repair: 36757 cells (38531 at 35 um); sign-off electrical pass with worst slew 0.295 ns; register-to-register slack 33.3 ps at func SS
23_closure,2026-12-21,attn_engine,signoff,0.0,0.0,3.5,0,0,6003.1,clean-checkout make signoff of 4d771f2 with --release: SIGNOFF PASS at both levels (slice 28 passed; engine 29 passed); every own check passed; sign-off drop 1.46% / 1.52%
24_spare_cells,2026-12-22,attn_engine,groute,-59.1,-210.7,3.0,,,,first build with spare groups: rst_n's crossing bound on the scan-bypass paths stopped global routing; the layout's constraints bound only the synchronizer since
24_spare_cells,2026-12-22,attn_slice,signoff,32.5,0.0,11.8,0,0,6169.0,41 spare groups (779 cells) and 316 ports buffered after hold repair: SIGNOFF PASS with 28 checks; sign-off drop 0.138% / 0.129%
24_spare_cells,2026-12-22,attn_engine,signoff,0.0,0.0,3.5,0,0,5957.7,65 spare groups (1235 cells): SIGNOFF PASS with 29 checks; flat timing passes (hold 16.2 / 3.5 ps) after the slice's port buffers moved to global routing; sign-off drop 1.46% / 1.53%
25_eco,2026-12-22,attn_engine,eco,0.0,0.0,3.5,0,0,5957.7,metal-only ECO with 13 spare gates and 28 nets routed again: SIGNOFF PASS attn_engine-eco with 31 checks; frozen holds 0 cells added removed resized or moved; ready and beat_valid keep 43.7 and 78.2 ps setup and 36.7 and 6.5 ps hold
27_recovery,2026-12-22,attn_slice,signoff,30.4,0.0,12.6,0,0,5779.9,recovery stage on the routed slice: logic power 12.88 mW (-14.5%); whole sign-off failed electrical (607 pins over the slew limit from downsizing) and record
27_recovery,2026-12-22,attn_engine,eco,22.0,0.0,4.9,,,5676.1,run 3 of the engine's recovery stage with surplus hold cells off: 4.7% below release 1.1's area; hold repair put back 1475 of 2738 cells
28_release_1_2,2026-12-22,attn_slice,signoff,31.7,0.0,12.5,0,0,5780.9,clean clone of 7db4c93 with a 32 ps guard band: SIGNOFF PASS with 27 checks; sign-off setup 35.9 ps; logic 12.880 mW; drop 0.132% / 0.129%
29_long_wires,2026-12-22,attn_engine,eco,32.2,0.0,3.4,,,5620.9,build G (trial): drivers of wires over 100 um grown after the design-rule repair (331 steps); sign-off electrical read 402 ps on a 190 um net whose driver the recovery had downsized from BUFx10 to BUFx3
29_long_wires,2026-12-22,attn_engine,eco,32.0,0.0,3.4,,,5642.3,build H (64aedda): drivers of wires over 100 um keep their masters (828 cells) and scan inputs get 8 ps of hold guard; sign-off electrical passes (worst slew 0.280 ns); flat hold 0.2 ps
29_long_wires,2026-12-23,attn_slice,signoff,31.7,0.0,12.5,0,0,5780.9,clean clone of 64aedda: SIGNOFF PASS with 27 checks as in run 28
29_long_wires,2026-12-23,attn_engine,signoff,32.0,0.0,3.4,0,0,5642.3,clean clone of 64aedda: 27 checks passed and rtl failed (a lane array under 16 gated clocks reads as a memory with several write clocks); logic 7.991 mW (-20.9%); sign-off drop 1.44%
29_long_wires,2026-12-23,attn_engine,groute,-1221.4,-403197.0,3.6,635,,,build I from 7257b77 (lane registers in generate blocks): the global-route stage stopped after its setup repair was taken back for hold; reverted in b8f55eb
30_lane_registers,2026-12-23,attn_engine,groute,-1221.4,-403195.4,3.6,,,,build I trial: ring_clk lockup hops held at shift's relation in the layout's own mode; global route's setup repair still taken back (hold stuck at u_bist_ctrl.state[1] through the rst_n bypass)
30_lane_registers,2026-12-23,attn_engine,groute,-0.0,0.0,-3.2,429,,,build J (da85481): rst_n at the mean clock arrival with its bypass setup left out in the layout's own mode; setup repair kept
30_lane_registers,2026-12-23,attn_engine,eco,32.0,0.0,3.5,,,5540.4,build J: sign-off rtl and electrical pass alone (worst slew 0.318 ns); flat hold -0.7 ps on ld_data[244]
30_lane_registers,2026-12-23,attn_engine,eco,32.0,0.0,3.5,,,5540.6,build K (1329a3f): 8 ps hold guard on every core-clock input; flat hold 2.1 ps; sign-off electrical 0.325 ns on load_slew9431/A
30_lane_registers,2026-12-23,attn_engine,eco,32.0,0.0,3.5,,,5540.6,build L (22638c4): 16 long-wire drivers to SLVT after the last routing; clean clone: slice SIGNOFF PASS; engine 27 checks pass and slack fails (hold -1.5 ps at FF on 5 ends)
30_lane_registers,2026-12-23,attn_engine,eco,32.1,0.0,11.4,,,5596.3,build M (32d9a15): the last hold repair keeps 12 ps
31_status_and_bumps,2026-12-23,attn_engine,eco,32.7,0.0,11.8,,,,build 1 (STATUS fix; M9 straps every 10 um at a 3.08 um offset): own drop 1.305% / 1.617%; engine scan check failed (hop of 128.8 um between u_cfg_fetch.u_acknowledge_sync stages)
31_status_and_bumps,2026-12-23,attn_engine,groute,-1972.2,-1182257.6,2.9,,,,build 2 (every cell legalized before the synchronizer pairing): setup repair taken back (RSZ-9930); stopped
31_status_and_bumps,2026-12-23,attn_engine,eco,32.7,0.0,11.8,,,5741.3,build 3 (b682fdb): own drop 1.308% / 1.496%; clean clone: slice SIGNOFF PASS; engine 27 checks pass and goals fails (cell area 5885.9 with spares against 5799.4)
31_status_and_bumps,2026-12-23,attn_engine,eco,32.2,0.0,11.9,,,5720.0,trial on build 3: idle setup-repair buffers taken out at 174 ps slew bound (341 out); shift hold FF 0.7 ps; not kept
31_status_and_bumps,2026-12-23,attn_engine,eco,34.5,0.0,10.9,,,5701.4,trial on build 3: idle setup-repair buffers taken out at 294 ps slew bound (627 out); shift hold FF 0.2 ps; not kept
32_noise_cures,2026-12-23,attn_engine,eco,23.4,0.0,11.9,,,5556.2,build 1 (global-route repairs without the crosstalk cures; from b682fdb's cts.odb): sign-off electrical 2 pins over slew (rebuffer3462/A 0.3967 ns; u_slice2/rb_data[386] 0.256 ns)
32_noise_cures,2026-12-23,attn_engine,eco,24.8,0.0,11.9,,,5555.1,build 2 (f9f290a): slew repair on the final wires (3 pins; 1 round); sign-off slack/electrical/size/power pass
32_noise_cures,2026-12-23,attn_engine,eco,24.8,0.0,11.9,,,5555.1,clean clone of 43e8202: slice SIGNOFF PASS; engine SIGNOFF PASS (28 checks; cell area 5699.8 with spares); every own check passes
