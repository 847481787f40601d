Runs
====

One row a run that decided something, newest last.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 38 ps setup uncertainty on the core clock, ideal clocks and placement parasitics, unless the row says otherwise.
Hold, routing overflow and DRC count need a clock tree and routing, which no run has reached yet.
Overflow is the global placer's final density overflow.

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
     - this commit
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
