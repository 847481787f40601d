# Aragats-DBA

Aragats-DBA is the upstream burst scheduler of a 50G-PON OLT.
It takes four streams of grant requests, one per upstream channel, merges each ONU's requests into one burst a frame, costs every burst under the ONU's eligible burst profiles including the LDPC parity of a shortened last codeword, places the cheapest back to back, and streams one bandwidth map a channel to the framer every 125 us frame.
It is one flat block, `dba_top`, on ASAP7 with the metal stack cut to M1-M7, at 800 MHz, with four ONU tables (`fakeregfile_128x64`) and four map stores (`fakeram_256x64`).

<img src="doc/images/routed.png" width="240" alt="Routed block: ONU tables on the west edge, map stores and output columns on the east edge, bus and clock pins on the south edge">

| Release | Commit | Sign-off | Run |
| --- | --- | --- | --- |
| 2.2 mended, with the reset token and the bus port's mend, laid out again with its macro output nets weighted in placement | 5f554e9 | SIGNOFF PASS (run 39, the sign-off run with `--record` after `make signoff-v22` in run 38); not yet signed off by a release run | run 39 |
| 2.2, the 800 MHz part with release 2.1's bridge and 63% less standard-cell power in release 2.0's footprint | 1bf0eff | SIGNOFF PASS (run 30, whole sign-off of the working checkout); not yet signed off by a release run | run 30 (runs 28 and 29 before it) |
| 2.0.1 mended, the bridge with the reset token as a metal-only ECO of release 2.0 mended | 008245f | SIGNOFF PASS (run 37, `make signoff-v201` with `--record`); not yet signed off by a release run | run 37 |
| 2.0.1, a metal-only ECO of 2.0 on its spare cells that gives its bridge release 2.1's rule around a core reset | a4a894a | SIGNOFF PASS with the release bars, lock included | run 27 (runs 24 to 26 before it) |
| 2.1 mended, with the reset token and the bus port's mend, laid out again | 88e1b67 | SIGNOFF PASS (run 36, `make signoff-v21` with `--record`); not yet signed off by a release run | run 36 |
| 2.1, the 900 MHz speed grade of 2.0 in its footprint, with a bridge that answers every access once around a core reset | d081daa | SIGNOFF PASS with the release bars, lock included; again from a4a894a in run 27 | run 22 |
| 2.0, a cost-down derivative: descriptors in a register file a channel, gated macro clocks, its own outline and spare cells | 1950e2a | SIGNOFF PASS with the release bars, lock included; again from d081daa in run 22 and from a4a894a in run 27 | run 17 |
| 2.0 mended, the bus port's mend as a metal-only change of release 2.0's layout on spare cells | 5a72280 | SIGNOFF PASS (run 34, `make signoff-v2` on the working checkout with `--record`); not yet signed off by a release run | run 34 |
| 1.1, a metal-only ECO of 1.0 that drops every burst costing more than the frame | a6d8748 | SIGNOFF PASS with the release bars, `frozen` passing; again from 1950e2a in run 17, from d081daa in run 22 and from a4a894a in run 27 | run 14 |
| 1.1 mended, release 1.1's ECO made again on release 1.0 mended | 5a72280 | SIGNOFF PASS (run 33, whole sign-off of the working checkout with `--record`); not yet signed off by a release run | run 33 |
| 1.0 | 03d5108 | SIGNOFF PASS with the release bars; again from 1950e2a in run 17, from d081daa in run 22 and from a4a894a in run 27 | run 11 |
| 1.0 mended, release 1.0 with the bus port's mend, laid out again | 5a72280 | SIGNOFF PASS (run 32, whole sign-off of the working checkout with `--record`); not yet signed off by a release run | run 32 |

A release is named by its commit; the repository holds no tags.

Two faults of the AHB port were found after these releases were signed off, and every release is mended in the working checkout (interface, Resets and Core reset and the AHB port):

* After a fabric reset the port answered with ERROR a transfer that was never made to it: an IDLE or BUSY to the block that the reset held open, or another subordinate's wait states across the reset. The port now owes the ERROR only to a NONSEQ or SEQ transfer to the block. This is `rtl/dba_ahb.sv`, shared by every release.
* In releases 2.0.1, 2.1 and 2.2 an access in flight across a short core reset could be served after it, so an `ONU_CONFIG` write landed on ONU 0 of channel 0 with OKAY. The bridge now ties every request to the core reset before it with a reset token, and declines a request that the bus side raised before it had taken the token.

Release 1.0 has no spare cells, so it is laid out again from its mended RTL with its flow and settings unchanged, and release 1.1's ECO is made again on that layout. Release 2.0 takes its mend as a metal-only change on four spare cells, so its place in the top keeps its layout and port timing, and release 2.0.1's ECO is made again on top of it. Releases 2.1 and 2.2 are laid out again.
A release name with "mended" in the table is the release with these changes; the commit names the record of its sign-off run. The changes are not yet signed off by a release run (tb/pending), and the commits above it name the releases as they were before.
Each release run is `make signoff SIGNOFF_ARGS=--release` from a clean checkout (runs/runs.rst). Run 22, on d081daa, signed off all four releases in 207 minutes, releases 1.0 and 1.1 side by side and then releases 2.0 and 2.1 side by side, lock included; the machine used at most 39.4 GB. Run 27, on a4a894a, signed off all five configurations (releases 1.0, 1.1, 2.0, 2.0.1 and 2.1) in 239 minutes, releases 1.0 and 1.1 side by side, then release 2.0 followed by release 2.0.1 beside release 2.1, never three sign-off runs at once, lock included; memory in use, sampled every 30 seconds, peaked at 40,734 MiB of the machine's 48,330 MiB. Up to the mends below, releases 1.0, 1.1 and 2.0 kept the RTL, stages, settings, constraints and sign-off configurations with which run 17 signed them off, and their records held every figure to theirs. Releases 1.0, 1.1 and 2.0 keep release 2.0's bridge, whose behaviour around a core reset is an erratum with a software workaround (interface, Erratum of releases 1.0, 1.1 and 2.0).

## Release 2.2

Release 2.2 is release 2.1's RTL, its bridge included, laid out again at the locked 800 MHz limits in release 2.0's place in the top: the same outline, pins, pin order and M7 supply straps, and the port registers clocked within 5 ps of release 2.0's at SS and FF (specification, Release 2.2).
Its RTL (`rtl/v22/files.f`) puts 3,732 flip-flops that loaded on few cycles behind 54 new clock gates, each enabled by the OR of every load behind it with the core reset, with `scan_en` as test enable; the ports behave as release 2.1's, transfer by transfer, in every run of the locked and bridge testbenches.
The layout stitches the scan chains after detailed placement, builds the tree with LVT clock gates and a 60 ps skew limit, and sizes or delays each clock's root until its port registers reach release 2.0's arrival.
Its flow is `flow/v22.mk` and `flow/v22/`, its sign-off configuration `signoff/dba2_low_power.toml` with the locked `signoff/dba.limits.toml`, and its views `views/2.2/`.
<img src="doc/images/routed_2.2.png" width="200" alt="Routed release 2.2 block: release 2.0's floorplan">

