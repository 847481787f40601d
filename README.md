# Aragats-DBA

Aragats-DBA is the upstream burst scheduler of a 50G-PON OLT.
It takes four streams of grant requests, one per upstream channel, merges each ONU's requests into one burst a frame, costs every burst under the ONU's eligible burst profiles including the LDPC parity of a shortened last codeword, places the cheapest back to back, and streams one bandwidth map a channel to the framer every 125 us frame.
It is one flat block, `dba_top`, on ASAP7 with the metal stack cut to M1-M7, at 800 MHz, with four ONU tables (`fakeregfile_128x64`) and four map stores (`fakeram_256x64`).

<img src="doc/images/placed.png" width="240" alt="Placed block: ONU tables on the west edge, map stores and output columns on the east edge">

The block is **not signed off**. This version builds through clock tree, routing and GDS; the whole sign-off run has not yet passed, and shift-mode timing of the routed layout misses (see Status).

## Targets and results

Figures are from the commit that carries this README, with runs named as in the runs table (runs/runs.rst) or the testbench.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C, 5% OCV, 38 ps | 1.25 ns | +52 ps routed and extracted (run 7); +34.5 ps at placement (run 6) | run 7 |
| Fabric clock | 5 ns | met at placement | run 6 |
| Hold at SS and FF, func | 10 ps uncertainty | +26.9 ps SS, +5.0 ps FF, routed | run 7 |
| Setup and hold, shift mode | 10 ns | setup -673 ps, hold -46 ps at SS, routed | run 7 |
| Port budgets: map 812 ps, request 562 ps, AHB 2.5 ns | as limited | constrained and met at placement | run 6 |
| Frame close to first map beat | 16 cycles | 16 worst (run `closes`), 10 to 11 elsewhere | testbench |
| Placed bursts per channel | 1000 per 1000 cycles | 1000 | testbench `workload` |
| Accepted requests per channel | 1000 per 1000 cycles | 1000 | testbench `workload` |
| Size | about 48,000 cells (estimate) | 83,431 cells at 2 lanes | run 1 |
| Starting utilization | 46% | 46.06% at floorplan, 47.3% placed | run 6 |
| SLVT share | at most 32% | 0% (no SLVT cell used) | run 6 |
| Static IR drop per rail | 3% | 1.7% estimated at placement (three-lane netlist) | run 5 |
| Nothing above M7 in the GDS | none | no GDS yet; the layout uses M1 to M7 only | floorplan check |

## Status

Closed in this version:

* specification, interface, design review and integration notes (doc/)
* reference model and nine directed cases generated from it (model/, tests/cases/)
* RTL at full size, two recost lanes (rtl/)
* self-checking testbench, twelve runs, all passing in the sign-off command's bench check (tb/)
* constraints for the `func` and `shift` modes (sdc/)
* flow through detailed placement with scan swap and stitching into 16 chains, its checks, and equivalence of the placed netlist with the RTL (flow/, checks/)

* mutants: the sign-off command's mutant check passes, with three control-logic survivors of twenty (drain end against a request still in the pipeline, the bridge's abandon term, one descriptor entry's write enable), which still want better tests

Open:

* shift-mode setup and hold on the routed layout, the whole sign-off run (coverage, gate simulation, power, IR, DRC, LVS), and RTL freeze

## Use

The project needs the sign-off command `signoff` and the tools that tools/README.rst lists, with the ASAP7 platform under `$FLOW_HOME`.
Make `build/` a link to a folder outside the checkout if you want the build kept between clones.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, reciprocal proof, case regeneration check, the sign-off command's lock, design, bench and mutants checks, the flow through detailed placement with its checks and equivalence, and early sign-off on the placed layout |
| `make bench` | Every testbench run in Verilator |
| `make place picture` | The flow through detailed placement, and its picture |
| `make route gds views` | Clock tree, routing, GDS with its above-M7 check, and the hand-off views |
| `make signoff` | GDS, the SLVT share check, and the whole sign-off run |
| `make cases` | Regenerate the directed cases from the reference model |
| `make early` | Early sign-off of constraints and taps on the placed layout |

The tools' own commands are kept in tools/, so the rest of the flow names only steps (synthesis, placement, equivalence).
