# Aragats-DBA

Aragats-DBA is the upstream burst scheduler of a 50G-PON OLT.
It takes four streams of grant requests, one per upstream channel, merges each ONU's requests into one burst a frame, costs every burst under the ONU's eligible burst profiles including the LDPC parity of a shortened last codeword, places the cheapest back to back, and streams one bandwidth map a channel to the framer every 125 us frame.
It is one flat block, `dba_top`, on ASAP7 with the metal stack cut to M1-M7, at 800 MHz, with four ONU tables (`fakeregfile_128x64`) and four map stores (`fakeram_256x64`).

<img src="doc/images/routed.png" width="240" alt="Routed block: ONU tables on the west edge, map stores and output columns on the east edge, bus and clock pins on the south edge">
<img src="doc/images/placed.png" width="240" alt="Placed block with the same floorplan">

The block is **signed off**: the whole sign-off run of the routed layout ends in SIGNOFF PASS (run 9), with nothing pending.

## Targets and results

Figures are from sign-off run 9 (runs/runs.rst) on commit 195808a, unless the row names the testbench or one of the project's own checks. The later commits change only documents and the picture rules.
Slack is from parasitics extracted from the routed layout, with 5% derates and the specification's uncertainty.

| Target | Limit | Result |
| --- | --- | --- |
| Core clock, func mode, SS | 1.25 ns | setup +41.9 ps (TT +169.4, FF +228.1) |
| Fabric clock, func mode | 5 ns | met, within the whole slack check |
| Hold, func and shift modes | 10 ps uncertainty | +22.5 ps SS, +14.3 ps TT, +0.6 ps FF |
| Shift mode, both clocks | 10 ns | setup +4.43 ns SS |
| Port budgets: map 812 ps, request 562 ps, AHB 2.5 ns | as limited | met in the slack check |
| Port registers near their clock's mean arrival | 5% of the period or 30 ps | core 23.4 ps apart, fabric 3.8 ps, at SS (own check) |
| Clock skew and insertion, core clock, SS | none set | 33.1 ps, 334.7 ps over 35,519 registers (own check) |
| Frame close to first map beat | 16 cycles | 16 worst (run `closes`), 10 to 11 elsewhere (testbench) |
| Placed bursts per channel | 1000 per 1000 cycles | 1000 (testbench `workload`) |
| Accepted requests per channel | 1000 per 1000 cycles | 1000 (testbench `workload`) |
| Size | about 48,000 cells (estimate); 96,000 planned in the limits | 89,089 cells after synthesis |
| Starting utilization | 46% | 45.72% at the floorplan, die 179.55 x 287.28 um; 51.9% routed |
| SLVT share | at most 32% | 0% (own check) |
| Static IR drop per rail | 3% | 1.32% (8.3 mV), fed at the 12 M7 pin shapes of each rail |
| Power at SS, workload activity | none set | 55.9 mW, of which 48.9 mW is the macros' Liberty figures and limits, 4.1 mW clock and 1.6 mW leakage |
| Nothing above M7 in the GDS | none | none (own check, seen to fail on a copy with an M8 shape) |
| Coverage | 90% lines and branches | 100% lines, 100% branches |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 18 of 20 |

## Status

The whole sign-off run (59 minutes at four jobs) passed all 28 checks that apply; frozen, antenna, rebuilt, levels and faults had nothing to judge, and the record was written by this run.
`make signoff` in a clean clone rebuilt the same layout and gave SIGNOFF PASS again, with every recorded figure unchanged (66 minutes in all).
Excerpts of the report, and the run before it, are in runs/runs.rst.
What the checks left out, as the run reported it:

* DRC ran the flow's KLayout deck on 105 of the die's 522 windows of 10 um, the sign-off command's sample for ASAP7, and found nothing; 53,160 markers lie in 14 rules that stock blocks break too and are not judged. Three more draws of 105 windows (`--seed 2`, 3 and 4) found nothing either. Windows outside the four draws were not checked.
* The SRAM macros have no layout and are black boxes in the GDS, DRC and LVS. Their timing views are typical only, so paths through them are estimates with a 10% derate, and their power is what Liberty and the limits state.
* The comparison of the final netlist with the RTL is a proof for all but 953 of 108,176 compare points (SRAM address inputs), which rest on 20,000 random cycles.
* Power comes from the workload run without cell delays, so glitch power is left out.
* Two control mutants survive (a descriptor entry's write enable, and the bridge's abandon term in the ERROR load). Neither changes a port in legal use; tb/README.rst gives the argument.
* Hold at FF is +0.6 ps on top of the 10 ps uncertainty and the 5% derates, so an ECO that touches the fast paths has little room.

The project's own checks of the final layout passed: nothing above M7 in the GDS, SLVT share 0% and utilization 51.9%, the port registers within their band at SS, TT and FF, scan shift through all 16 chains and no unknown control output after reset on the routed netlist.
Each is seen to fail on a copy with a planted fault (`make check-faults`, `make gate-checks-bad`).

RTL freeze: the RTL is frozen at commit 799415e, and the specification gives the outline at that commit.
From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

The block is one flat level with no partition, so sign-off times it whole and no flat-timing script across partitions is needed.

## Use

The project needs the sign-off command `signoff` and the tools that tools/README.rst lists, with the ASAP7 platform under `$FLOW_HOME`.
Make `build/` a link to a folder outside the checkout if you want the build kept between clones.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, reciprocal proof, case regeneration check, the sign-off command's lock, design, bench, coverage and mutants checks, the flow through detailed placement with its checks and equivalence, scan shift and reset checks of the placed netlist, and early sign-off on the placed layout |
| `make bench` | Every testbench run in Verilator |
| `make place picture` | The flow through detailed placement, and pictures of the placed and routed block |
| `make route gds views` | Clock trees, routing, GDS with its above-M7 check, and the hand-off views |
| `make port-clock` | Clock arrival at the port registers of the routed layout, one session a corner |
| `make signoff` | The routed layout from a clean checkout, the project's own checks of it (nothing above M7, SLVT share and utilization, port-register clocks, scan shift and reset on the final netlist, each check seen to fail on a planted fault) and the whole sign-off run; it runs outside CI and takes about 75 minutes |
| `make cases` | Regenerate the directed cases from the reference model |
| `make early` | Early sign-off of constraints and taps on the placed layout |

The tools' own commands are kept in tools/, so the rest of the flow names only steps (synthesis, placement, equivalence).