Release 2.2 mended adds the reset token to the bridge and the bus port's mend, and is laid out again by the same flow with the nets that the macros' outputs drive weighted at 2 in global placement (specification, Macro output nets), since the sign-off counts their switching as the macros' Liberty power (run 39, `signoff run signoff/dba2_low_power.toml` with `--record` on the working checkout, after run 38's `make signoff-v22`; SIGNOFF PASS, 30 checks).
Those nets route in 8,616 um against 16,627 um on release 2.0 mended's (`make v22-macro-nets`), and the macros come to 4.3313 mW. The flow sizes each clock's root and the delay buffer in front of it as a pair, so that the port registers reach release 2.0's arrival.

| Target | Limit or goal | Release 2.2 mended (run 39) | Release 2.0 mended (run 34) | Source |
| --- | --- | --- | --- | --- |
| Standard-cell power at SS, locked workload (`power_mw - macro_power_mw`) | at most 5.956 mW, 15% below 7.007 | 2.495 mW (64.4% below) | 7.007 mW | sign-off goals |
| Macros' Liberty power (`macro_power_mw` less the stated 32.0) | at most 4.3354 mW | 4.3313 mW | 4.3353 mW | sign-off goals |
| Power as the sign-off counts it | none set | 38.8 mW | 43.3 mW | sign-off power |
| Setup, core clock, SS (TT, FF) | 1.25 ns | +33.8 ps (+159.1, +216.7) | +51.7 ps (+180.9, +234.9) | sign-off slack |
| Hold, SS / TT / FF | 10 ps uncertainty | +31.2 / +16.4 / +7.5 ps | +28.8 / +17.0 / +8.1 ps | sign-off slack |
| Shift mode setup, SS | 10 ns | +4.406 ns | +4.395 ns | sign-off slack |
| Clock latency, skew, port skew, slew at SS | none set | 274.4 ps, 21.8 ps, 9.4 ps, 29.2 ps | 262.9 ps, 40.8 ps, 32.3 ps, 31.2 ps | sign-off clocks |
| Port registers' mean arrival, core / fabric, SS and FF | within 5 ps of release 2.0's | SS 289.3 / 153.8 ps, FF 172.0 / 86.9 ps | SS 288.6 / 150.5 ps, FF 174.7 / 82.8 ps | own check `make v22-port-clock`, seen to fail on a planted shift |
| Footprint: outline, pins, pin order | release 2.0's | kept | | sign-off `frozen` |
| M7 supply shapes of the abstract | release 2.0's | equal: 600 signal pins, 20 supply shapes | | own check `make v22-footprint` |
| Cells after synthesis, die area | at most 55,200, 32,149 um2 | 52,243, 32,149 um2 | 52,744 | sign-off size and goals |
| Static IR drop, straps held along their length | 3% | 1.00% | 1.00% | sign-off ir |
| Block's drop with feed points 18 um apart | 1.5% | 1.22% on VDD, 1.24% on VSS, at the sign-off's 38.8 mW (run 38) | 1.25% (run 17) | `signoff/dba2_low_power_feed_18.toml` with `--only ir` |
| SLVT share, threshold voltage mix | none set | 0%, LVT 13.5%, RVT 86.5% | 0% | own check `make v22-vt-share` |
| Hold buffers on the 100 worst core_clk setup paths at SS | none on the worst | none on the worst (+33.8 ps); 3 paths carry one each, at most 48.8 ps, into channel 2's ONU table write data, each with at least +89.7 ps | 1 path | `make v22-hold-report` |
| Coverage, mutants | 90%; as limited | 100% lines, 99.8% branches; 30 of 30, 18 of 20, the two survivors in design review rows Z23 and Z24 | 100%; 30 of 30, 19 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 in the sampled windows, LVS 7 of 7, 0 router violations | the same | sign-off |
| Ports against release 2.1's RTL | transfer for transfer | 92 of 92 runs equal on the mended RTL of both (12 of the locked testbench, 80 of the bridge testbench); a copy whose ingress gate misses one load differs in 11 of them | | `make v22-trace` |
| Bridge testbench on release 2.2's RTL | 80 of 80 | 80 of 80 in Verilator and in the four-state simulator, judged by the token rule | | `make v22-bridge` |

