Runs
====

One row a run that decided something, newest last.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 38 ps setup uncertainty on the core clock, ideal clocks and placement parasitics, unless the row says otherwise.
From run 7 on, timing is the sign-off command's, from parasitics extracted from the routed layout, and hold is the worst over SS, TT and FF.
Overflow is the global placer's final density overflow up to run 6, and the global router's overflow after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1 first synthesis, 3 lanes
     - 630fbff
     - synthesis
     -
     -
     -
     -
     -
     - 21,334
     - `First synthesis and lane count`_
   * - 2 buffer repair only
     - 630fbff
     - detailed placement
     - -98.6
     - -406.4
     -
     - 0.0995
     -
     -
     - `Placement repair and the reset path`_
   * - 3 setup repair at placement
     - 630fbff
     - detailed placement
     - +3.7
     - 0
     -
     -
     -
     -
     - `Placement repair and the reset path`_
   * - 4 output registers in the east column
     - 630fbff
     - detailed placement
     - +13.7
     - 0
     -
     -
     -
     -
     - `Placement repair and the reset path`_
   * - 5 ONU table straps, 3 lanes
     - 630fbff
     - detailed placement
     - +13.1
     - 0
     -
     - 0.0960
     -
     - 23,509
     - `Placement repair and the reset path`_
   * - 6 2 lanes, port reset synchronizer
     - 529021d
     - detailed placement
     - +34.5
     - 0
     -
     - 0.0954
     -
     - 23,543
     - `Two lanes and the port reset`_
   * - 7 clock tree and routing
     - 49711ca
     - detailed route, GDS
     - +52 (extracted)
     -
     - +5.0 (FF)
     -
     -
     -
     - `First routed layout`_
   * - 8 resets held in shift, first whole sign-off
     - 012e7c1
     - whole sign-off
     - +52.0
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 21,680
     - `First whole sign-off run`_
   * - 9 reset bypass from kit cells, beats judged after reset
     - 195808a
     - whole sign-off, PASS
     - +41.9
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 22,097
     - `Sign-off pass`_
   * - 10 frozen outline, post-route ECO
     - 505befc
     - ECO, sign-off slack, clocks, electrical
     - +41.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     -
     - `Post-route ECO`_
   * - 11 release run, clean checkout
     - 03d5108
     - whole sign-off with the release bars, PASS
     - +41.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 22,098
     - `Release 1.0`_
   * - 12 release 1.1 patch, sign-off without the function group
     - 31a8a37
     - functional ECO, sign-off of all but function, PASS but for goals and record
     - +41.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 22,098
     - `Release 1.1 functional ECO`_
   * - 13 release 1.1, whole sign-off with --record
     - 31a8a37
     - whole sign-off of signoff/dba_eco.toml, PASS
     - +41.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 22,098
     - `Release 1.1 functional ECO`_
   * - 14 release run of both releases, clean checkout
     - a6d8748
     - whole sign-off of both configurations with the release bars, PASS and PASS
     - +41.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 22,098
     - `Release 1.1`_
   * - 15 release 2.0, first whole sign-off, working checkout
     - 600449a (RTL), 01a6a10 (flow)
     - whole sign-off of dba2: 29 passed, ``record`` failed for want of a row
     - +51.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 10,231
     - `Release 2.0`_
   * - 16 release 2.0 with ``--record``, working checkout
     - e6c9238
     - whole sign-off of dba2: SIGNOFF PASS, 29 passed, figures recorded in runs/signoff.csv
     - +51.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 10,231
     - `Release 2.0`_
   * - 17 release run of all three releases, clean checkout
     - 1950e2a
     - whole sign-off of dba, dba_eco and dba2 with the release bars, lock included: PASS, PASS and PASS
     - +51.7 (2.0), +41.9 (1.x)
     - 0
     - +8.1 (2.0), +7.0 (1.x), FF
     - 0
     - 0
     - 10,231 (2.0), 22,098 (1.x)
     - `Run 17`_

First synthesis and lane count
------------------------------

The first synthesis of the complete RTL gave 93,253 cells and 36,744 registers at three recost lanes, against the plan's estimate of about 60,000 cells and 21,000 flip-flops and the requirements' estimate of 48,000 cells.
Most of the difference is the descriptor array, which holds 44 bits an entry (the ONU index and record count are needed by the reopen passes) against the plan's 28, and the recost lanes, which take about 4,800 cells a channel at two lanes.
Synthesis of the same RTL at each lane count:

.. list-table::
   :header-rows: 1

   * - ``CANDIDATES``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 2
     - 83,431
     - 35,660
     - 20,038
   * - 3
     - 89,964
     - 36,232
     - 20,935
   * - 4
     - 95,934
     - 36,804
     - 21,802

``CANDIDATES`` is set to 2, the count nearest 48,000, and the specification's planned size is corrected to about 83,000 cells.
A burst with three or four eligible profiles then takes two recost cycles.

Placement repair and the reset path
-----------------------------------

With buffer repair alone, placement ended at -98.6 ps.
The worst path ran from ``core_rst_n`` through the reset synchronizer's set pin and the 36,000-load reset buffer tree to the AND gate in front of ``map0_valid``, arriving at 536.6 ps against 438 ps (the reset's 1,250 ps bound less the 812 ps output budget).
The next was the recost lane's quotient into its partial-product sum, at -52.6 ps.
Setup repair at placement brought the block to +3.7 ps, and holding the map port registers in the output column east of each map store to +13.7 ps (without it, 258 of 264 were east of their map store).
Giving the ONU tables their own M6 straps cost 0.6 ps.

