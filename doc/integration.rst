Integration notes
=================

Aragats-DBA is delivered as a hard block for the OLT's upstream path.
Two instances serve the eight PON ports of an OLT, each with four upstream channels, and share nothing but the supplies, the clocks and the test controls.
The block uses metal layers M1 to M7 only and draws nothing above M7.
Every release carries the mend of the AHB port, and each is built again with it (see `Mended releases`_).
Release 1.0's figures in these notes come from its final database (the post-route ECO stage, ``build/flow/9_eco``), which run 32 signed off, and each figure names its run in the runs record (Runs).
A figure that comes from a layout before the mend says so.

Views
-----

``make views`` builds every view from the final database, and ``make views-commit`` copies the committed ones into ``views/``.
The sign-off's rebuilt check compares ``views/`` with a fresh build, so a committed view that no longer matches the layout fails it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source, mode and corner
     - Committed
   * - Layout
     - ``build/flow/views/dba_top.gds``
     - final database, merged with the kit's cell layouts; the SRAMs are black boxes
     - no
   * - Abstract
     - ``views/dba_top.lef``
     - final database
     - yes
   * - Timing models
     - ``views/dba_top_SS.lib``, ``_TT``, ``_FF``
     - final database and its extracted wires, func mode, one session a corner
     - yes
   * - Netlist, without fill
     - ``build/flow/views/dba_top.v``
     - final database
     - no
   * - Parasitics
     - ``build/flow/views/dba_top.spef``
     - extracted from the final database
     - no
   * - Constraints for the top
     - ``views/dba_func.sdc``, ``views/dba_shift.sdc``
     - the block's constraints of each mode, written as plain numbers for the models
     - yes
   * - Technology set-up
     - ``build/flow/views/platform`` (``flow/tech/reduce_stack.py``)
     - the installed kit with every layer and via above M7 removed
     - no, rebuilt from the kit

The technology set-up writes, from the installed kit and at build time, a copy of the technology LEF, the track set-up and the RC settings with M8, M9, the pad layer and their vias removed.
It adds and loosens no rule, so the kit's decks still apply, and the top must use the same set-up.
The block's own constraints in ``sdc/`` count port budgets from the mean clock arrival at the port registers, which only the sign-off installation can compute, so the top reads the constraints in ``views/`` instead.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is a metal-only change of release 1.0, so the top sees the same block.
Its ECO is made again on release 1.0's layout with the mend, with the same 16 rewires onto tie cells and 19 nets routed again.
``make patch-views`` builds its views from the patched database (``build/patch/10_patch``) into ``build/patch/views``, and ``make patch-views-commit`` copies the committed ones into ``views/1.1``, which the release 1.1 sign-off's rebuilt check holds to the layout.
Compared with release 1.0:

* The abstract is the same file, byte for byte, so the pins, their shapes and the obstructions are unchanged.
* In the SS model one entry lies outside the rebuilt check's tolerance of 1% or 0.5 ps: a setup constraint of ``req0_data[9]``, -41.05 ps against -41.62 ps. Every other entry, the input capacitances included, and every entry of the TT model are within it.
* The FF model has one more table template, since one delay table of ``map2_data[47]`` has another index, so the rebuilt check stops at its groups and does not compare its values.
* The constraints for the top move by at most 0.6 ps (for example ``set_input_delay -max`` on the request inputs, 901.6 against 902.2 ps). The mean clock arrival at the port registers moved by 0.01 ps, which made another register the nearest to it and so the reference, with a late arrival 0.6 ps earlier and an early one 0.5 ps later at SS.

The comparison is the sign-off's rebuilt check, run once on the committed views of release 1.0 against those of release 1.1, which come from the layouts of runs 32 and 33.

Constraints for the top
~~~~~~~~~~~~~~~~~~~~~~~

Each budget in ``views/dba_func.sdc`` and ``views/dba_shift.sdc`` counts from the clock edge at the block's clock pin, where the models' arcs start.
The block's clock insertion is inside those arcs, so the budgets of the specification are moved by the arrival at the block's reference register, at SS for ``-max`` and at FF for ``-min``.
Read at another corner, a budget is off by the difference in arrival between the corners, which makes input checks harder and output checks easier.
The clocks are propagated, the clock pins get no driving cell, and the models' cell delays carry the block's 5% derate, which the top must not apply a second time.
A timer reads both files against the SS model with no warning, and with no port left without a delay (``make handoff-sdc``); a copy without the delays of ``ahb_hsel`` fails that check (``make handoff-sdc-bad``).

``make handoff-compare`` times each model under these constraints and the routed block under its own, one session a corner and mode, and compares the worst slack of each port group.
On run 32's layout, at the corners that bind (setup at SS, hold at FF), the models agree with the routed block within 9.2 ps in func mode, and release 1.1's models with run 33's layout within 9.3 ps.
In shift mode the scan outputs differ by up to 16.0 ps (15.1 ps for release 1.1), where the model is the more pessimistic.
The table that the make target writes (``build/flow/views/handoff_compare.txt``) gives every group, corner and mode.

Routing over the block
----------------------

