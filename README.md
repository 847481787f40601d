# Aragats-DBA

Aragats-DBA is the upstream burst scheduler of a 50G-PON OLT.
It takes four streams of grant requests, one per upstream channel, merges each ONU's requests into one burst a frame, costs every burst under the ONU's eligible burst profiles including the LDPC parity of a shortened last codeword, places the cheapest back to back, and streams one bandwidth map a channel to the framer every 125 us frame.
It is one flat block, `dba_top`, on ASAP7 with the metal stack cut to M1-M7, at 800 MHz, with four ONU tables (`fakeregfile_128x64`) and four map stores (`fakeram_256x64`).

<img src="doc/images/routed.png" width="240" alt="Routed block: ONU tables on the west edge, map stores and output columns on the east edge, bus and clock pins on the south edge">

**Release 1.0, signed off.** The whole sign-off run with the release bars (`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 03d5108, run 11) ends in SIGNOFF PASS, with nothing pending.

## Targets and results

Figures are from run 11 (runs/runs.rst), the release run on commit 03d5108, unless the row names the testbench or one of the project's own checks of the same build.
Slack is from parasitics extracted from the routed layout, with 5% derates and the specification's uncertainty.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, func mode, SS | 1.25 ns | setup +41.9 ps (TT +170.1, FF +228.1) | sign-off slack |
| Fabric clock, func mode | 5 ns | met, within the same check | sign-off slack |
| Hold, func and shift modes | 10 ps uncertainty | +25.9 ps SS, +14.3 ps TT, +7.0 ps FF | sign-off slack |
| Shift mode, both clocks | 10 ns | setup +4.43 ns SS | sign-off slack |
| Port budgets: map 812 ps, request 562 ps, AHB 2.5 ns | as limited | met | sign-off slack |
| Port registers near their clock's mean arrival | 5% of the period or 30 ps | core 23.4 ps apart, fabric 3.8 ps, at SS | own check (`make port-clock`) |
| Clock skew and insertion, core clock, SS | none set | 33.1 ps, 334.7 ps over 35,519 registers | own check (`make port-clock`) |
| Frame close to first map beat | 16 cycles | 16 worst (run `closes`), 10 to 11 elsewhere | testbench |
| Placed bursts per channel | 1000 per 1000 cycles | 1000 (run `workload`) | testbench |
| Accepted requests per channel | 1000 per 1000 cycles | 1000 (run `workload`) | testbench |
| Size | about 48,000 cells (estimate); 96,000 planned in the limits | 89,089 cells after synthesis | sign-off size |
| Die area | at most 51,582 um2 | 51,581 um2 (179.55 x 287.28 um) | sign-off goals |
| Starting utilization | 46% | 45.72% at the floorplan; 51.9% routed | floorplan step, sign-off |
| SLVT share | at most 32% | 0% | own check (`make vt-share`) |
| Static IR drop per rail | 3% | 1.32% (8.3 mV), fed over the 12 M7 pin shapes of each rail | sign-off ir |
| Power at SS, workload activity | none set | 55.9 mW, of which 48.9 mW is the macros' Liberty figures and limits, 4.1 mW clock and 1.6 mW leakage | sign-off power |
| Nothing above M7 | none | none in the GDS or the abstract | own checks, seen to fail on copies with an M8 shape |
| DRC, LVS, routing | clean | 0 violations in the sampled windows, LVS 7 of 7, 0 router violations | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 18 of 20 | sign-off mutants |

## Status

The release run (82 minutes in all, about 72 of them the sign-off run at four jobs) passed all 30 checks that apply, the record among them, with every figure within 2% of runs/signoff.csv.
Lock had nothing to compare in a clean clone, and frozen, antenna and levels had nothing to judge.
The project's own checks of the same build passed: nothing above M7 in the GDS and the abstract, SLVT share 0% and utilization 51.9%, the port registers within their band at SS, TT and FF, scan shift through all 16 chains and no unknown control output after reset on the final netlist, and the hand-off constraints read with no warning and no port left unconstrained.
Each is seen to fail on a copy with a planted fault (`make check-faults`, `make gate-checks-bad`, `make handoff-sdc-bad`).
Excerpts of the report are in runs/runs.rst.

Closed since the first pass (run 9):

* The outline is a setting, 179.55 x 287.28 um, and the die area goal of the limits holds it.
* A post-route ECO stage repairs on the extracted wires, both modes, SS and FF loaded; it took hold at FF from +0.6 ps to +7.0 ps with 16 buffers (run 10).
* The invariants behind the surviving control mutants are assertions in the RTL, each seen to fail on a patch listed as a sign-off fault.
* Hand-off views, constraints for the top and integration notes (doc/integration.rst).

Open, as the run reported it or as found here:

* DRC ran the flow's KLayout deck on 105 of the die's 522 windows of 10 um, the sign-off command's sample for ASAP7, and found nothing; 53,160 markers lie in 14 rules that stock blocks break too and are not judged. Draws with `--seed 2`, 3 and 4 found nothing on run 9's layout. Windows outside the draws were not checked.
* The SRAM macros have no layout and are black boxes in the GDS, DRC and LVS. Their timing views are typical only, so paths through them are estimates with a 10% derate, and their power is what Liberty and the limits state.
* The comparison of the final netlist with the RTL is a proof for all but 953 of 108,176 compare points (SRAM address inputs), which rest on 20,000 random cycles.
* Power comes from the workload run without cell delays, so glitch power is left out.
* Two control mutants still survive in the sign-off mutant check. The `dba_bridge` one is the exact change of a fault patch that the new bridge assertion catches in every run, so the mutant check's own builds evidently leave the RTL assertions out; the `dba_place` one changes only an entry that no legal run reads (tb/README.rst).
* The synthesis of the frozen RTL has 5,480 more cells than the one before the reset bypass was built from kit cells; the cells serve the descriptor reads, and the specification gives the cause.
* The Liberty models agree with the routed block within 8.2 ps per port group at the corners that bind, and within 21 ps on the shift-mode fabric chain (doc/integration.rst).

The block is one flat level with no partition, so sign-off times it whole and no flat-timing script across partitions is needed.
The RTL is frozen at commit 799415e; the assertions added since stand outside synthesis, which gives the same netlist byte for byte.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its design, flow and views are those of commit 03d5108, which the release run signed off; the commits after it change only documents.
The views, built by `make views` from the final database (`build/flow/9_eco`) and held to the layout by the sign-off's rebuilt check:

| View | File |
| --- | --- |
| Abstract, M1 to M7, supply pins on M7 | `views/dba_top.lef` |
| Liberty timing models, SS, TT, FF | `views/dba_top_SS.lib`, `views/dba_top_TT.lib`, `views/dba_top_FF.lib` |
| Constraints for the top, func and shift | `views/dba_func.sdc`, `views/dba_shift.sdc` |
| GDS with nothing above M7, netlist without fill, SPEF | `build/flow/views/` (rebuilt by `make views`, not committed) |
| Technology set-up that removes M8, M9 and everything above M7 | `flow/tech/reduce_stack.py` |

doc/integration.rst gives the pins, power straps, clocks, scan chains and what the top must provide.

## Use

The project needs the sign-off command `signoff` and the tools that tools/README.rst lists, with the ASAP7 platform under `$FLOW_HOME`.
The tools' own commands are kept in tools/, so the rest of the flow names only steps (synthesis, placement, routing, equivalence).
Make `build/` a link to a folder outside the checkout if you want the build kept between clones.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, reciprocal proof, case regeneration check, the sign-off command's lock, design, bench, coverage and mutants checks, the flow through detailed placement with its checks and equivalence, scan shift and reset checks of the placed netlist, and early sign-off on the placed layout |
| `make bench` | Every testbench run in Verilator |
| `make route eco` | Clock trees, routing, and the post-route ECO on the extracted wires, whose database is the final one |
| `make views` | The hand-off views from the final database, with the GDS and abstract layer checks and the hand-off constraints read against the models |
| `make views-commit` | Copy the committed views into views/, after a change that the sign-off's rebuilt check reports |
| `make port-clock` | Clock arrival at the port registers of the final layout, one session a corner |
| `make signoff` | The final layout from a clean checkout, the views, the project's own checks of it (nothing above M7 in the GDS and the abstract, SLVT share and utilization, port-register clocks, scan shift and reset on the final netlist, the hand-off constraints, each check seen to fail on a planted fault), the model-to-block comparison, and the whole sign-off run; it runs outside CI and takes about 70 minutes. `SIGNOFF_ARGS=--release` adds the release bars |
| `make picture doc-picture` | Pictures of the placed and routed block, and the small one above |
| `make cases` | Regenerate the directed cases from the reference model |
| `make early` | Early sign-off of constraints and taps on the placed layout |