Early sign-off on run 3's layout gave SIGNOFF PARTIAL, with lock, taps, sdc, constrained and exceptions passing, in 740 s.

Two lanes and the port reset
----------------------------

Run 6 takes ``CANDIDATES`` to 2, returns carried and deferred records within the close hold, and gives the request and map handshakes a reset synchronizer of their own, so the assertion path to ``map{c}_valid`` no longer crosses the reset buffer tree.
The die shrank from 183.60 x 293.76 um to 178.20 x 285.12 um at the same 46% utilization at the floorplan, and placement ended at +34.5 ps with TNS 0 and 47.3% utilization.
The first run of this netlist stopped in legalization: 73 taps lay inside the partial blockages in front of the macro pins. The blockages only steer global placement, so the placement stage now removes them before legalizing, and the floorplan check reads them from the floorplan database.

First routed layout
-------------------

Run 7 builds the clock trees (SRAM clock pins on the register tree, M5 wire model), repairs setup and hold with the slow and fast corners loaded, routes on M1 to M7 after a global route with no overflow, fills every row and writes the GDS with the SRAMs as black boxes.
The sign-off command's timing checks on the routed layout gave, in func mode, setup slack +52 ps at SS, +171 ps at TT and +227 ps at FF, and hold slack +26.9 ps at SS, +18.0 ps at TT and +5.0 ps at FF, with 40 ps of clock skew and 330 ps of insertion at SS.
In shift mode setup missed by 673 ps at SS and hold by 46 ps. The cause has not been diagnosed yet; the shift constraints give every port 5 ns, and the miss is the first item of the next run.
Power, IR drop, DRC, LVS and gate-level simulation were not run on this layout.

First whole sign-off run
------------------------

Run 8 is run 7's layout rebuilt from the same RTL and flow, with the same sign-off setup slack, and timed with the shift-mode constraints corrected.
Run 7's shift-mode misses were all paths from the reset pins.
With ``test_mode`` high the synchronizers are bypassed, so ``core_rst_n`` reached ``req{c}_ready`` and ``map0_valid``, and ``fabric_rst_n`` reached ``ahb_hreadyout``, as combinational paths with 5 ns of input and 5 ns of output budget in a 10 ns period.
The synchronizer stages' removal checks from the pins missed too:

.. code-block:: text

   fail output_setup/shift/SS: -0.67257 ns (at least 0), core_rst_n to req3_ready; 9 of 322 endpoints miss
   fail removal/shift/SS: -0.046182 ns (at least 0), fabric_rst_n to u_fabric_reset_sync.u_second/SETN

The tester holds both resets released while it shifts, since a reset would clear the chains, so the shift constraints now hold both pins at 1 by case analysis.
Every slack item then passed, in both modes at all three corners.

The whole sign-off run on this layout (1 hour 6 minutes at four jobs) passed 25 checks and failed four:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - 33 unread inputs
     - Bits 47 to 40 of each request word, which the interface ignores, and ``ahb_htrans[0]``. Listed with their reasons.
   * - crossings
     - 84 unlisted crossings, and the core reset reaching 3,639 registers
     - The bridge's handshake and held fields had no entry. The reset bypass mux had been synthesized as an OA222 with a consensus term, so ``core_rst_n`` stayed live through it with ``test_mode`` at 0 and reached the logic around the synchronizer.
   * - gatesim
     - 0 of 24 runs
     - The bench judged map beats from the first cycle, before its first reset, so each netlist failed on the state it started in.
   * - record
     - no record
     - runs/signoff.csv did not exist yet.

Figures of the run (setup slack at SS, hold at FF, power at SS):

.. code-block:: text

   figures: synth_cells=83609 die_area_um2=50808 core_area_um2=49812 cell_area_um2=21680 wire_length_um=8.3495e+05
            power_mw=55.948 period_ns=1.25 setup_slack_ns=0.051964 hold_slack_ns=0.005021
   PASS  drc          3 of 3 items passed   (105 of 522 windows; 51,639 markers in 11 rules that stock blocks break too)
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed   (55.9 mW at SS, 48.9 mW of it in the macros)
   PASS  ir           2 of 2 items passed   (1.24%, 7.8 mV)
   PASS  mutants      2 of 2 items passed   (all 100%, control 90%; survivors 96 and 103)
   PASS  coverage     3 of 3 items passed   (lines 100%, branches 99.7%)

The project's own checks of this layout passed: nothing above M7 in the GDS, SLVT share 0%, scan shift through all 16 chains and no unknown control output after reset on the routed netlist, and the port registers of each clock within 31.4 ps of each other at SS (357.9 ps mean insertion, 45.8 ps skew over all 35,519 core registers).

Sign-off pass
-------------

Run 9 mends the three design-side failures of run 8 and adds the crossing and unread-input entries:

* The reset bypass in ``dba_reset_sync`` is an ``INVx1`` and an ``AO22x1`` instance, so the pin's arc is blocked while ``test_mode`` is 0, and the timer traces ``core_rst_n`` to the two synchronizers' stages and the bypass alone.
* The bench judges map beats only after its first reset.
* The bridge's handshake is listed as synchronizers (three flip-flops into the core, two into the fabric), and its held fields and the register responses as qualified crossings.