The abstract blocks every routing layer from M1 to M7 over the whole die, apart from the pins, so the top routes around the block and not over it.
Signal pins are 0.024 um wide and 0.084 um deep, on the die edge.
Positions are pin centres in um from the die's lower-left corner, with the block in orientation N; mirrored, x becomes 179.55 - x.
Every bus runs from bit 0 upward, south to north or west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch (um)
     - Pins
     - Order, first pin
   * - West
     - M4
     - 0.96
     - 200
     - For each channel c, south to north: ``req{c}_valid``, ``req{c}_data[0:47]``, ``req{c}_ready``. Channels 0 to 3 start at y 23.820, 92.076, 160.332 and 228.540.
   * - East
     - M4
     - 0.576
     - 272
     - For each channel c, south to north: ``map{c}_valid``, ``map{c}_first``, ``map{c}_last``, ``map{c}_data[0:63]``, ``map{c}_ready``. Channels 0 to 3 start at y 27.612, 96.732, 163.692 and 232.812.
   * - South
     - M5
     - 0.864
     - 128
     - West to east from x 34.908: ``scan_en``, ``test_mode``, ``scan_in[0:15]``, ``scan_out[0:15]``, ``core_rst_n``, ``core_clk``, ``fabric_clk``, ``fabric_rst_n``, ``ahb_hsel``, ``ahb_haddr[0:15]``, ``ahb_htrans[0:1]``, ``ahb_hwrite``, ``ahb_hsize[0:2]``, ``ahb_hwdata[0:31]``, ``ahb_hready``, ``ahb_hrdata[0:31]``, ``ahb_hreadyout``, ``ahb_hresp`` (last at x 144.636)
   * - North
     - none
     -
     - 0
     -

The port functions, word layouts and registers are in the interface document (Aragats-DBA interface).

Power
-----

The supply pins are the M7 straps of VDD and VSS, which run north to south over the whole height.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Pitch (um)
     - First centre x (um)
     - Last centre x (um)
     - Straps
     - Extent in y (um)
   * - VSS
     - M7
     - 0.544
     - 21.6
     - 5.88
     - 157.08
     - 8
     - 1.071 to 286.209
   * - VDD
     - M7
     - 0.544
     - 21.6
     - 6.52
     - 157.72
     - 8
     - 1.071 to 286.209

Each VDD strap lies 0.096 um east of its VSS strap.
Four shorter pieces of each net stand beside the ONU tables (VDD at x 2.64, VSS at x 3.28, 0.544 um wide, over y 24.936 to 68.808, 89.736 to 144.408, 154.92 to 209.208 and 230.136 to 274.008), joined to the grid below.
The top adopts the 21.6 um pitch with the first pair at x 5.88 and 6.52, and must feed every strap at points along its length, from straps of its own that cross the block's or from its bump redistribution.

The sign-off drop analysis holds the straps at the supply along their length and gives 1.32% (8.3 mV) of static drop on VDD and 1.31% on VSS at SS, at 55.7 mW (run 32).
The limit of 3% a rail covers the block and the top together, so the top's grid may drop at most 1.68% down to the block's straps.
Fed only at their north and south ends, the same straps gave 41.0% on VDD and 40.4% on VSS on run 10's layout before the mend, because each strap is 285 um of 0.544 um M7 (about 210 ohm) carrying about 11 mA (the strap-feed run in the runs record).
A top that reaches the block only from its edges therefore cannot meet the limit.

Feed each of the 16 full-height straps at both ends and at points at most 36 um apart along it, so that the block's own drop stays within half of the 3% budget.
The drop check with ideal sources at such points gave the block's drop for each spacing on run 11's layout, before the mend (Strap feed spacing, in the runs record).
These runs were not repeated on run 32's layout, whose straps are the same, whose power is 0.2 mW lower and whose drop with the straps held along their length is again 1.32%.