The power figures are the sign-off's on the locked workload, whose frames are 1,024 core cycles long where the product's are 100,000, and whose first third is the AHB set-up.
By kind, in mW at SS on that workload (sign-off run 39 against release 2.0's run 34, split by `checks/v22/power_breakdown.py`):

| Standard cells | Release 2.2 mended | Release 2.0 mended | Change |
| --- | --- | --- | --- |
| Clock buffers and inverters | 1.352 | 3.316 | -1.964 |
| Clock gates | 0.242 | 0.155 | +0.087 |
| Registers | 0.437 | 3.089 | -2.653 |
| Combinational logic | 0.188 | 0.190 | -0.002 |
| Leakage | 0.276 | 0.258 | +0.019 |
| Total | 2.495 | 7.007 | -4.512 |

The clock tree runs 152 buffers at the full rate, against 792 in release 2.0, to 153 flip-flops and 709 clock gates, against 3,880 and 675; the other 13,958 registers and every macro clock pin stand behind gates.
Over the traffic window, from the end of the AHB set-up at 8,413.7 ns to the end of the 25,753.7 ns run (`signoff/dba2_traffic.toml` and `signoff/dba2_low_power_traffic.toml`, the sign-off's power check alone on the layouts of runs 34 and 39):

| Standard cells, traffic window | Release 2.2 mended | Release 2.0 mended | Change |
| --- | --- | --- | --- |
| Clock buffers and inverters | 1.405 | 3.343 | -1.938 |
| Clock gates | 0.245 | 0.157 | +0.088 |
| Registers | 0.573 | 3.167 | -2.594 |
| Combinational logic | 0.275 | 0.277 | -0.002 |
| Leakage | 0.275 | 0.257 | +0.018 |
| Total | 2.772 | 7.201 | -4.428 (61.5%) |

The saving holds under traffic because the gates open on 1% to 17% of its cycles; it is larger still in service, whose frames hold at most 128 requests a channel in 100,000 cycles.

`make signoff-v22` runs release 2.2 alone: its testbench in both simulators with the log check, its own checks, its sign-off run, the hold-buffer report and the drop with feed points 18 um apart. In a clean clone beside release 2.0's final build it took 57 minutes at four sign-off jobs, with memory in use peaking at 15,133 MiB of 48,330 (run 31), and rebuilt run 30's final layout byte for byte. On the working checkout at eight sign-off jobs it took 37 minutes, peaking at 18,864 MiB (run 38), and its flow rebuilt the trial build's final layout byte for byte. `make v22-regressions` runs the trace comparison, the bridge testbench on its RTL, the power tables and the report of the macros' output nets.

Open for release 2.2:

* No release run of `make signoff SIGNOFF_ARGS=--release` from a clean checkout has yet run release 2.2 beside the other configurations, so release 2.2 is not yet signed off as a release (tb/pending).
* Release 2.2 mended holds at FF with +7.5 ps beyond the 10 ps uncertainty (run 39), on a write-data input of channel 0's map store; the top's flat timing, which reads hold inside a block up to 6 ps worse, should check that path.
* The fabric port registers are 4.1 ps later than release 2.0's at FF (run 38's `make v22-port-clock`), within the 5 ps band with 0.9 ps to spare.
* Scan patterns are not generated; the chains and their order differ from release 2.0's, and a clock gate stuck open is not seen by capture where the registers keep their own load logic.
* The gate-reset testbench (`make gate-reset`) covers the reset term of 15 gates at the ports, one clock pair, one reset width and idle units alone. The reset terms of six gates cannot show at the ports, and its map port check holds the RTL's zero on `map{c}_first`, `map{c}_last` and `map{c}_data` while `map{c}_valid` is low, which the interface does not define (design review, row Z9).
* The trace comparison sees map beats only on transfers and read data only at the end of a read, and runs in the two-state simulator.
* As for release 2.0, the macros' power and paths rest on typical-only views, and power leaves glitches out.

## Release 2.0.1

Release 2.0.1 is release 2.0 with release 2.1's fix of the register bridge around a core reset, made as a metal-only ECO of release 2.0's final database on its spare cells, so that later wafers of release 2.0 change only metal and via masks (specification, Release 2.0.1).
Release 2.0.1 mended builds the bridge with the reset token on release 2.0 mended: every cell keeps its master, place and orientation, 96 input pins move onto 42 spare cells of 14 clusters and existing nets, and only the 89 nets whose pins change are routed again. Seven of its 14 spare flip-flops have their clock pins moved to fabric clock leaves; the others stay on the core clock. Spare cluster 5 stays with release 2.0's own mend.
The RTL change is `eco/bridge_201.patch`, applied to a copy of release 2.0's RTL and written to the spare-cell mapping `flow/v201/mapping.tsv`; the ECO stage is `flow/v201/spare_eco.tcl` (`make v201-eco`), the sign-off configuration `signoff/dba2_eco.toml`, and the views `views/2.0.1/`.
<img src="doc/images/change_2.0.1.png" width="320" alt="A 107 by 64.5 um frame of the release 2.0.1 block from its south edge. The 89 nets that the ECO routed again are drawn in cyan, the bridge's cells in green labelled u_bridge at the bottom centre, and the spare clusters on those nets in yellow, labelled spare_1 to spare_21, on a grid around the bridge. The lower grey line is the die edge. Other cells and wires are hidden.">

| Figure | Release 2.0.1 mended (run 37) | Release 2.0 mended (run 34) | Source |
| --- | --- | --- | --- |
| Cells added, removed, resized, moved | 0, 0, 0, 0 (goals of 0) | | sign-off `frozen` |
| Nets routed again | 89, the bound derived in the specification | | sign-off `frozen` |
| Kept against release 2.0's final layout | ports, pins, pin order, outline, base layers, clock tree but for the seven moved flip-flops | | sign-off `frozen` |
| Masks that change | M1 (V1 landing pads only), V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; none below M1 | | own check `make v201-gds-changes`, seen to fail on a moved cell |
| Footprint and abstract | release 2.0's, byte for byte | | own check `make v201-footprint`, seen to fail on a moved pin |
| Setup, core clock, SS (TT, FF) | +51.7 ps (+182.9, +235.2) | +51.7 ps (+180.9, +234.9) | sign-off slack |
| Hold, SS / TT / FF | +28.1 / +17.1 / +8.1 ps | +28.8 / +17.0 / +8.1 ps | sign-off slack |
| Shift mode setup, SS | +4.395 ns | +4.395 ns | sign-off slack |
| Power as the sign-off counts it, static IR drop | 43.3 mW, 1.00% | 43.3 mW, 1.00% | sign-off power and ir |
| Cells after synthesis of the RTL | 52,115 | 52,744 | sign-off size and goals |
| Coverage, mutants | 100%; 30 of 30, 20 of 20 | 100%; 30 of 30, 19 of 20 | sign-off |
| Equivalence of the ECO's netlist and the patched RTL | every compare point proven; none of the RTL check's random-cycle points is in the bridge or the spare cells | | sign-off `equiv`, `rtl` |
| DRC, LVS, routing | 0 in 69 sampled windows of 345, LVS 7 of 7, 0 router violations | the same | sign-off |
| Every access exactly once around a core reset, never served after a later core reset within the interface's limits | 96 of 96 runs of release 2.0.1's bridge testbench in both simulators, judged by the token rule; its patch before the mend passes 19; the whole clock-ratio run on the mended RTL passes 1,379 runs, and fails only the one listed miss that every release shares (1,423 of 1,424 before the mend) | fails at every clock pair | `make v201-bridge`, `make v201-ratio` |
| Served from the second fabric edge after a core reset, with a fabric period of at least twice the core's; the first edge either served or ERROR with no effect | 52 of 52 runs of the first-edge testbench in both simulators | fails every run | `make v201-first-edge` |
| Release 2.0's testbench at 1.25 ns | 12 of 12 in Verilator and the four-state simulator | 12 of 12 | `make v201-bench`, sign-off bench and gatesim |

Release 2.0.1 removes every outcome of the erratum: no access is applied twice, none that ends with ERROR has taken effect (the `ONU_CONFIG` exception of release 2.1 aside), no write lands on ONU 0 because a core reset cleared `ONU_SELECT` under it, within the limits that the interface gives for core resets in quick succession, and an access whose address phase is accepted on the second fabric edge after `core_rst_n` rises is served at the rated clocks. Before the mend it served from the first edge; the token costs that edge, since an access accepted there can reach the core before the bus side has seen the reset's token.
It still differs from release 2.1, as the interface gives (Release 2.0.1 and the AHB port): its view of the core reset samples the pin on fabric edges, so a core reset that no fabric edge meets is not seen on the bus side, but its token is; it refuses a waiting access when its view or the token shows a core reset, and waits for the core running, up to four core cycles longer than release 2.1; a core reset that comes while the previous token's take is still on its way to the core issues no token, so the rule holds only for core resets at least four fabric and five core cycles apart (design review, row F4); its view has no test bypass, and its 14 new flip-flops are outside the scan chains, so release 2.0's test patterns must be generated again (integration notes, Release 2.0.1).
Releases 1.0, 1.1 and 2.0 keep the erratum and its software workaround; releases 1.0 and 1.1 have no spare flip-flops to carry the fix.
The block's `ID` register is the same in releases 2.0 and 2.0.1, so software tells the parts apart by the chip's own revision (integration notes).

Run 37 is `make signoff-v201` with `--record` on the working checkout: SIGNOFF PASS, 30 passed, in 37 minutes. Before the mend, run 23 was the whole sign-off of the working checkout before its views and record row were committed (29 passed, rebuilt and record failing), and run 24 the whole sign-off with `--record`.
Release run 27 (`make signoff SIGNOFF_ARGS=--release` in a clean clone of a4a894a, with the lock compared) signed off release 2.0.1 before the mend: SIGNOFF PASS for dba2_eco with the release bars, 31 passed, lock, rebuilt, frozen and record included, beside SIGNOFF PASS for dba, dba_eco, dba2 and dba2_900, in 239 minutes with memory in use peaking at 40,734 MiB of 48,330 MiB. Its figures are run 24's: setup +51.7 ps at SS, hold +8.1 ps at FF, 52,603 cells after synthesis, 43.342 mW. Before it, release run 25 (b77e826) failed dba2_eco's size, equiv, gatesim, goals and record alone, because `make signoff-v201` did not synthesize the patched RTL; commit aa4ab8e adds that step, and run 26 passed dba2_eco on run 25's build after it.
`make signoff-v201` runs release 2.0.1 alone after release 2.0's flow: its testbenches, bridge testbench, release 2.1's bridge testbench unchanged on it (which must fail only in checks of release 2.1's view and token timing), its first-edge testbench (added after run 25's commit), the clock-ratio run, its layout checks and its sign-off run.

Open for release 2.0.1:

* Release 2.0.1's first-edge testbench (`make v201-first-edge`) judges service from the second fabric edge after a core reset only at its 13 clock pairs and four phases of the fabric clock, with one access after each reset, and on the first edge and inside the fast-fabric window it accepts either outcome without predicting which.
* Core resets closer together than four fabric and five core cycles can let a waiting access be served after the second (design review, row F4); the bridge testbench judges `after_reset` only outside that case, and no run requires release 2.0.1 to refuse a waiting access on its token alone.
* Scan patterns for release 2.0.1 are not generated here, and the faults that scan no longer reaches are listed in the integration notes, not counted.
* No bench runs test mode, since the interface gives no outcome for an access while the core's reset synchronizer is bypassed.
* The bridge testbench's `taken` check reads the interface's "the core sees the request on the fourth core edge" as the bridge's core side raising the request then, so that the register unit takes it on the fifth.
* As for release 2.0, the macros' power and paths rest on typical-only views, and the benches are zero-delay.

## Release 2.1

Release 2.1 is release 2.0 at a 900 MHz core clock, for the same place in the top: the same outline, pins, pin order, M7 supply straps and feed points, macro places, grid and spare cells (specification, Release 2.1).
Its RTL (`rtl/v21/files.f`) is release 2.0's with a new register bridge, `rtl/v21/dba_bridge.sv`, and a top that takes the core reset pin and test mode to it; every other unit is release 2.0's.
The implementation differs in synthesis against `sdc/dba_func_900.sdc` (1,111 ps, framer budget 722 ps, request budget 500 ps), in timing repair after placement that may use SLVT cells, and in scan stitching that keeps the bridge's new synchronizer off the chain ends.
Its flow is `flow/v21.mk` and `flow/v21/`, its sign-off configuration `signoff/dba2_900.toml` with the locked `signoff/dba_900.limits.toml`, and its views `views/2.1/`.
Software must write `FRAME_CYCLES` = 112,500 after every core reset, since the register still resets to 100,000 (interface, Frame close). The integration notes give what the top keeps and what it must change.
<img src="doc/images/routed_2.1.png" width="200" alt="Routed release 2.1 block: the same floorplan as release 2.0">

Release 2.1 mended adds the reset token to the bridge and the bus port's mend, and is laid out again by the same flow and settings; its figures below are run 36's (`make signoff-v21` with `--record` on the working checkout), and the column of release 2.0 is run 34's.

The new bridge answers every AHB access exactly once around a core reset, at any ratio of the two clocks: the bus side decides on its own synchronizer of the core reset pin, waits for the core's release instead of refusing, and the core side answers each request once through a core reset. In release 2.1 mended the core also counts as running only once the bus side has taken the reset token of its last reset, so no access whose address phase came before a core reset is served after it (interface, Core reset and the AHB port; specification, Bridge around a core reset).
Release 2.0's bridge, which releases 1.0 to 2.0 keep, could serve the first access after a core reset or end it with ERROR depending on where the clocks' edges fell, and could apply an access twice around a short core reset; the interface gives that erratum and its software workaround.

| Target | Limit | Release 2.1 mended (run 36) | Release 2.0 mended (run 34) | Source |
| --- | --- | --- | --- | --- |
| Setup, core clock, SS (TT, FF) | 1.111 ns with 5% OCV and 38 ps | +39.6 ps (+149.7, +194.6) | +51.7 ps at 1.25 ns | sign-off slack |
| Hold, SS / TT / FF | 10 ps uncertainty | +16.5 / +14.2 / +6.5 ps | +28.8 / +17.0 / +8.1 ps | sign-off slack |
| Port budgets: map 722 ps, request 500 ps, AHB 2.5 ns, others 625 ps | as limited | met; the framer's ready into the port clock gate with 61.1 ps to spare after the post-route ECO | met at 812 and 562 ps | sign-off slack, the ECO's path classes |
| Shift mode setup, SS | 10 ns | +4.446 ns | +4.395 ns | sign-off slack |
| Cells after synthesis | at most 55,200 | 52,391 | 52,744 | sign-off size and goals |
| Utilization at the floorplan step, fixed outline | at most 47% | 45.83% (141.75 x 226.80 um, 32,149 um2) | 46.07% | floorplan step |
| Footprint: outline, pins, supply shapes | release 2.0's | equal: 600 signal pins, 20 M7 supply shapes | | own check `make v21-footprint`, seen to fail on a moved pin |
| SLVT share | at most 32% | 3.21% (LVT 13.30%, RVT 83.49%) | 0% | own check `make v21-vt-share` |
| Leakage of the standard cells at SS | none set | 0.336 mW, of which SLVT 0.102 | 0.233 mW | `make v21-leakage` |
| Power at SS, workload, each macro once by Liberty | none set | 11.8 mW (cells 7.3, macros 4.5) | 11.3 mW | sign-off power less the stated macro figures |
| Power as the sign-off counts it | none set | 47.8 mW | 43.3 mW | sign-off power |
| Power for the top's grid (each macro once, the larger of Liberty and its scaled stated figure) | none set | 43.3 mW | 39.0 mW | integration notes |
| Static IR drop, straps held along their length | 3% | 1.12% | 1.00% | sign-off ir |
| Block's drop with feed points 18 um apart | 1.5% | 1.37% on VDD, 1.39% on VSS, at the sign-off's 47.8 mW | 1.25% (run 17) | `signoff/dba2_900_feed_18.toml`; 36 um gives 1.91% and 9 um 1.24% on the mended layout, as before the mend (`make v21-regressions`'s spacings, runs record, Mended releases) |
| Hold buffers on the 100 worst core_clk setup paths at SS | none on the worst | none on any of them (worst +39.6 ps) | 1 path | `make v21-hold-report` |
| Close latency, throughput, acceptance | 16 cycles, 1000, 1000 | missed: 15 worst in the locked testbench's frames, but 264 with 127 two-pass bursts drained ahead of the first placed one; 1000, 1000 (at 1.112 ns, the bench's rounding) | 16 and 264, 1000, 1000 | sign-off goals, `make close-bound` |
| Frame timer at 112,500 cycles | 125 us | within 125 us +- 0.1% on all four channels in 24 intervals, 111.1 us after a core reset until the rewrite and 125 us after it; the reset value fails the check | | `make v21-frame` |
| Close hold | about 1,040 cycles | 965 cycles (1.07 us) in `hold_worst` | 965 cycles (1.21 us) | `make v21-hold` |
| First access after a core reset, every access exactly once | the locked testbench's `core_reset` run | served; the directed bridge testbench and clock-ratio run as listed below | fails at some clock ratios | sign-off bench, `make v21-bridge`, `make v21-ratio` |
| Coverage, mutants | 90%; as limited | 100% lines and branches; 30 of 30, 19 of 20, the survivor the `dba_merge` term that design review row Z24 shows equivalent in release 2.2 | 100%; 30 of 30, 19 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 in 69 sampled windows of 345, LVS 7 of 7, 0 router violations | the same | sign-off |
| Spare cells | release 2.0's | 702 in 78 clusters, by release 2.0's script and settings | 702 | spare-cell step |

Before the mend, run 21 was the whole sign-off of the working checkout with `--record` (setup +19.7 ps, hold +8.4 ps at FF, 80 of 80 bridge runs), and run 22 was `make signoff SIGNOFF_ARGS=--release` in a clean clone of d081daa, which rebuilt release 2.1 to the same layout, views and figures and gave SIGNOFF PASS with 30 checks passing, lock and record among them. `make signoff-v21` runs release 2.1 alone: its testbenches, the bridge testbench and clock-ratio run, the frame and hold-length runs, layout, views, own checks, the sign-off run, the hold-buffer report and the drop runs.

Beside the sign-off, release 2.1 has three benches of its own.
Release 2.0's testbench runs on it at 1.111 ns (`make v21-bench`), all 12 runs passing, in Verilator and in the four-state simulator.
The directed bridge testbench (`make v21-bridge`, tests/v21/bridge/README.rst) pulses the core reset from 0.2 core cycles to two fabric cycles at each step of an access and sweeps its release in 0.1 ns steps at 16 clock pairs, and judges each access by the interface's token rule; release 2.1 mended passes all 80 runs in both simulators, its bridge before the mend passes 16 (its failures are accesses served after a later core reset), and release 2.0's passes 16.
The clock-ratio run (`make v21-ratio`, tests/v21/ratio/README.rst) runs the locked testbench's `core_reset` and `fabric_reset` runs at 15 clock pairs with every release phase in steps of at most 0.25 ns on releases 2.1, 2.0 and 1.1, and the whole run list at 1.111 ns against fabric clocks of 4.8 and 5.3 ns. Release 2.1 passes every run but one listed miss, a `fabric_reset` seed whose own traffic leaves the run's check nothing to see on every release; on the mended RTL that is 1,395 runs passing and the listed miss failing.

Open for release 2.1:

* The top's grid, planned for release 2.0's 39.0 mW, must be checked again at 43.4 mW; the feed points stay only if that check passes.
* The top's side of the framer and request paths loses 90 and 62 ps, and the port registers are clocked 17.1 ps later at SS than in release 2.0.
* An `ONU_CONFIG` write that a core reset ends with ERROR may have been written, since the channel writes the table an edge before it answers and both are release 2.0's units; the interface asks software to read it back.
* A core reset shorter than the reset cells' minimum pulse width, and the recovery time of the bridge's synchronizer, are not simulated: the benches are zero-delay.
* The frame bench's core-reset run releases the reset at one phase only; a core reset during a close hold or a streaming map is not run there.
* The macros' power and the paths through them rest on typical-only views, as in release 2.0.

## Release 2.0

Release 2.0 is the next chip's version of the block: release 1.1's function, ports, clocks, modes, constraints and locked limits in less area, for a product without M8 and M9.
Each channel holds its 128 descriptors in one more `fakeregfile_128x64` instead of 22,528 flip-flops, read ahead into small queues so that the walker and the reopen passes keep their timing, and every macro's clocks are gated by the access they serve (specification, Release 2.0).
Its changed units are in `rtl/v2/`, named with the unchanged ones by `rtl/v2/files.f`; its flow is `flow/v2.mk` and `flow/v2/`, its sign-off configuration `signoff/dba2.toml`, and its views `views/2.0/`.
<img src="doc/images/routed_2.0.png" width="200" alt="Routed release 2.0 block: ONU tables on the west edge, descriptor stores east of the centre, map stores and output columns on the east edge">

Release 1.1's testbench runs on it unchanged from a build copy (`make v2-bench`), the descriptor store has a unit testbench of its own (`make v2-unit`, tests/v2/README.rst), and the hold-length runs measure the close hold of both releases (`make v2-hold`, tests/v2/hold/README.rst).

Release 2.0 mended takes the bus port's mend (`eco/owed_error.patch`) as a metal-only change of its routed layout: the flow lays release 2.0 out from its RTL with the mend taken back out, which rebuilds run 17's database byte for byte, and then moves 9 pins onto a spare flip-flop, NAND2, inverter and OAI21 of spare cluster 5 and routes 9 nets again (`flow/v2/mend_mapping.tsv`, `make v2-mend`, specification, Release 2.0).
No cell is added, removed, resized or moved, and the outline, pins, clock tree and port timing stay as the top has them; the sign-off's `frozen` check holds this against the routed database, and its `equiv` proves the result against the mended RTL.

| Target | Limit | Release 2.0 | Release 1.1 | Source |
| --- | --- | --- | --- | --- |
| Cells after synthesis | at most 55,200 | 52,744 of the mended RTL (52,145 before the mend) at two lanes (58,675 at three, so two) | 89,862 | sign-off size, `make v2-lanes` |
| Die area, 1.6:1 at 46% starting utilization | fixed at the freeze | 32,149 um2 (141.75 x 226.80 um), 46.07% at the floorplan, 49.4% routed | 51,581 um2 | sign-off goals, floorplan check |
| Setup, core clock, SS (TT, FF) | 1.25 ns | +51.7 ps (+180.9, +234.9) | +53.6 ps | sign-off slack |
| Hold, SS / TT / FF | 10 ps uncertainty | +28.8 / +17.0 / +8.1 ps | +26.2 / +15.7 / +5.8 ps | sign-off slack |
| Shift mode setup, SS | 10 ns | +4.395 ns | +4.42 ns | sign-off slack |
| Hold buffers on the 100 worst core_clk setup paths at SS | none on the worst | 1 path (map0_ready into the port clock gate, 32.7 ps, slack +88.2 ps); none on the worst (+51.7 ps) | five on the worst | `make v2-hold-report` |
| Power at SS, workload, each macro once by Liberty | at most 33.9 mW | 11.3 mW (cells 7.0, macros 4.3) | 33.7 mW | sign-off power less the stated macro figures |
| Power as the sign-off counts it | none set | 43.3 mW | 55.7 mW | sign-off power |
| Static IR drop, straps held along their length | 3% | 1.00% | 1.32% | sign-off ir |
| Block's drop with feed points 18 um apart | 1.5% | 1.25% at the sign-off's 43.3 mW, above each macro's larger figure (39.0 mW) | 36 um, 1.37% | `signoff/dba2_feed_18.toml`; 36 um gives 1.72%, 9 um 1.11% |
| Frame close to first beat, throughput, acceptance | 16 cycles, 1000, 1000 | missed: 16 worst in run `closes`, but 264 with 127 two-pass bursts drained ahead of the first placed one; 1000, 1000 | the same | release 1.1's testbench, `make close-bound` |
| SLVT share | at most 32% | 0% | 0% | own check |
| Spare cells | none set | 702 in 78 clusters; the mend uses 4 of cluster 5 | none | spare-cell step, `flow/v2/mend_mapping.tsv` |
| Coverage, mutants | 90%; as limited | 100% lines and branches; 30 of 30, 19 of 20 in control | 100%; 30 of 30, 17 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 in 69 sampled windows of 345, LVS 7 of 7, 0 router violations | the same | sign-off |

The release 2.0 figures are run 34's, `make signoff-v2` with `--record` on the working checkout, which gave SIGNOFF PASS with 30 checks passing, `frozen` among them (0 cells changed, 9 nets routed again); they equal run 17's (`make signoff SIGNOFF_ARGS=--release` from a clean checkout of 1950e2a) but for the cells after synthesis and TT and FF setup slack 0.1 to 0.2 ps lower. The release 1.1 figures are run 33's. The drop with feed points 18 um apart is run 17's, on the layout before the mend, which differs only in the mend's 9 nets.

Open for release 2.0, beside the items below that it shares with release 1.x:

* The hold of a close can last about 1,040 cycles against about 910 in release 1.x, because the reopen passes wait for the walker on the descriptor store's read port. The hold-length runs (`make v2-hold`) measured 965 and 840 cycles in a constructed frame, which is not proven to be the worst, and found the interface's earlier figures of about 930 and 800 too low; the interface now gives the sum of the hold's steps.
* 921 of 43,860 compare points of the final netlist's comparison with the RTL rest on random cycles (SRAM address inputs).
* The control mutant in `dba_bridge` survives, as in release 1.x.
* The macros' power and every path through them rest on typical-only views, so they are estimates.

## Release 1.1

In release 1.0 a burst of several records whose cost alone exceeds `frame_end` is deferred in every frame, so one ONU with a long preamble or FEC throttles its whole channel.
Release 1.1 drops every such burst, counts it once in `DROPPED` and still returns its carried records; ports, registers and every other outcome are unchanged (doc/interface.rst, Burst cost and placement).
The change is an ECO on the signed-off release 1.0 database: the RTL and testbench changes are patches in eco/ that make applies to a copy in the build folder, so release 1.0 still builds and signs off from the same checkout.
The ECO stage synthesizes the patched RTL with the release settings, finds by simulation the end points whose function changed, and rewires sixteen gate inputs of the release layout (four a channel, in the drop term of `dba_place`) onto tie cells that the layout already has.
It is metal only: no cell is added, removed, resized or moved, and only the nets whose pins changed are routed again.

| Frozen figure (sign-off `frozen`) | Bound (goal) | Release 1.1 |
| --- | --- | --- |
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 |
| Nets routed again | at most 19 (16 rewired pins' old nets and 3 tie nets) | 19 |
| Kept against release 1.0 | ports, pins, pin order, outline, clock tree, base layers | all six kept |

## Targets and results

Figures are from run 33 (runs/runs.rst), release 1.1 mended on the working checkout, unless the row names the testbench or one of the project's own checks of the same build.
Slack is from parasitics extracted from the routed layout, with 5% derates and the specification's uncertainty.
The layout figures equal those of release 1.0 mended (run 32) except where the row says otherwise.

| Target | Limit | Release 1.1 | Source |
| --- | --- | --- | --- |
| Core clock, func mode, SS | 1.25 ns | setup +53.6 ps (TT +159.7, FF +220.6) | sign-off slack |
| Fabric clock, func mode | 5 ns | met, within the same check | sign-off slack |
| Hold, func and shift modes | 10 ps uncertainty | +26.2 ps SS, +15.7 ps TT, +5.8 ps FF | sign-off slack |
| Shift mode, both clocks | 10 ns | setup +4.42 ns SS | sign-off slack |
| Port budgets: map 812 ps, request 562 ps, AHB 2.5 ns | as limited | met | sign-off slack |
| Port registers near their clock's mean arrival | 5% of the period or 30 ps | core 21.8 ps apart, fabric 2.9 ps, at SS | own check (`make patch-checks`) |
| Clock skew and insertion, core clock, SS | none set | 36.3 ps, 367.9 ps over 35,519 registers (334.7 ps before the mend) | own check (`make patch-checks`) |
| Frame close to first map beat | 16 cycles | missed: 16 worst in run `closes` and 10 to 11 elsewhere, but 10 + S + (Q - 1) + P cycles in general (interface, Frame close), 264 measured with 127 two-pass bursts drained ahead of the first placed one and 267 at most | testbench, `make close-bound` |
| Placed bursts per channel | 1000 per 1000 cycles | 1000 (run `workload`) | testbench |
| Accepted requests per channel | 1000 per 1000 cycles | 1000 (run `workload`) | testbench |
| Size | about 48,000 cells (estimate); 96,000 planned in the limits | 89,862 cells after synthesis of the patched RTL (release 1.0 mended: 90,028); the layout holds release 1.0's cells | sign-off size |
| Die area | at most 51,582 um2 | 51,581 um2 (179.55 x 287.28 um) | sign-off goals |
| Starting utilization | 46% | 45.85% at the floorplan; 51.4% routed | floorplan step, sign-off |
| SLVT share | at most 32% | 0% | own check (`make patch-checks`) |
| Static IR drop per rail | 3% | 1.32% (8.3 mV), fed over the 12 M7 pin shapes of each rail | sign-off ir |
| Power at SS, workload activity | none set | 55.7 mW as the sign-off counts it, with each macro counted twice (below); 33.7 mW with the macros counted once by Liberty | sign-off power |
| Nothing above M7 | none | none in the GDS or the abstract | own checks, seen to fail on copies with an M8 shape |
| DRC, LVS, routing | clean | 0 violations in the sampled windows, LVS 7 of 7, 0 router violations | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 17 of 20 | sign-off mutants |

The sign-off's power check takes every instance's power from Liberty, the macros' included (26.9 mW for the eight), and then adds the figures that the specification states for the macros (3 mW a map store and 2.5 mW an ONU table, 22.0 mW in all) to each macro instance.
Its 55.7 mW is therefore 6.9 mW of standard cells, 26.9 mW of macros by Liberty and 22.0 mW of macros by the stated figures, and its drop analysis draws the same currents.
Counted once, the block draws 33.7 mW with the macros' Liberty power or 28.9 mW with the stated figures; the integration notes give the top 33.9 mW from the release before the mend, which covers it.

## Status

In run 14 (104 minutes in all) release 1.1's sign-off passed every check that applies with the release bars, `frozen` and `record` among them, and release 1.0's passed again beside it; each configuration's figures lie within 2% of runs/signoff.csv.
Lock had nothing to compare in a clean clone, and antenna and levels had nothing to judge.
The project's own checks passed on both layouts: nothing above M7 in the GDS and the abstract, SLVT share 0% and utilization 51.9%, the port registers within their band at SS, TT and FF, scan shift through all 16 chains and no unknown control output after reset on each final netlist, and the hand-off constraints read with no warning and no port left unconstrained.
Each is seen to fail on a copy with a planted fault (`make check-faults`, `make gate-checks-bad`, `make handoff-sdc-bad`); the search for the ECO's rewiring stopped with an error on an RTL change that needs a new gate.
Excerpts of the reports are in runs/runs.rst.

Open, as the runs reported it or as found here:

* DRC ran the flow's KLayout deck on 105 of the die's 522 windows of 10 um, the sign-off command's sample for ASAP7, and found nothing; about 53,000 markers lie in 14 rules that stock blocks break too and are not judged. Draws with `--seed 2`, 3 and 4 found nothing on run 9's layout. Windows outside the draws were not checked.
* The SRAM macros have no layout and are black boxes in the GDS, DRC and LVS. Their timing views are typical only, so paths through them are estimates with a 10% derate.
* The comparison of each final netlist with its RTL is a proof for all but 953 of 108,176 compare points (SRAM address inputs), which rest on 20,000 random cycles.
* Power comes from the workload run without cell delays, so glitch power is left out, and the sign-off counts each macro twice, as above.
* Control mutants still survive in the sign-off mutant check: the `dba_place` and `dba_bridge` ones in every run, and the `dba_merge` one in some runs, which the check proves equivalent or sets aside in others (tb/README.rst). The bridge assertion catches the `dba_bridge` mutant's exact change as a fault patch, so the mutant check's own builds evidently leave the RTL assertions out.
* No point feed of the M7 straps keeps the sign-off's doubled drop within half the budget; with the macros counted once, feed points 36 um apart give 1.37% (integration notes, runs record).
* The end beat of a map with no placed burst (interface, Frame close) was measured once on every release by a bench that the repository does not keep (runs record, End beat of a map with no placed burst); no committed testbench judges it, and two requests in the skid buffer at the close were not reached.
* The Liberty models agree with the routed block within 8.2 ps per port group at the corners that bind, and within 21 ps on the shift-mode fabric chain (doc/integration.rst). Release 1.1's SS and TT models differ from release 1.0's in one input capacitance by 1.7%, beyond the rebuilt check's 1%.

The block is one flat level with no partition, so sign-off times it whole and no flat-timing script across partitions is needed.
Release 1.0's RTL is commit 799415e's with the bus port's mend in `rtl/dba_ahb.sv`; the other assertions added since stand outside synthesis. Release 1.1's RTL is that RTL with eco/dba_place.patch applied.
In run 33 (106 minutes, beside run 32 at 113 minutes) release 1.1 mended passed every check that applies, `frozen` among them with the same 16 rewires and 19 nets, and `record` renewed; release 1.0 mended passed beside it.

## Release 1.0

Release 1.0 is commit 03d5108, which run 11 signed off from a clean checkout (SIGNOFF PASS with the release bars, 30 checks passing).
Later commits left its testbench, flow stages and sign-off configuration (signoff/dba.toml) as they are; release 1.1 adds its patches, stage and configuration beside them, and `make signoff` runs both releases.
Release 1.0 mended is the same RTL with the bus port's mend, laid out again by the same flow; run 32 signed it off on the working checkout with `--record` (SIGNOFF PASS, 30 checks passing).
The new layout moves the hand-off views: the core clock reaches its registers 33 ps later at SS, so a top balanced to release 1.0's views must balance again to the new ones (integration notes).

| Release 1.0 figure | Mended (run 32) | Before the mend (run 11) |
| --- | --- | --- |
| Setup, func, SS / TT / FF | +51.0 / +159.3 / +220.4 ps | +41.9 / +170.1 / +228.1 ps |
| Hold, SS / TT / FF | +26.2 / +15.4 / +5.7 ps | +25.9 / +14.3 / +7.0 ps |
| Cells after synthesis, cell area, routed utilization | 90,028, 21,856 um2, 51.4% | 89,089, 22,098 um2, 51.9% |
| Power at SS (sign-off count), static IR drop | 55.7 mW, 1.32% | 55.9 mW, 1.32% |
| Mutants, coverage | 30 of 30 and 18 of 20 in control; 100% lines and branches | the same |

## Where each check runs

CI (`make ci`, about 20 minutes) runs the checks that need no routed layout; `make signoff` runs everything from a clean checkout, CI's checks included, and its failures are the next work.

| Check | CI | `make signoff` |
| --- | --- | --- |
| Model, cases, every release's testbench, unit, frame and hold-length runs | yes | yes, and the four-state simulator |
| Release 2.1's bridge testbench and clock-ratio run | short forms, with release 2.0's bridge as the planted fault | no: whole in `make v21-regressions`, with their planted faults |
| Release 2.0.1's bridge testbench and clock-ratio run | short forms | no: whole in `make v201-regressions`, with release 2.0's bridge as the planted fault and release 2.1's testbench unchanged on it |
| Release 2.2's port trace comparison against release 2.1's RTL | short form with its planted fault | no: whole in `make v22-regressions`, with the bridge testbench on its RTL and the power tables |
| AHB port around a fabric reset, every release (`tests/fabric_reset`) | short set, and the short set on RTL without the mend, which must fail | no: whole in `make fabric-reset` |
| `ONU_CONFIG` accesses across a short core reset, releases 2.1, 2.2 and 2.0.1 (`tests/core_reset_access`) | short set, and the short set on release 2.1's bridge without its reset token, which must fail | no: whole in `make core-reset-access` |
| Close to first structure with bursts drained ahead (`tests/close_bound`) | releases 1.0 and 2.2, and the planted value | no: every release in `make close-bound` |
| Release 2.2's surviving mutants (`tests/v22/mutants`) | no | no: `make v22-mutants` |
| Core resets with release 2.2's clock gates closed (`tests/v22/gate_reset`) | whole, in both simulators, and each of its 15 planted gates without its reset term, which must fail | no: `make gate-reset` and `make gate-reset-bad` |
| Drop with feed points 18 um apart (releases 2.1 and 2.2) | no | yes; the other spacings are in `make v21-regressions` |
| Sign-off lock, design and bench checks | release 1.0 (with coverage), 1.1, 2.0, 2.0.1; releases 2.1 and 2.2 lock, design and bench | whole sign-off of every release |
| Sign-off mutant check | no: release 1.0's took 25 minutes of CI and moved to `make signoff` | every release |
| Flow through placement, its checks and equivalence | every release | flow to GDS and views, own checks and planted faults |
| Early sign-off | release 1.0's placed layout | |

## Views

Both releases' views are built from their final databases and held to the layout by their sign-off's rebuilt check.

| View | Release 1.1 | Release 1.0 |
| --- | --- | --- |
| Abstract, M1 to M7, supply pins on M7 (the same file in both) | `views/1.1/dba_top.lef` | `views/dba_top.lef` |
| Liberty timing models, SS, TT, FF | `views/1.1/dba_top_SS.lib`, `_TT`, `_FF` | `views/dba_top_SS.lib`, `_TT`, `_FF` |
| Constraints for the top, func and shift | `views/1.1/dba_func.sdc`, `dba_shift.sdc` | `views/dba_func.sdc`, `dba_shift.sdc` |
| GDS with nothing above M7, netlist without fill, SPEF (not committed) | `build/patch/views/` | `build/flow/views/` |
| Technology set-up that removes M8, M9 and everything above M7 | `flow/tech/reduce_stack.py` | the same |

doc/integration.rst gives the pins, power straps and their feed spacing, clocks, scan chains, what the top must provide, and what changed for the top in release 1.1.

## Use

The project needs the sign-off command `signoff` and the tools that tools/README.rst lists, with the ASAP7 platform under `$FLOW_HOME`.
The model tests that `make ci` and `make signoff` run also need Python's pytest (`python3 -m pip install pytest`, as .ci/run does).
The tools' own commands are kept in tools/, so the rest of the flow names only steps (synthesis, placement, routing, equivalence).
Make `build/` a link to a folder outside the checkout if you want the build kept between clones.

| Command | What it does |
| --- | --- |
| `make ci` | The test command (below, Where each check runs): model tests, reciprocal proof, case regeneration check, release 1.0's lock, design, bench and coverage checks, its flow through detailed placement with its checks and equivalence, release 1.1's model, cases and testbench on the patched RTL with its design and bench checks, scan shift and reset checks of the placed netlist, release 2.0's testbench, unit testbench with its faults, hold-length runs, design and bench checks and flow through placement with equivalence, release 2.1's lock, design and bench checks, testbench, short bridge testbench and clock-ratio run, frame bench and flow through placement with equivalence, release 2.0.1's design and bench checks, short bridge testbench and short clock-ratio run, release 2.2's lock, design and bench checks, testbench with its log check, short port trace comparison with its planted fault and flow through placement with equivalence, the short fabric-reset and core-reset-access sets, the close bound on releases 1.0 and 2.2 and release 2.2's gate-reset testbench, each with its planted faults, and early sign-off on the placed layout |
| `make bench` | Every testbench run of release 1.0 in Verilator |
| `make route eco` | Clock trees, routing, and the post-route ECO on the extracted wires, whose database is release 1.0's final one |
| `make views`, `make views-commit` | Release 1.0's hand-off views with their checks, and the copy of the committed ones into views/ |
| `make patch-bench` | Release 1.1's model tests, case regeneration check and testbench, in a copy of the sources with eco/ applied |
| `make patch-layout` | Release 1.1's functional ECO: synthesis of the patched RTL, the search for the rewiring, and the patched database `build/patch/10_patch` timed in both modes |
| `make patch-views`, `make patch-views-commit` | Release 1.1's views with their checks, and the copy into views/1.1 |
| `make release-checks`, `make patch-checks` | The project's own checks of each release's final layout |
| `make signoff` | Releases 1.0 and 1.1 from a clean checkout to GDS and views, their own checks and their two whole sign-off runs side by side at three jobs each, then release 2.0 followed by release 2.0.1 beside release 2.1 followed by release 2.2 (`make signoff-v2`, `make signoff-v201`, `make signoff-v21`, `make signoff-v22`), never three sign-off runs at once. The regressions that judge no sign-off figure are `make v21-regressions`, `make v201-regressions` and `make v22-regressions`, run for the release that they judge. No release run has yet been made with release 2.2 and without those regressions; release 2.2's chain alone took 57 minutes and 15,133 MiB (run 31). Run 27 took 239 minutes for releases 1.0 to 2.1 with release 2.0.1, and the machine's memory in use peaked at 40,734 MiB of its 48,330 MiB (run 22, without release 2.0.1: 207 minutes, 39.4 GB). `SIGNOFF_ARGS=--release` adds the release bars to every run, and `PATCH_SIGNOFF_ARGS` passes more to release 1.1's run alone |
| `make v21-bench`, `make v21-frame`, `make v21-hold` | Release 2.0's testbench at 1.111 ns on release 2.1's RTL, the frame timer bench at 900 MHz, and the hold-length runs at 1.111 ns |
| `make v21-bridge`, `make v21-ratio` | Release 2.1's directed bridge testbench in both simulators with release 2.0's bridge as its planted fault, and the clock-ratio run of the locked testbench on releases 2.1, 2.0 and 1.1 with its planted faults |
| `make v21-eco`, `make v21-checks`, `make signoff-v21` | Release 2.1's layout through its post-route ECO, the project's own checks of it, and release 2.1 alone with its sign-off run |
| `make v2-bench`, `make v2-unit`, `make v2-hold` | Release 1.1's testbench on release 2.0's RTL in a build copy, the descriptor store's unit testbench with its fault patches, and the close hold's length in both releases |
| `make v201-bench`, `make v201-bridge`, `make v201-ratio` | Release 2.0's testbench on release 2.0.1's patched RTL, release 2.0.1's bridge testbench in both simulators, and the clock-ratio run on release 2.0.1 |
| `make v22-bench`, `make v22-eco`, `make v22-checks`, `make signoff-v22` | Release 2.2's locked testbench in a build copy with its log check, its layout through the post-route ECO, the project's own checks of it (views, footprint, port registers' arrival against release 2.0's, threshold voltages, scan shift and planted faults), and release 2.2 alone with its sign-off run |
| `make v22-trace`, `make v22-bridge`, `make v22-power-windows`, `make v22-power-tables` | The port trace comparison against release 2.1's RTL with its planted fault, release 2.1's bridge testbench on release 2.2's RTL, the sign-off's power check over the traffic windows of releases 2.0 and 2.2, and the power tables by kind, unit and threshold voltage |
| `make v201-eco`, `make v201-checks`, `make signoff-v201` | Release 2.0.1's ECO on release 2.0's final database, the project's own checks of it (GDS layers, footprint and release 2.0's layout checks), and release 2.0.1 alone with its sign-off run |
| `make v2-eco`, `make v2-checks` | Release 2.0's layout through its post-route ECO, and the project's own checks of it |
| `make signoff-v2` | Release 2.0 alone: testbenches, layout, views, own checks, its whole sign-off run and the hold-buffer report |
| `make picture doc-picture` | Pictures of the placed and routed block, and the small one above |
| `make cases` | Regenerate release 1.0's directed cases from the reference model |
| `make fabric-reset`, `make core-reset-access`, `make close-bound`, `make v22-mutants`, `make gate-reset` | The fabric reset testbench on every release and the core reset access testbench on releases 2.1, 2.2 and 2.0.1, each in both simulators, the close-bound testbench on every release, the tests of release 2.2's two surviving mutants, and release 2.2's core resets with its clock gates closed in both simulators; the `-bad` forms of the first three and of the last run their planted faults |
| `make v2-mend` | Release 2.0's bus-port mend on spare cluster 5 of its routed layout, and the result's timing in both modes |
| `make early` | Early sign-off of constraints and taps on the placed layout |