Synthesis of the changed RTL gave 89,097 cells against 83,617 before, and the die grew from 178.20 x 285.12 um to 179.55 x 287.28 um at the same 46% target.
The flow ran in about four minutes from synthesis to GDS, with the same stage figures at four and at eight threads: setup +34.7 ps at global route with no overflow, +33.9 ps and hold +0.6 ps after detailed routing, no router violation.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed   (105 of 522 windows; 53,160 markers in 14 rules that stock blocks break too)
   PASS  mutants      2 of 2 items passed   (all 100%, control 90%; survivors 96 and 103)
   figures: synth_cells=89089 die_area_um2=51581 core_area_um2=50577 cell_area_um2=22097 wire_length_um=8.5044e+05
            power_mw=55.912 period_ns=1.25 setup_slack_ns=0.041911 hold_slack_ns=0.000639
   SIGNOFF PASS dba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Setup slack, func, SS / TT / FF (ps)
     - +52.0 / +171.0 / +227.0
     - +41.9 / +169.4 / +228.1
   * - Hold slack, SS / TT / FF (ps)
     - +26.9 / +18.0 / +5.0
     - +22.5 / +14.3 / +0.6
   * - Clock skew, insertion at SS (ps)
     - 40.0, 329.8
     - 25.9, 308.0
   * - Power at SS (mW)
     - 55.9
     - 55.9
   * - Static IR drop
     - 1.24%
     - 1.32%
   * - Utilization, routed
     - 51.9%
     - 51.9%
   * - Gate-level runs passing
     - 0 of 24
     - 24 of 24

The port-register check gave, at SS, 649 core port registers within 23.4 ps of each other around a mean of 329.7 ps, and 85 fabric ones within 3.8 ps around 181.9 ps.
The run wrote runs/signoff.csv with ``--record``, so the next whole run is held within 2% of these figures.
``make signoff`` in a clean clone of commit da339b7 rebuilt the layout with the same stage figures, passed the project's own checks, and gave SIGNOFF PASS in 66 minutes in all, with the record check holding every figure to this run's (18 of 18 items).
DRC covers the sign-off command's sample of 105 windows a run. Three more draws (``--only drc --seed 2``, 3 and 4) passed as well, each on 105 windows, which leaves part of the die's 522 windows unchecked.
The macros are black boxes in DRC and LVS.

Post-route ECO
--------------

Run 9 passed with hold at FF only 0.6 ps beyond the 10 ps uncertainty, although the flow repairs hold with a 10 ps margin.
The 40 worst hold ends at FF of run 9's layout, sorted by the new ECO stage (``flow/eco.tcl``) on the routed database's extracted wires:

.. list-table::
   :header-rows: 1

   * - Kind
     - Ends of the 40
     - Worst (ps)
     - Where
   * - Scan input of a flip-flop
     - 33
     - +6.1
     - descriptor entries of dba_place, chained by location
   * - SRAM input
     - 5
     - +0.6
     - write data of channel 0's map store, from ``u_merge.s2_request``
   * - Port input at a minimum delay of 0
     - 2
     - +8.3
     - ``ahb_hwdata`` into ``u_ahb.bus_write_data``
   * - SRAM output, under the 10% derate
     - 0
     -
     -
   * - Register to register, functional
     - 0
     -
     -

The flow repaired hold at global route, on wire estimates.
There the worst end, ``wd_in[31]`` of channel 0's map store, had +15.6 ps.
The extracted wires of the detailed route are faster than the estimates: the launch clock through the gated branch of ``u_s2_gate`` arrived 15.0 ps earlier, the data path 9.0 ps faster, and the map store's clock 9.6 ps earlier, so the end lost 14.4 ps between global route and sign-off.
The flow's timing after detailed routing already showed +0.6 ps, equal to sign-off's, so the margin was lost to the estimate and not to a difference between the flow's extraction and sign-off's.

The ECO stage reads the routed database, extracts it, loads the wires at SS and FF with ``scan_en`` free (so the shift paths are timed at the functional corners too) and the SRAMs derated as sign-off derates them.
Where setup is under 12.5 ps or hold under 8 ps it repairs, legalizes only the new and resized cells with the rest locked, takes the wires off their nets, routes them again and fills again; otherwise it copies the routed database and says so.
The first try let the router's hold repair keep slack in hand at every end near the margin, which put 2,066 buffers on scan inputs for 15 ends; the repair now pads only the ends that miss.

.. code-block:: text

   eco: routed database, setup +33.9 ps at SS, hold +0.6 ps at FF
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 17 cells new or resized
   eco: 34 nets to route again
   [INFO DRT-9903] check_drc: 0 violations.
   eco: repaired database, setup +33.9 ps at SS, hold +8.1 ps at FF
   final_timing: shift fast hold +8.1 ps at g_channel[3].u_channel.u_place.g_descriptor[90].stored[43]$_DFF_P_/SI

The sign-off timing checks on the ECO database (``--only slack,clocks,electrical``, 24 minutes) passed 68 of 68 items:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 679 s
   PASS  slack        39 of 39 items passed, 682 s
   PASS  clocks       16 of 16 items passed, 1418 s
   figures: period_ns=1.25 setup_slack_ns=0.041911 hold_slack_ns=0.007024

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Cells after synthesis
     - 89,097
     - 89,097
   * - Die, utilization at the floorplan
     - 179.55 x 287.28 um, 45.72%
     - same, from the frozen outline
   * - Setup slack, func, SS / TT / FF (ps)
     - +41.9 / +169.4 / +228.1
     - +41.9 / +170.1 / +228.1
   * - Hold slack, SS / TT / FF (ps)
     - +22.5 / +14.3 / +0.6
     - +25.9 / +14.3 / +7.0
   * - Router violations after the last route
     - 0
     - 0
   * - Cells added after routing
     - none
     - 16 buffers, 1 resized