.. list-table::
   :header-rows: 1

   * - Feed points on each full-height strap
     - Worst drop, macros counted once (33.9 mW), run 11's layout
     - Worst drop at the sign-off's 55.9 mW, run 11's layout
   * - Along the whole length
     -
     - 1.32%
   * - Every 4.5 um
     -
     - 1.54%
   * - Every 9 um
     - 0.91%
     - 1.62%
   * - Every 18 um
     - 0.95%
     - 2.18%
   * - Every 36 um
     - 1.37%
     - 2.63%
   * - Every 72 um
     - 8.34%
     - 13.0%
   * - Ends only (run 10's layout)
     -
     - 41.0%

Counted once, the macros draw their Liberty power; at the sign-off's power they draw the specification's figures on top of it (see below).
On that layout, with the macros counted once, the worst point at 36 and 72 um is an ONU table on the west side, and at 18 and 9 um a clock buffer beside the ONU table of channel 0 or the map store of channel 3. At the sign-off's power it is a map store from 36 um down, whose current reaches the M7 straps through the M6 straps over it.
No point feed keeps the sign-off's doubled figure within 1.5%, so the release figures of these notes stay those of the straps held along their length.

The sign-off's power figure counts each macro twice.
Its power check takes every instance's power from Liberty at SS with the workload's activity, macros included, and then adds the macro figures of the specification (3 mW a map store and 2.5 mW an ONU table at 800 MHz) to each macro instance.
Its drop analysis draws the same doubled macro currents.

.. list-table::
   :header-rows: 1

   * - Part (SS, workload, release 1.0, run 32)
     - mW
   * - Standard cells (clock 3.90, registers 2.54, logic 0.41)
     - 6.85
   * - Macros by their Liberty views (4 x 2.28 map store, 4 x 4.43 ONU table)
     - 26.87
   * - Macros by the specification's figures (4 x 3.0, 4 x 2.5)
     - 22.00
   * - Sign-off total, both macro parts counted
     - 55.72

For the top, count the macros once.
With their Liberty power the block draws 33.7 mW, and with the specification's figures 28.9 mW.
Plan the top's grid for 33.9 mW, the larger of the two on run 11's layout before the mend, which covers both figures of run 32.
The block's drop figures in these notes are at the sign-off's power (55.7 mW in run 32, 55.9 mW on run 11's layout), so they are pessimistic by the second macro count.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - func
     - 1.25 ns
     - 38 ps, 10 ps
   * - ``fabric_clk``
     - func
     - 5 ns
     - 150 ps, 10 ps
   * - both
     - shift
     - 10 ns
     - 150 ps, 10 ps

The two functional clocks are asynchronous.
Every crossing inside the block goes through a synchronizer and is bounded by a maximum delay with the hold check removed.

Insertion delay and skew at the port registers, from the project's port-clock check on run 32's final database (``make port-clock``, one session a corner), are the figures the top balances its own registers against.
Release 1.1's figures lie within 0.1 ps of them (``make patch-checks`` on run 33's layout).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` port registers (649): mean, spread (ps)
     - ``core_clk`` all registers: insertion, skew (ps)
     - ``fabric_clk`` port registers (86): mean, spread (ps)
   * - SS
     - 361.1, 21.8
     - 367.9, 36.3
     - 173.8, 2.8
   * - TT
     - 269.0, 18.4
     - 271.2, 30.4
     - 124.0, 4.2
   * - FF
     - 217.4, 17.1
     - 217.5, 27.7
     - 96.1, 5.1

The SRAM clock pins are on the core register tree and arrive at 413.9 ps on average at SS.
On run 11's layout, before the mend, the port registers arrived at means of 329.7 ps (core) and 181.9 ps (fabric) at SS, 248.9 and 130.9 ps at TT, and 203.1 and 102.0 ps at FF.
The core port registers are therefore clocked 31.4 ps later at SS and the fabric ones 8.1 ps earlier, so a top balanced to the views of the layout before the mend must balance again to the new models.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Reference in ``sdc/``
   * - ``map{c}_*``
     - 812 ps
     - 812 ps
     - ``core_clk``
   * - ``req{c}_*``
     - 562 ps
     - 562 ps
     - ``core_clk``
   * - ``ahb_*``
     - 2.5 ns
     - 2.5 ns
     - ``fabric_clk``
   * - every port in shift mode
     - 5 ns
     - 5 ns
     - own clock

The framer's ready leaves about 400 ps inside the block, and reaches only the enables of the map port registers and the output FIFO's read pointer.
The map port outputs come straight from registers at the east edge. ``map{c}_valid`` and ``req{c}_ready`` pass one AND gate for the reset.
The block's ECO keeps 8 ps of hold slack beyond the 10 ps uncertainty at FF, for flat timing at the top, which has read hold inside a block up to 6 ps worse than the block alone. On run 32's layout the ECO's own timing gives +8.1 ps and the sign-off's +5.7 ps.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low.
Each is asserted at once inside the block and released through a two-stage synchronizer on its own clock.
Hold each reset low for at least one cycle of its own clock, and follow the power-up order of the interface document (Resets).
A reset of one domain alone leaves the other running, with the effects listed in the interface document (Resets).
In ``test_mode`` both synchronizers pass the reset pins through, and in shift the tester must hold both resets released, since a reset would clear the chains.

With the mend, every release's AHB port answers with ERROR after a fabric reset only what it owes: an address phase accepted while the fabric side is in reset, and a NONSEQ or SEQ transfer to the block whose data phase the reset held open.
An IDLE or BUSY transfer to the block that the reset held open ends with OKAY, and wait states that another subordinate inserts during the reset do not count (interface, Resets).
The top's bus needs no change for this. If the bus manager is reset together with the block, hold its first transfer until ``ahb_hreadyout`` has been high for two cycles after the release, as before.
In releases 2.0.1, 2.1 and 2.2 the bridge also ties every access to the core reset before it with a reset token, so an access in flight across a short core reset is never served after it (interface, Core reset and the AHB port). The release sections give what this asks of the top.

Scan
----

The block has 16 scan chains of the kit's mux-scan flip-flop: chains 0 to 14 in the core domain and chain 15 in the fabric domain.
``scan_en`` selects shift and is also the test enable of every clock gate.
Both clocks run at 100 MHz in shift mode.
The kit's scan flip-flop has only an inverted output, so a chain of odd length delivers its data inverted at ``scan_out``.
The flow writes the chain list, each flop in shift order, to ``build/flow/scan_chains.txt`` after stitching; the pattern generator must take the order from there.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length (flops)
     - At ``scan_out``
   * - 0, 2, 3, 5, 6, 8, 9, 11, 12, 14
     - ``core_clk``
     - 2,368
     - as shifted in
   * - 1, 4, 7, 10, 13
     - ``core_clk``
     - 2,367
     - inverted
   * - 15
     - ``fabric_clk``
     - 142
     - as shifted in

These are the chains of run 32's layout, which release 1.1 keeps. ``make release-checks`` and ``make patch-checks`` shift through every one of them on the final netlists.
The mend adds a flip-flop to the fabric chain, and the layout stitched its chains again, so the chain order differs from that of the layout before the mend, whose fabric chain held 141 flip-flops and delivered its data inverted.
Patterns made for that layout must not be used. Generate them again from the new final netlist and chain list.

What the top provides
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - What the top must do
   * - ``core_clk``, ``fabric_clk``
     - 800 MHz and 200 MHz in func, asynchronous to each other; 100 MHz each in shift
   * - ``core_rst_n``, ``fabric_rst_n``
     - asynchronous, active low, at least three cycles of their clock
   * - ``test_mode``
     - tie to 0 in functional use; 1 only under test
   * - ``scan_en``
     - tie to 0 in functional use; the tester's shift enable
   * - ``scan_in[15:0]``
     - tie to 0 outside test, or drive from the tester
   * - ``scan_out[15:0]``
     - leave open outside test
   * - ``req{c}_data[47:40]``, ``ahb_htrans[0]``
     - may be tied, since the block ignores them
   * - VDD, VSS
     - feed points at most 36 um apart along every full-height M7 strap, both ends included

Mended releases
---------------

Two faults of the AHB port were found after the releases were signed off, and every release now carries their mends (interface, Resets and Core reset and the AHB port).
The fabric reset's ERROR is owed only to the block's own NONSEQ or SEQ transfer, in every release, and in releases 2.0.1, 2.1 and 2.2 the bridge takes a reset token around a core reset.
Release 1.0 has no spare cells, so it is laid out again by the same flow and settings, and release 1.1's ECO is made again on that layout.
Release 2.0 takes its mend as a metal-only change on spare cells, so its layout and port timing stay, and release 2.0.1's ECO is made again on top of it.
Releases 2.1 and 2.2 are laid out again.
Every abstract is unchanged, byte for byte, so the pins, their order, the obstructions and the M7 supply straps stay where the top has them.

.. list-table::
   :header-rows: 1

   * - Release
     - What changed in the block
     - What the top does
   * - 1.0
     - Laid out again (run 32). The core port registers are clocked 31.4 ps later and the fabric ones 8.1 ps earlier at SS, and the hand-off constraints move with them (``set_input_delay -max`` on the request inputs, 902.2 against 879.8 ps). Chain 15 holds 142 flip-flops and the chain order is new
     - Read the new models and constraints in ``views/``, balance the port paths again to them, and generate the test patterns again (see Clocks and timing, and Scan, above)
   * - 1.1
     - ECO made again on release 1.0's new layout (run 33), with the same 16 rewires and 19 nets. The port registers lie within 0.1 ps of release 1.0's
     - As for release 1.0, with the views in ``views/1.1``
   * - 2.0
     - Mend on four spare cells of cluster 5, 9 pins and 9 nets (run 34). No cell moves, and the port registers' mean arrival at SS moves by 0.3 ps at most. The views in ``views/2.0`` are rebuilt, and their hand-off constraints move by at most 1.7 ps
     - Nothing for the layout, timing or power. Generate the test patterns again (see `Release 2.0`_)
   * - 2.0.1
     - ECO made again on the mended release 2.0 with the reset token, on 42 spare cells with 96 pins and 89 nets (run 37). The views in ``views/2.0.1`` are rebuilt, and the port registers stay within 0.3 ps of release 2.0's at SS
     - Read the rebuilt views, and generate the test patterns again with the new spare cells as non-scan cells (see `Release 2.0.1`_)
   * - 2.1
     - Laid out again with the reset token (run 36). The core port registers are clocked 4.7 ps earlier than release 2.0's at SS and the fabric ones 15.2 ps later, which is 21.8 ps earlier and 7.1 ps later than before the mend. The scan chains are new
     - Read the new views in ``views/2.1``, balance the port paths again to them, check the grid at the new power, and generate the test patterns again (see `Release 2.1`_)
   * - 2.2
     - Laid out again with the reset token and with the macros' output nets weighted in global placement, signed off by run 39. The core port registers are clocked within 2.7 ps of release 2.0's and the fabric ones within 4.2 ps at SS, TT and FF (``make v22-port-clock`` in run 38). The scan chains are new
     - Read the new views in ``views/2.2`` and generate the test patterns again (see `Release 2.2`_)

Release 2.0
-----------

Release 2.0 is a block of its own for the next chip, with release 1.1's ports, pin order, clocks, modes and function on a smaller outline, 141.75 x 226.80 um.
Its views are in ``views/2.0`` and are built by ``make v2-views``; read its pin positions from its abstract, since they are not release 1.x's.
The pins stand on the same edges in the same order, and the supply pins are again the M7 straps of VDD and VSS at a 21.6 um pitch, seven full-height pairs with the first at x 5.88 and 6.52.

Feed each full-height strap at both ends and at points at most 18 um apart.
With feed points 18 um apart the block's own static drop was 1.25% at SS on the layout before the mend (runs 16 and 17), at the sign-off's 43.3 mW, which counts each macro at its Liberty power plus the specification's figure and so lies above the larger of the two for every macro (39.0 mW).
At 36 um it was 1.72%, beyond the block's share of 1.5%, and the worst point is a map store in every case (runs record, Release 2.0).
The mend changes only 9 nets of that layout, and run 34 gives the same 43.3 mW and 1.00% with the straps held along their length, so the feed runs were not repeated.
Plan the top's grid for 39.0 mW. Counted once by Liberty at the workload, the block draws 11.3 mW (run 34), because every macro clock is gated by the access it serves.

The block carries 702 spare cells for metal-only changes, in 78 clusters on a grid of six columns and thirteen rows over the four channel strips and the south band.
Each cluster holds a NAND2, a NOR2, an AOI21, an OAI21, an inverter, a buffer, a flip-flop clocked by ``core_clk``, a low tie and a high tie, so an ECO finds every gate kind and a flip-flop within about 20 um of any cell.
An unused spare cell has its inputs tied low and its output open. The spare flip-flops are outside the scan chains, and an unused one has its data input tied, so it holds no state that a test needs. The mend below uses four spare cells of cluster 5, and release 2.0.1 uses 42 more.

The 16 scan chains hold 925 flip-flops each in the core domain (chains 0 to 14) and 141 in the fabric domain (chain 15). Every length is odd, so every chain delivers its data inverted at ``scan_out``.
In scan shift the macros' clock gates are open, since their test enable is ``scan_en``, so shifting writes the macros at random, as in release 1.x.

Bus port mend
~~~~~~~~~~~~~

Release 2.0 takes the bus port's mend as a metal-only change of its routed layout on spare cluster 5 (specification, Bus port mend on spare cells).
Nine pins move onto the cluster's NAND2, inverter, OAI21 and flip-flop, and 9 nets are routed again. No cell is added, removed, resized or moved, and the outline, pins, clock tree and port timing stay as the top has them.
Run 34 signed the result off, with its ``frozen`` check holding this, and the figures of this section but the feed spacing are its own.
The views in ``views/2.0`` are rebuilt from the mended layout. The hand-off constraints move by at most 1.7 ps, and the port registers' mean arrival at SS is 288.6 ps (core) and 150.5 ps (fabric), against 150.2 ps before the mend, since the new flip-flop joins a fabric clock leaf.
A top placed and timed with release 2.0's views therefore needs no change.

The spare flip-flop ``spare_5_flop`` keeps ``data_phase_ours``, whether the data phase on the bus is a NONSEQ or SEQ transfer to the block, with its clock pin moved to ``clknet_leaf_6_fabric_clk``.
It is outside the scan chains, as every spare cell is, and the capture cone of ``u_ahb.owed_error`` now passes through the cluster's OAI21, which the flip-flop also loads.
Release 2.0's test patterns must therefore not be used on the mended release. Generate them again from the mended final netlist, with ``spare_5_flop`` as a non-scan cell. It loads on fabric edges in shift too, so its value after shift depends on the AHB inputs of the last shift cycles. Mask it or simulate it. The chains, their order and their cells are unchanged.

Release 2.1
-----------

Release 2.1 is release 2.0 at a 900 MHz core clock. It drops into release 2.0's place: the outline, every pin, the pin order, the M7 supply straps and their pin shapes are the same, which ``make v21-footprint`` checks against ``views/2.0/dba_top.lef``.
Its views are in ``views/2.1`` and are built by ``make v21-views``.
Release 2.1 was laid out again with the bus port's mend and the bridge's reset token, and run 36 signed that layout off (SIGNOFF PASS, 29 checks passing). The figures below that come from the layout before the mend name run 21.
What the top keeps and what it must change:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
     - What the top does
   * - ``core_clk``
     - 1.25 ns, 38 ps and 10 ps uncertainty
     - 1.111 ns, the same uncertainty
     - Drive 900 MHz; the fabric clock stays at 200 MHz and shift at 100 MHz
   * - ``map{c}_*`` budget outside the block
     - 812 ps
     - 722 ps (65% of the period)
     - The top's side of the framer paths loses 90 ps. The framer's flip-flops stay where they are across the die, so its map paths must be timed again and may need retiming or repeaters
   * - ``req{c}_*`` budget outside the block
     - 562 ps
     - 500 ps (45% of the period)
     - The top's side of the request paths loses 62 ps
   * - ``ahb_*``, scan ports
     - 2.5 ns, 625 ps
     - unchanged
     - Nothing
   * - Liberty views
     - ``views/2.0``
     - ``views/2.1``, from the layout with the mend, with SLVT cells inside the block
     - Read the new models at SS, TT and FF, each written in a session of its own. Models of release 2.1 from before the mend must not be used
   * - ``FRAME_CYCLES``
     - 100,000 (125 us)
     - resets to 100,000, which is 111.1 us at 900 MHz
     - Software writes 112,500 before it enables the timer (interface, Frame close)
   * - First access after a core reset
     - may end with ERROR, depending on where the clocks' edges fall (interface, Erratum of releases 1.0, 1.1 and 2.0)
     - served if its address phase is accepted on the second fabric edge after ``core_rst_n`` rises, or later, at any clock ratio, with wait states until the bridge has taken the reset token (about five fabric and five core cycles after the release)
     - Nothing. Software written for release 2.0's wait after a core reset works unchanged
   * - Core reset with an AHB access in flight
     - the access can be applied twice, or end with ERROR after it took effect
     - every access ends once, a write ends with OKAY only if it took effect, and an access accepted before the reset is never served after it, because the bridge ties each request to a reset token (interface, Core reset and the AHB port)
     - Keep ``core_clk`` running while ``core_rst_n`` is low, and at power-up hold ``core_rst_n`` low until ``fabric_rst_n`` has been low over a fabric edge and then four more core cycles
   * - Core reset pin
     - reaches the core's reset synchronizers
     - also reaches a synchronizer on ``fabric_clk`` in the bridge, under the same bound of one core period
     - Nothing: the pin, its constraints and its place are unchanged
   * - Power for the grid (each macro once, at the larger of Liberty and its stated figure)
     - 39.0 mW (stated 3.0 and 2.5 mW)
     - 43.3 mW (stated 3.375 and 2.8125 mW), run 36
     - Check the top's grid again at 43.3 mW. The feed points stay only if that check passes

With feed points 18 um apart the block's own static drop is 1.37% on VDD and 1.39% on VSS at SS, at the sign-off's 47.8 mW (``signoff/dba2_900_feed_18.toml`` in run 36), which counts each macro at its Liberty power plus the stated figure and so lies above the 43.3 mW that the grid is planned for.
The 18 um spacing therefore stays within the block's share of 1.5%, but the top's own drop was planned at release 2.0's 39.0 mW and must be checked again with 43.3 mW before release 2.1 is placed.
The top's share grows with the current, by about 11%: a top grid that took 1.5% at 39.0 mW takes about 1.67% at 43.3 mW, which with the block's 1.39% exceeds the 3% limit, so such a top needs a denser grid or closer feed points.
At other spacings the block's own drop is 1.91% at 36 um and 1.24% at 9 um on the mended layout, as on run 21's before the mend (``signoff/dba2_900_feed_*.toml``, runs record, Mended releases).
Counted once by Liberty at the workload, the block draws 11.8 mW (cells 7.3, macros 4.5) in run 36.

Insertion delay and skew at the port registers of release 2.1 (``make v21-port-clock`` in run 36, one session a corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` port registers (649): mean, spread (ps)
     - ``core_clk`` all registers: insertion, skew (ps)
     - ``fabric_clk`` port registers (86): mean, spread (ps)
   * - SS
     - 283.9, 16.5
     - 285.7, 18.2
     - 165.7, 5.1
   * - TT
     - 209.5, 11.2
     - 210.0, 13.0
     - 117.8, 3.8
   * - FF
     - 167.7, 11.8
     - 167.7, 14.3
     - 91.1, 4.6

At SS the core port registers are clocked 4.7 ps earlier than in release 2.0 (283.9 against 288.6 ps) and the fabric port registers 15.2 ps later (165.7 against 150.5 ps), so a top balanced to release 2.0's views takes those differences as skew on its port paths unless it balances again to release 2.1's models.
On run 21's layout, before the mend, release 2.1's means at SS were 305.7 ps (core) and 158.6 ps (fabric), so a top balanced to those views must balance again too. The hand-off constraints moved by up to 13.3 ps with them.
The framer's ready leaves 351 ps inside the block (1,111 - 722 - 38), and the routed block meets it with 64.0 ps to spare at SS (``make v21-handoff-compare`` in run 36).
The framer's ready is part of a handshake, so the top cannot add a register on it without a skid buffer of its own.
The Liberty models agree with the routed block within 3.8 ps on the map and request inputs at SS, where the model is the more optimistic, and within 17.0 ps on the outputs, where it is the more pessimistic (the same comparison).
The tables above this section (clocks, port budgets, insertion delays and the top's clock frequency) are release 1.x's; for release 2.1 this section replaces them.
The spare cells are release 2.0's in count, mix and spread, placed again with the new layout.
The scan chains are stitched again: chains 1, 5, 9 and 13 hold 926 flip-flops and deliver their data as shifted in, the other core chains hold 925 and deliver it inverted, and the fabric chain holds 146 and delivers it as shifted in (``make v21-checks`` in run 36).
Generate the test patterns from release 2.1's new final netlist and chain list.

Release 2.2
-----------

Release 2.2 drops into release 2.0's place: the outline, every pin, the pin order and the M7 supply straps are release 2.0's, which the sign-off's frozen check holds against release 2.0's final layout and ``make v22-footprint`` checks against ``views/2.0/dba_top.lef``.
Its views are in ``views/2.2`` and are built by ``make v22-views``. Its RTL has release 2.1's bridge, reset token included, so the erratum of releases 1.0, 1.1 and 2.0 is gone, as in release 2.1, and the interface's text for release 2.1 around a core reset applies (interface, Core reset and the AHB port).
Release 2.2 was laid out again with the bus port's mend and the reset token, and with the nets of the macros' outputs weighted in global placement. Run 39 signed that layout off. Its views from before the mend (run 30's layout) and from the first layout of the mended RTL (run 35) must not be used.
The clock periods, port budgets, registers and ``FRAME_CYCLES`` reset value are release 2.0's, so software and the top's constraints stay release 2.0's.

The port registers are clocked where the mended release 2.0's are (``make v22-port-clock`` in run 38, one session a corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` port registers (649): mean, spread (ps)
     - ``fabric_clk`` port registers (86): mean, spread (ps)
     - Release 2.0: core, fabric means (ps)
   * - SS
     - 289.3, 17.3
     - 153.8, 2.7
     - 288.6, 150.5
   * - TT
     - 214.1, 14.0
     - 111.3, 2.8
     - 215.9, 107.1
   * - FF
     - 172.0, 12.4
     - 86.9, 3.1
     - 174.7, 82.8

A top balanced to release 2.0's views therefore keeps its balance within 4.2 ps at SS, TT and FF, and release 2.2's own models give the exact figures.
Run 39 gives setup +33.8 ps at SS and hold +7.5 ps at FF, against +68.2 ps and +7.3 ps before the mend (run 30). The least hold is on a write-data input of channel 0's map store. Flat timing at the top, which reads hold inside a block up to 6 ps worse, may show hold on that path with under 2 ps to spare.

Power for the grid falls: counted once by Liberty at the workload, the block draws 6.8 mW (cells 2.5, macros 4.3) against release 2.0's 11.3 mW, and with each macro at the larger of Liberty and its stated figure about 34.5 mW against 39.0 mW (run 39 against run 34). These are workload figures on frames of 1,024 core cycles, a third of them AHB set-up. The product's frames of 100,000 cycles leave the gates closed for longer.
The sign-off's drop with the straps held along their length is 1.00%, as in release 2.0, and with feed points 18 um apart the block's own drop is 1.22% on VDD and 1.24% on VSS at the sign-off's 38.8 mW (``signoff/dba2_low_power_feed_18.toml`` in run 38), against release 2.0's 1.25%, so the top's grid and feed points stay as they are.

Almost every register now stands behind one of the block's 713 clock gates, the kit's ICGx1 in its LVT flavour, each with ``scan_en`` as test enable, so the scan chains shift through every flip-flop.
The chains are stitched again by the final places: chains 1, 5, 9 and 13 hold 926 flip-flops and deliver their data as shifted in, the other core chains hold 925 and deliver it inverted, and the fabric chain holds 146 and delivers it as shifted in (``make v22-checks`` in run 38).
Their order differs from release 2.0's and from those of release 2.2's earlier layouts, so none of those patterns may be used. Generate them from release 2.2's new final netlist.
Change ``scan_en`` and ``test_mode`` only with the clocks stopped, since every gate takes ``scan_en`` at once. The gates latch their enables while the clock is low, so an enable that changes with the core reset gives no glitch.
The spare cells are release 2.0's in count, mix and spread, placed again with the new layout.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with the bridge's rule around a core reset changed by a metal-only ECO on release 2.0's spare cells (interface, Release 2.0.1 and the AHB port).
The ECO is made again on the mended release 2.0, with the reset token in the bridge: it uses 42 spare cells, moves 96 pins and routes 89 nets again, and keeps off spare cluster 5, which carries release 2.0's mend (specification, Release 2.0.1).
It drops into release 2.0's place: the abstract in ``views/2.0.1`` is byte for byte release 2.0's, and ``make v201-footprint`` checks the outline, every pin and the M7 supply shapes against ``views/2.0/dba_top.lef``.
Its views are built by ``make v201-views`` and are rebuilt from the new ECO. The timing models and hand-off constraints move slightly against release 2.0's, since the changed nets of the bridge differ and the core port register nearest the mean arrival, which the hand-off constraints take as their reference, is another one. Views of release 2.0.1 from before the mend must not be used.
At SS the core port registers are clocked at a mean of 288.7 ps and the fabric port registers at 150.8 ps, against 288.6 and 150.5 ps in release 2.0, so a top balanced to release 2.0 needs no change.
The hand-off comparison of the release 2.0.1 models with the changed block gives residuals of at most 8.5 ps for setup and 10.5 ps for hold.
These figures come from ``make v201-checks`` in run 37, which signed the new ECO off (SIGNOFF PASS, 30 checks passing, ``frozen`` among them with 89 nets routed again).

The power grid, the supply straps and every cell are release 2.0's, so the grid notes of release 2.0 hold unchanged.
Run 37 gives the same 43.3 mW as the sign-off counts it and the same 1.00% of drop with the straps held along their length as release 2.0 in run 34.

Masks
~~~~~

Only metal and via masks change. ``make v201-gds-changes`` compares the GDS layer by layer with release 2.0's and fails if any other layer differs:

.. list-table::
   :header-rows: 1

   * - Masks
     - Release 2.0.1 against release 2.0
   * - M1 (landing pads of the new V1 vias only), V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - Changed
   * - Every layer below M1: wells, active, fins, gate, local interconnect, V0 and the cell boundaries
     - Unchanged

The ECO routes 89 nets again, the 47 nets of release 2.0 that gain or lose a pin, eleven clock leaves among them, and the 42 new nets of the spare cells' outputs, and these reach every routing layer up to M7.

Telling 2.0 and 2.0.1 parts apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's ``ID`` register reads 0xDBA00102 in both, since its upper bits are fixed and its low byte gives ``CANDIDATES``.
The revision must therefore come from the chip: give the metal revision a field of the chip's own identification, such as the version field of its JTAG IDCODE or a revision register of the top, and let software read it before it relies on release 2.0.1's behaviour around a core reset.
Until software knows the revision, it should keep release 2.0's erratum workaround (interface, Erratum of releases 1.0, 1.1 and 2.0), which is safe on both.

Core reset pin
~~~~~~~~~~~~~~

``core_rst_n`` now also enters two flip-flops on ``fabric_clk`` in the bridge, so the pin is asynchronous to both clocks.
The timing models give it a setup arc against ``fabric_clk`` as well as ``core_clk``: the top must treat it as asynchronous to both and drive it with a maximum delay of one core period from its own reset source, as for release 2.0.
Release 2.0.1 keeps release 2.1's power-up order (interface, Resets).

Scan
~~~~

The chains, their order and their cells are release 2.0's, and every chain shifts through its 925 or 141 flip-flops on the changed netlist (``make v201-checks``).
The fourteen spare flip-flops that the change uses are outside the chains, as every spare flip-flop is. Their roles differ from those of release 2.0.1 before the mend, which used three:

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Clock
     - Holds
   * - ``spare_3_flop``
     - ``fabric_clk``
     - The first stage of the bus side's view of the core reset
   * - ``spare_9_flop``
     - ``fabric_clk``
     - The second stage, whose inverting output is the view
   * - ``spare_2_flop``
     - ``fabric_clk``
     - The first stage of the core's reset token as the bus side sees it
   * - ``spare_8_flop``
     - ``fabric_clk``
     - The second stage, whose inverting output is ``token_seen``
   * - ``spare_15_flop``
     - ``fabric_clk``
     - The inverse of ``token_taken``, the token that the bus side has taken
   * - ``spare_4_flop``
     - ``fabric_clk``
     - ``waiting``, set while an access waits for the core
   * - ``spare_10_flop``
     - ``fabric_clk``
     - ``arrival_token``, the token seen at the access's first decision
   * - ``spare_16_flop``, ``spare_20_flop``, ``spare_21_flop``, ``spare_14_flop``
     - ``core_clk``
     - The four stages of the taken token as the core sees it
   * - ``spare_7_flop``
     - ``core_clk``
     - The inverse of ``core_token``, the core's reset token
   * - ``spare_1_flop``
     - ``core_clk``
     - The inverse of ``core_running_q``, the registered running level
   * - ``spare_11_flop``
     - ``core_clk``
     - ``answer_ok``, whose inverting output is the answer's error bit

Release 2.0's test patterns, and those of release 2.0.1 before the mend, must not be used on release 2.0.1. The capture cones of the bridge's ``request``, ``bus_done``, ``bus_error``, ``busy`` and ``acknowledge``, of the first stage of its status synchronizer and of the capture clock gate's enable have changed, and ``bus_error`` now captures from ``spare_11_flop``.
Generate the patterns again from release 2.0.1's final netlist, with the fourteen flip-flops as non-scan cells, and start the test program with the power-up reset of the interface (Resets), both clocks running.
That reset leaves the token flip-flops at known values with the tokens equal, and they keep them through every load and capture while the tester holds ``core_rst_n`` high, because the core's token changes only in a core reset. Give the pattern generator these values, since without them it cannot set the core running.
The view flip-flops load the held ``core_rst_n`` within two fabric cycles.
``spare_4_flop``, ``spare_10_flop``, ``spare_1_flop`` and ``spare_11_flop`` load on every edge in shift too, so their values after a load depend on its last cycles. Mask them or simulate them.

These faults can then no longer be tested by single-capture scan, and the fault coverage of the bridge falls by them:

* every fault of ``spare_3_flop`` and ``spare_9_flop``, and the view's stuck-at-1 faults at its loads, since the tester holds ``core_rst_n`` high;
* every fault of the token flip-flops and of the gates that load them (``spare_2_flop``, ``spare_8_flop``, ``spare_15_flop``, ``spare_15_gate3``, ``spare_21_gate1`` and ``spare_21_gate2`` on the bus side, ``spare_16_flop``, ``spare_20_flop``, ``spare_21_flop``, ``spare_14_flop``, ``spare_7_flop``, ``spare_8_gate1``, ``spare_8_gate2`` and ``spare_8_gate4`` in the core), which only non-scan cells observe;
* the faults of the token comparisons that only unequal tokens would show, in ``spare_15_gate4``, ``spare_16_gate1``, ``spare_2_gate2`` and ``spare_3_gate3`` and at the inputs of ``spare_15_gate1``, ``spare_3_gate2`` and ``spare_3_gate4`` that take them;
* the data cones of ``waiting``, ``arrival_token``, ``core_running_q`` and ``answer_ok`` (``spare_4_gate1``, ``spare_4_gate2``, ``spare_10_gate1``, ``spare_10_gate2``, ``spare_10_gate3``, ``spare_3_gate5``, ``spare_9_gate2``, ``spare_9_gate3`` and ``spare_11_gate3``), which only non-scan cells observe;
* with those four flip-flops masked, also the arrival token's comparison (``spare_16_gate2``, ``spare_16_gate3``), the refusal term (``spare_10_gate4`` and the B inputs of ``_070435_``), the error bit of a done pulse (``_070438_``) and the data input of the status synchronizer's first stage;
* the stuck-at-1 fault of ``_059980_/B``, now tied high.

The list is derived from the changed netlist's structure. No pattern generator has been run on release 2.0.1, so the loss is not counted.
