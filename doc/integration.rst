Integration notes
=================

Aragats-DBA is delivered as a hard block for the OLT's upstream path.
Two instances serve the eight PON ports, each with four upstream channels.
The block uses metal layers M1 to M7 only and draws nothing above M7.

Views
-----

The hand-off views are the GDS with nothing above M7, an abstract LEF, a Liberty timing model for the slow, typical and fast corners (each written in a session of its own), the gate-level netlist with its SPEF, the SDC of each mode (sdc/), and the technology set-up script (flow/tech/reduce_stack.py).
``make route gds views`` builds them from a clean checkout, under ``build/flow`` and ``build/flow/views``.

The technology set-up script is part of the hand-off.
It writes, from the installed kit and at build time, a copy of the technology LEF, the track set-up and the RC settings with every layer and via above M7 removed.
It adds and loosens no rule, so the kit's decks still apply.
The top must use the same set-up.

Pins
----

The block is a rectangle whose height is 1.6 times its width.
The request streams enter on the west edge and the framer map ports leave on the east edge, channel 0 southmost on both.
The AHB-Lite port, the clocks, the resets and the scan ports are on the south edge.
Signal pins are on M4 (east and west edges) and M5 (south edge).
The port functions, word layouts and registers are in the interface document (Aragats-DBA interface).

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

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Reference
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
   * - other functional ports
     - 625 ps
     - 625 ps
     - own clock
   * - every port in shift mode
     - 5 ns
     - 5 ns
     - own clock

Delays count from the mean clock arrival at the block's port registers, so the top must balance its own registers to that arrival, which the block's Liberty model gives.
The framer's ready leaves about 400 ps inside the block, and reaches only the enables of the map port registers and the output FIFO's read pointer.
The map port outputs come straight from registers at the east edge. ``map{c}_valid`` and ``req{c}_ready`` pass one AND gate for the reset.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low.
Each is asserted at once inside the block and released through a two-stage synchronizer on its own clock.
Hold each reset low for at least three cycles of its clock.
A reset of one domain alone leaves the other running, with the effects listed in the interface document (Resets).
In ``test_mode`` both synchronizers pass the reset pins through.

Scan
----

The block has 16 scan chains of the kit's mux-scan flip-flop: chains 0 to 14 in the core domain and chain 15 in the fabric domain.
``scan_en`` selects shift and is also the test enable of every clock gate.
Both clocks run at 100 MHz in shift mode.
The kit's scan flip-flop has only an inverted output, so each chain inverts the data an odd or even number of times according to its length. The pattern generator must take this from the chain list that the flow writes.

Power
-----

The supply pins are the M7 straps of VDD and VSS.
They run north to south over the whole height at a pitch of 21.6 um, 0.544 um wide, with the first pair over the ONU tables.
The top must adopt that pitch and feed every M7 strap along its whole length, from its bump redistribution or from straps that overlap the block's.
The block's static drop analysis holds the straps at the supply along their length, which is the usual block-level convention, so feeding them only at their ends would add a lateral drop that the block's analysis does not show.
The static drop limit of 3% per rail applies to the sum of the block's drop and the top's, so the top has the remainder after the block's figure in the README.

Macros inside the block draw, for the drop analysis, 3 mW for each map store and 2.5 mW for each ONU table at 800 MHz.