Sign-off reads hold at FF 1.1 ps below the ECO stage's own timing.
The TT hold end is a port input (``ahb_hwdata[27]``), which the FF repair does not touch.
Power, IR drop, DRC and the rest of the whole run are in the next row's run.

The outline is now a setting (179.55 x 287.28 um), and the floorplan step stops above 47% utilization.
Synthesis at the freeze gave 89,097 cells against 83,617 for the RTL before it, with the same settings (both synthesized again in this run; the counts match those recorded).
By cell type the difference is +5,534 ``INVx1``, +1,212 ``AND2x2`` and +964 ``AO332x1``, against -1,548 ``OA332x1``, -1,031 ``NOR2x1`` and -839 ``AO21x1``, for 1.2% more cell area (20,292 against 20,057 um2).
Of the flip-flops whose inverting output gained an inverter, 3,584 of 3,812 are descriptor entries, whose reads into the multiplexers now take the true polarity.
The synthesis estimate misses on the same reset path in both netlists and builds the rest for the full period, and neither netlist buffers a reset net, so the settings stay, and the specification records the cause.

Strap feed at the ends
----------------------

The block's drop analysis holds every M7 strap at the supply along its whole length.
To show what a top adds if it feeds the straps only at the north and south edges, the drop check was run on run 10's layout with the sources moved to the two ends of each of the eight full-height M7 straps of each net.
The configuration signoff/dba_feed_ends.toml includes the locked limits and differs from the sign-off's only in ``power.sources`` and in leaving out the entries that the drop check does not read.
The four short M7 pieces of each net beside the ONU tables get no source of their own.

.. code-block:: text

   signoff run signoff/dba_feed_ends.toml --only ir -j 4
   FAIL  ir           0 of 2 items passed, 1048 s
           fail drop/VDD: 41.014 % (at most 3), 258 mV at g_channel[1].u_channel.u_onu_table.u_macro (9.58, 116.304)
           fail drop/VSS: 40.423 % (at most 3), 255 mV at g_channel[1].u_channel.u_onu_table.u_macro (9.58, 115.92)

.. list-table::
   :header-rows: 1

   * - Figure (SS, 55.9 mW)
     - Fed along the straps (run 9)
     - Fed at the ends (run 10's layout)
   * - Worst drop, VDD
     - 8.31 mV (1.32%), map store of channel 3
     - 258 mV (41.0%), ONU table of channel 1
   * - Worst drop, VSS
     - 8.26 mV (1.31%), map store of channel 3
     - 255 mV (40.4%), ONU table of channel 1

Each strap is 285.1 um of 0.544 um M7, which is 524 squares or about 210 ohm at 0.401 ohm a square.
The block draws about 89 mA, about 11 mA a strap, and a uniformly loaded strap fed at both ends drops I R / 8 at its middle, about 0.29 V.
The M5 and M6 mesh cannot spread this, because every strap sags alike.
The worst point lies at mid-height on the west side, where the ONU tables' current joins that of the first strap pair.
The top must therefore feed the straps along their length, as the integration notes require.
Only the drop check was run, at the power that it computes itself. The sources are ideal, so the top grid's own resistance is left out, and intermediate feed spacings, dynamic drop and current density were not run.

Release 1.0
-----------

Run 11 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 03d5108, which holds the ECO stage, the hand-off views and checks, and the invariant assertions.
It rebuilt the layout with the same stage figures as run 10 (setup +34.7 ps at global route with no overflow, hold +0.6 ps after detailed routing, 16 hold buffers in the ECO, +8.1 ps at FF after it, no router violation), built the views, ran the project's own checks and their planted faults, and ran the whole sign-off with the release bars, in 82 minutes in all.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 388 s
   PASS  slack        39 of 39 items passed, 1239 s
   PASS  rtl          7 of 7 items passed, 1333 s
           note: not a full proof: 953 of 108176 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2836 s
   PASS  gatesim      24 of 24 items passed, 2927 s
   PASS  drc          3 of 3 items passed, 3535 s
           note: the deck ran on 105 of the die's 522 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3802 s
           note: survivor 96 (control): rtl/dba_place.sv:102 ...
           note: survivor 103 (control): rtl/dba_bridge.sv:90: u_bridge.abandon inverted in 'complete || abandon' ...
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 495 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=89089 die_area_um2=51581 core_area_um2=50577 cell_area_um2=22098 wire_length_um=8.5045e+05
            power_mw=55.912 period_ns=1.25 setup_slack_ns=0.041911 hold_slack_ns=0.007024
   SIGNOFF PASS dba: 30 passed; not applicable: lock, frozen, antenna, levels

Lock had nothing to compare in the clean clone, which has no locked folder beside it; ``signoff lock`` in the working checkout passed.
The record check held every figure within 2% of runs/signoff.csv (hold moved from +0.6 to +7.0 ps, within 2% of the period), so the record file is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 11
   * - Cells after synthesis, die, utilization at the floorplan
     - 89,089, 179.55 x 287.28 um, 45.72%
     - same
   * - Cell area after routing, utilization
     - 22,097 um2, 51.9%
     - 22,098 um2, 51.9%
   * - Setup slack, func, SS / TT / FF (ps)
     - +41.9 / +169.4 / +228.1
     - +41.9 / +170.1 / +228.1
   * - Hold slack at FF (ps)
     - +0.6
     - +7.0
   * - Static IR drop, VDD
     - 1.32%
     - 1.32%
   * - Power at SS
     - 55.9 mW
     - 55.9 mW
   * - DRC in the sampled windows, router violations
     - 0, 0
     - 0, 0

The project's own checks passed in the same build: nothing above M7 in the GDS and the abstract, SLVT 0%, utilization 51.91%, port registers within their band at all three corners (core 23.4 ps apart at SS around 329.7 ps), all 16 chains shifted, the reset check, and the hand-off constraints read against the SS model with no warning.
The hand-off comparison gave the table in the integration notes, with residuals of -8.2 to +3.8 ps for setup at SS and -1.4 to +2.3 ps for hold at FF in func mode, and up to 21 ps on the shift-mode fabric chain.
DRC covers the sampled windows only, and the SRAMs are black boxes in DRC and LVS.

Release 1.1 functional ECO
--------------------------

Release 1.1 drops every burst whose cost alone exceeds ``frame_end`` (the interface document, Burst cost and placement).
The RTL change is one line of ``dba_place``, in eco/dba_place.patch, and eco/bench.patch brings the model, three directed cases (``drop_records``, ``drop_carried``, ``drop_late``), the new expectation of ``maxgrant`` and the scoreboard checks.

The patched bench was run once on each RTL, in a copy of the sources with the patches applied:

.. code-block:: text

   release 1.0 RTL, bench.patch only (tb/run.sh)
   +test=closes                                            3.1 s  BENCH FAIL: 4 errors
   +test=cases +cases=merge,alternate,overfill,drop_records   53.3 s  BENCH FAIL: 18 errors
   +test=cases +cases=maxgrant,reciprocal,profiles,drop_carried    4.4 s  BENCH FAIL: stopped after 25 errors
   +test=cases +cases=fullhalf,carried_order,empty,drop_late    4.1 s  BENCH FAIL: 6 errors
   8 passed, 4 failed
   ERROR: cycle 10412: channel 0 map 15 (first beat offered at cycle 10293): req_ready fell at cycle 10113
          with 122 of 125 slots used, before the CMD.CLOSE write at cycle 10263
   ERROR: cycle 4211: channel 1 beat 6: expected FL end count 0 (0x0000000000000000), received F- alloc 0x1002 ...
   ERROR: cycle 36339: case drop_late command 45: read of 0x08c returned 0x00000002, expected 0x00000001

   patched RTL, both patches (make patch-bench)
   12 passed, 0 failed

The ``closes`` failure is the new acceptance check: with release 1.0 the records of a burst deferred for its cost return each frame and hold slots, so ``req_ready`` falls before the close.
The three case runs fail on the maps and on ``DROPPED``, ``DEFERRED`` and ``ACCEPTED``.

Patch
~~~~~

The patched RTL synthesized with the release settings to 89,895 cells, against 89,097.
The two netlists differ far more than the change does, so the stage copies no cone from the new netlist.
flow/eco_patch.py simulates the new netlist and the release's final netlist (``9_eco``) from the same 8,192 random values of every register, macro output and input port, with ``scan_en`` and ``test_mode`` at 0:

.. code-block:: text

   eco_patch: start 127896 instances, new 89895 instances
   eco_patch: 1484 of 39202 end points differ
   eco_patch: 663 nets can take the change alone
   eco_patch: change point _058399_ (driven by _111919_), 371 differing end points: _099919_/B to tie_high,
              _099919_/C to tie_high, _099919_/D to tie_high, _111918_/A2 to tie_high
   ... (one change point in each of the four channels)
   eco_patch: every one of 39202 end points matches the new netlist after 16 rewires
   eco_patch: 4 gates drive nothing after the rewiring (46 drove nothing before)

The differing end points are the 1,024 descriptor outcome bits, the two event registers of each channel and 452 of the 512 deferred-vector bits; the other 60 bits take the differing case too rarely among the random values.
In each channel the drop term is an AO21 of an AND4 that takes the sign of ``frame_end - cost`` with three record-count bits and an AND4 of the other four bits, with ``cost_none`` on the OR input.
Tying the three record-count inputs of the first AND4 and the AO21 input of the second high leaves ``cost_none || cost_limit[20]``, the new rule.
The search does the same by itself: for each group of differing end points it takes a net whose new value alone gives them all, and then the fewest pins of that net's fanout-free cone that tie cells can hold.
On a bad input it stops: with an RTL whose drop term is ``cost_none ^ cost_limit[20]``, which needs a new gate, it ended with exit 1 and ``1487 differing end points have no change point that tie cells can rewire``.

Layout
~~~~~~

flow/functional_eco.tcl moved each pin onto the nearest tie-high cell, 37 to 140 um away. The layout has six, each holding a pin of a reset synchronizer at 1, and the pins of the four channels went to three of them.
The wires came off the 16 old nets and the three tie nets, and the router connected them again:

.. code-block:: text

   eco_patch: 19 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.
   eco_patch: cells added 0, removed 0, resized 0, moved 0
   eco_patch: patched database, setup +33.9 ps at SS, hold +7.7 ps at FF

Hold at FF fell from +8.1 to +7.7 ps on two scan inputs. One is shifted from a ``cost_records`` flop whose output net lost a load and so is faster. The other, on channel 1, has no touched pin on its path and moved by 0.45 ps, so by its coupling to a rerouted wire.
That is below the post-route ECO's 8 ps margin, whose 2 ps part allows for the wires of new buffers; this stage adds none and times extracted wires, so it keeps only the 6 ps for flat timing at the top, and a repair would have needed cells.
The four AND4 gates that drive nothing stay in place with their inputs connected, since removing them would change the base layers.
Metal only was possible because each channel's drop term could take the new rule with constants alone; a rule that needs a new gate, such as the exclusive OR above, would have needed one spare two-input gate a channel.

The layout stage takes about three minutes; ``make patch-layout`` runs synthesis, the search and the layout in about six.

Sign-off
~~~~~~~~

signoff/dba_eco.toml includes the same locked limits, reads the patched sources through ``build/patch/design.json``, takes the netlist synthesized from the patched RTL as ``files.synth``, and freezes six properties against the release 1.0 database.
Run 12 ran every group but function on the patched layout; frozen, equiv and slack passed, and goals and record failed only for the bench figures and the record rows that it had not made.
Run 13 was the whole run with ``--record``, on the same layout with the patched bench:

.. code-block:: text

   signoff run signoff/dba_eco.toml -j 4 --record
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 392 s
   PASS  equiv        6 of 6 items passed, 880 s
   PASS  slack        39 of 39 items passed, 1542 s
   PASS  bench        16 of 16 items passed, 2107 s
   PASS  mutants      2 of 2 items passed, 4151 s
           note: survivor 96 (control): .../dba_place.sv:103: ... cost_valid stuck at 1 ...
           note: survivor 103 (control): .../dba_bridge.sv:90: u_bridge.abandon inverted in 'complete || abandon' ...
           note: survivor 108 (control): .../dba_merge.sv:188: '!s2_record' stuck at 1 ...
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dba_eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found no change in ports, pins, pin order, outline, clock tree or base layers, and counted 0 cells added, removed, resized or moved and 19 nets routed again, the bounds of the goals.
``equiv`` proved the patched layout's netlist equal to the new synthesis in functional mode.
Mutants caught were 30 of 30, and 17 of 20 in control logic: the ``dba_merge`` mutant, proved equivalent in run 11, survived here, as the testbench guide says it does when the check's proof does not end in its time limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 11)
     - Release 1.1 (run 13)
   * - Setup, func, SS / TT / FF (ps)
     - +41.9 / +170.1 / +228.1
     - +41.9 / +170.0 / +227.8
   * - Setup, shift, SS (ns)
     - +4.430
     - +4.430
   * - Hold, SS / TT / FF (ps)
     - +25.9 / +14.3 / +7.0
     - +25.9 / +14.3 / +7.0
   * - Clock skew and insertion, core clock, SS
     - 25.9 ps, 308.0 ps
     - 25.9 ps, 308.0 ps
   * - Cells after synthesis, placed cells
     - 89,089, 120,237
     - 89,887, 120,237
   * - Wire length, vias
     - 850,448 um, 1,236,994
     - 850,716 um, 1,237,009
   * - Power at SS, static IR drop
     - 55.9 mW, 1.32%
     - 55.9 mW, 1.32%
   * - Coverage, mutants (control)
     - 100%, 18 of 20
     - 100%, 17 of 20

The abstract is unchanged byte for byte.
The rebuilt check, run once with release 1.0's committed models against release 1.1's built ones, found the SS and TT models equal within its tolerance but for the input capacitance of ``req3_data[10]`` (9.8878 against 9.7182 fF), and stopped at the FF model's groups, which has three more table templates.
The hand-off constraints moved by about 2 ps, because a different port register became the nearest to the mean arrival and so the reference.
The hand-off comparison of the release 1.1 models with the patched block gave residuals of -2.9 to +3.8 ps for setup at SS and -1.4 to +1.7 ps for hold at FF in func mode, and up to 20.7 ps on the shift-mode fabric chain.
The patched bench also passed all twelve runs in the four-state simulator (``FOUR_STATE=1 tb/run.sh`` in a copy with both patches).

Strap feed spacing
------------------

The top feeds the block's M7 straps from points of its own, so the drop check was run on the release 1.0 layout (``build/flow/9_eco``, byte for byte run 11's) with ideal sources at both ends of each of the 16 full-height straps and every 72, 36, 18, 9 and 4.5 um between them.
flow/feed_points.py finds the straps in the routed DEF and writes one configuration a spacing from signoff/dba_feed_ends.toml, so the rest of each configuration is the sign-off's.
It stops with an error on a DEF whose supply nets have no M7 wire, which was seen once on a copy with them removed, and with no spacing it writes back the sources of dba_feed_ends.toml.
Nothing in the layout was changed.

The power check counts each macro twice, once by its Liberty view and once by the stated figure that the limits add to it (the power breakdown is in the integration notes).
The configurations ending in ``_once`` therefore write the limits out without their ``macro_mw``, so that each macro draws its Liberty power alone, 33.9 mW in all against 55.9 mW.
They are analysis runs of the drop check alone, not sign-off configurations.

.. code-block:: text

   signoff run signoff/dba_feed_36_once.toml --only ir -j 2
   PASS  ir           2 of 2 items passed, 1358 s
           pass drop/VDD: 1.2451 % (at most 3), 7.84 mV at g_channel[1].u_channel.u_onu_table.u_macro (9.58, 116.304)
           pass drop/VSS: 1.3675 % (at most 3), 8.62 mV at g_channel[1].u_channel.u_onu_table.u_macro (9.58, 115.92)
   signoff run signoff/dba_feed_72_once.toml --only ir -j 2
   FAIL  ir           0 of 2 items passed, 1221 s
           fail drop/VDD: 8.3363 % (at most 3), 52.5 mV at g_channel[2].u_channel.u_onu_table.u_macro (9.58, 183.264)
           fail drop/VSS: 7.5095 % (at most 3), 47.3 mV at g_channel[1].u_channel.u_onu_table.u_macro (9.58, 115.92)

.. list-table::
   :header-rows: 1

   * - Feed points on each full-height strap
     - VDD / VSS, macros counted once
     - VDD / VSS, sign-off power
   * - Every 4.5 um (520 a net)
     -
     - 1.54% / 1.53%
   * - Every 9 um (264)
     - 0.91% / 0.76%
     - 1.62% / 1.62%
   * - Every 18 um (136)
     - 0.95% / 0.95%
     - 2.07% / 2.18%
   * - Every 36 um (72)
     - 1.25% / 1.37%
     - 2.61% / 2.63%
   * - Every 72 um (40)
     - 8.34% / 7.51%
     - 13.0% / 11.7%
   * - Ends only (16), run 10's layout
     -
     - 41.0% / 40.4%

With the macros counted once, 36 um is the largest spacing run at which the block's drop stays within half of the 3% budget, and the integration notes ask the top for it.
Between 36 and 72 um the drop grows sixfold, and its worst point stays at the ONU tables on the west side.
At the sign-off's doubled power no spacing down to 4.5 um stays within 1.5%, and only the straps held along their whole length (1.32%) do.
Each run took 20 to 28 minutes at two jobs, up to four side by side.
The sources are ideal, so the top grid's own resistance is left out, and dynamic drop and current density were not run.

Release 1.1
-----------

Run 14 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit a6d8748.
It rebuilt release 1.0 to its final database, which is run 11's byte for byte (the same DEF and netlist), and from it release 1.1's patched database, which is run 13's byte for byte.
It built both sets of views, ran the project's own checks on both layouts and their planted faults, the patched bench, and the two whole sign-off runs side by side at three jobs each, in 104 minutes in all.

.. code-block:: text

   signoff run signoff/dba_eco.toml -j 3 --release
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 308 s
   PASS  slack        39 of 39 items passed, 1329 s
   PASS  equiv        6 of 6 items passed, 1701 s
   PASS  bench        16 of 16 items passed, 2007 s
   PASS  rtl          7 of 7 items passed, 2828 s
   PASS  drc          3 of 3 items passed, 4742 s
   PASS  mutants      2 of 2 items passed, 5185 s
           note: control: set aside by rule, without proof, and redrawn: 108. ...
           note: survivor 96 (control): build/patch/source/rtl/dba_place.sv:103: ...
           note: survivor 103 (control): build/patch/source/rtl/dba_bridge.sv:90: ...
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dba_eco: 30 passed; not applicable: lock, antenna, levels, faults

   signoff run signoff/dba.toml -j 3 --release
   PASS  faults       6 of 6 items passed, 552 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dba: 30 passed; not applicable: lock, frozen, antenna, levels

Lock had nothing to compare in the clean clone, and ``signoff lock`` in the working checkout passed.
The record check held each configuration's figures within 2% of runs/signoff.csv, release 1.1's against the rows that run 13 wrote.
In release 1.1's mutant check the ``dba_merge`` mutant was set aside by the check's own rule this time, so 18 of 20 control mutants were caught, as in release 1.0's run beside it, where it was proved equivalent.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 in run 14
     - Release 1.1 in run 14
   * - Setup, func, SS / TT / FF (ps)
     - +41.9 / +170.1 / +228.1
     - +41.9 / +170.0 / +227.8
   * - Hold, SS / TT / FF (ps)
     - +25.9 / +14.3 / +7.0
     - +25.9 / +14.3 / +7.0
   * - Cells after synthesis
     - 89,089
     - 89,887
   * - Cells added, removed, resized, moved; nets routed again
     -
     - 0, 0, 0, 0; 19
   * - Power at SS (sign-off count), static IR drop
     - 55.9 mW, 1.32%
     - 55.9 mW, 1.32%
   * - Coverage, mutants, control mutants
     - 100%, 30 of 30, 18 of 20
     - 100%, 30 of 30, 18 of 20
   * - DRC in the sampled windows, router violations
     - 0, 0
     - 0, 0

The project's own checks passed on both layouts: nothing above M7 in the GDS and the abstract, SLVT 0% and utilization 51.91%, the port registers within their band at SS, TT and FF (core 23.4 ps apart at SS around 329.7 ps), all 16 chains shifted, the reset check, the hand-off constraints read with no warning, and the model-to-block comparison.
The two sign-off runs side by side used up to 43.9 GB of the machine's 47 GB, against about 25 GB for one run at four jobs.
DRC covers the sampled windows only, and the SRAMs are black boxes in DRC and LVS.

Release 2.0
-----------

Release 2.0's RTL (commit 600449a) passed release 1.1's twelve testbench runs in Verilator and in the four-state simulator at its first build, and the sign-off's design, bench, coverage and mutant checks before any layout (100% lines and branches, 30 of 30 mutants, 19 of 20 in control with the ``dba_bridge`` survivor of release 1.x).

.. list-table::
   :header-rows: 1

   * - Candidate lanes
     - Cells after synthesis
     - Registers
   * - 2
     - 52,157
     - 14,022
   * - 3
     - 58,675
     - 14,594

Three lanes exceed the 55,200 target, so release 2.0 keeps two.
The plan's estimate of about 43,000 cells missed by 9,000: the register count fell as planned (35,662 to 14,022), but synthesis keeps an inverter behind most flip-flops' inverting outputs (9,711 ``INVx1``), which the estimate counted as descriptor read logic.

The first layout pass overflowed global routing by one or two gcells on M6 at the descriptor stores, where M6 crosses their dense straps and their V6 vias; M6 keeps more of its tracks for global routing (``routing_adjustment_m6``), and detailed routing then finished with no violation.
The descriptor stores stand on the M7 pitch from the ONU tables, since a store between two M7 pairs was left without supply.
With release 1.x's hold repair, five of the 100 worst setup paths at route carried ten hold buffers (up to 97.8 ps). Repair that keeps 60 ps of setup slack on every path it lengthens left one buffer on one of them, and setup rose from +36.5 to +41.8 ps at route.
The gated macro clocks needed no move: placement put every clock gate within 3.4 um of its macro's clock pin, and the tree builder put the macro pins between 2.2 ps early and 21.7 ps late against the registers' mean arrival.

Run 15, the first whole sign-off, passed 29 checks and failed only ``record``. Run 16 repeated it with ``--record`` after the rebuild reproduced the final DEF, GDS and views byte for byte, and gave SIGNOFF PASS with 29 checks passing.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 10 pin shapes on M7; VSS over its 10 pin shapes on M7
   PASS  equiv        6 of 6 items passed
   figures: synth_cells=52145 die_area_um2=32149 cell_area_um2=10231 power_mw=43.343

The drop runs with feed points along the M7 straps (``signoff/dba2_feed_*.toml``, ``--only ir``) at the sign-off's power gave:

.. list-table::
   :header-rows: 1

   * - Feed spacing
     - Worst drop (VDD / VSS)
     - Worst point
   * - 36 um
     - 1.72% / 1.71%
     - map store of channel 1
   * - 18 um
     - 1.23% / 1.25%
     - map stores of channels 2 and 1
   * - 9 um
     - 1.09% / 1.11%
     - map stores of channels 2 and 1
   * - held along their length
     - 0.98% / 1.00%
     - map store of channel 1

The sign-off counts each macro at its Liberty power plus its stated figure, 43.3 mW in all, which is above the block's power with each macro at the larger of the two (39.0 mW), so 18 um meets the 1.5% share and 36 um does not.
The full release run from a clean checkout (``make signoff SIGNOFF_ARGS=--release``) is run 17 below.


Close hold length
-----------------

The hold-length runs (``make v2-hold``) are the first to measure the close hold.
A monitor on the close sequencer counts each hold on releases 1.1 and 2.0, over two constructed cases and the ``closes``, ``stalls`` and ``workload`` runs.
Their first run, on the working tree of commit 1950e2a, failed ``hold_worst`` on both releases against the interface's figures of that time:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 2.0
   * - ``hold_worst``: 128 one-record bursts, one placed and 127 deferred
     - 840 (about 800 given)
     - 965 (about 930 given)
   * - ``hold_v6``: deferred and dropped bursts in turn
     - 777
     - 902
   * - ``workload``
     - 70
     - 83

The long holds spend 251 cycles in the drain (two recost passes a burst), 256 in the two passes and 320 in the return scan (about 2.5 cycles a returned record), and in release 2.0 the deferred pass waits 125 cycles for the walker.
The specification now gives each step's longest length and their sum, about 910 cycles for release 1.x and 1,040 for release 2.0, and the interface gives those sums.
With them as bounds, ``make v2-hold`` on the files of commit dbe2f38, and again in CI on commit f094531, passed all ten entries with the same holds, and its low-bound run failed as it must.
The constructed case is not proven to be the worst one.

Run 17
------

Run 17 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 1950e2a, in which the lock check ran and passed in each of the three sign-off runs.
It rebuilt releases 1.0, 1.1 and 2.0 from the checkout to their final databases and views, ran the project's own checks and planted faults of each, the patched bench on release 1.1, release 2.0's bench and unit testbench, the whole sign-off runs of releases 1.0 and 1.1 side by side at three jobs each, and then release 2.0's at four jobs with its hold-buffer report, in 135 minutes in all (15:10 to 17:25).

.. code-block:: text

   SIGNOFF PASS dba: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dba_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dba2: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/dba2.toml -j 4 --release
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 825 s
           note: not a full proof: 921 of 43860 compare points rest on 20000 random cycles ...
   PASS  drc          3 of 3 items passed, 1547 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1702 s
           note: survivor 103 (control): .../rtl/dba_bridge.sv:90: u_bridge.abandon inverted in 'complete || abandon', ...
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=52145 die_area_um2=32149 cell_area_um2=10231 power_mw=43.343 setup_slack_ns=0.051661 hold_slack_ns=0.008143

   setup_hold_buffers: 100 worst core_clk setup paths at SS, 1 carry hold buffers, 1 in all, at most 32.7 ps on one
   setup_hold_buffers: worst path to g_channel[3].u_channel.u_recost.g_lane[0].s2_product_high[26]$_DFF_P_/D, slack 51.7 ps, carries no hold buffer: PASS

Every figure of the three runs equals the one before it: release 1.0's and 1.1's those of run 14, and release 2.0's those of run 16, whose final DEF, GDS and views the rebuilt check found unchanged.
Release 1.0's and 1.1's mutant checks left the ``dba_place`` and ``dba_bridge`` control mutants as survivors, and release 2.0's the ``dba_bridge`` one.
The commits after 1950e2a change only tests, their make targets and CI steps, and documents (the descriptor store's unit runs with reads in flight, the hold-length runs and the corrected hold bound), so no release's RTL, layout scripts, constraints or sign-off configuration differs from what run 17 signed off.
DRC covers the sampled windows only, and the SRAMs are black boxes in DRC and LVS.
