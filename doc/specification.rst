Aragats-DBA specification
=========================

Aragats-DBA turns four streams of upstream grant requests into four 50G-PON bandwidth maps, one for each upstream channel, every 125 us frame.
Each channel merges the requests of an ONU into one burst, costs the burst under each of the ONU's eligible burst profiles at the frame close, keeps the cheapest, places the bursts back to back in the next upstream frame and streams the allocation structures to the framer.
The block is one flat level, ``dba_top``, on ASAP7 with the metal stack cut to M1-M7, at 800 MHz, with eight SRAM macros.
What is seen at the ports and registers is defined in the interface document (Aragats-DBA interface); this document describes how the block is built.

Data flow
---------

Each channel is one instance of ``dba_channel``.
Its data flows west to east:

1. ``dba_ingress`` registers the request stream in a two-entry skid buffer.
2. ``dba_merge`` reads the ONU table, updates the ONU's merge state, writes it back and appends one record to the building half of the map store.
3. At the close, ``dba_merge`` drains each open burst into ``dba_recost``, which costs it under every eligible profile and keeps the cheapest.
4. ``dba_place`` gives each burst its StartTime or defers it, and writes one descriptor for it.
5. ``dba_map_out`` walks each placed burst's records in the map store, formats the allocation structures and drives the map port. It also reads back the records that rejoin the next frame and returns them to ``dba_merge``.

The shared units sit along the south edge: ``dba_ahb`` and ``dba_bridge`` (AHB-Lite and the crossing into the core domain), ``dba_regs`` (registers, profile table and reciprocal computation), ``dba_frame_timer`` and the reset synchronizers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - Channels, registers, frame timer, core side of the bridge
   * - ``fabric_clk``
     - 5 ns (200 MHz)
     - ``dba_ahb`` and the bus side of the bridge

The two clocks are asynchronous.
In scan shift mode (``shift``) both clock ports run at 100 MHz.

Every flip-flop has a synchronous reset, or none, because the kit's scan flip-flops have no asynchronous reset.
The reset of each domain comes from ``dba_reset_sync``, which asserts its output asynchronously when the reset pin falls and releases it on the second rising clock edge after the pin rises.
Its two stages are the kit's asynchronous-reset flip-flops, which stay out of the scan chains.
In ``test_mode`` the output follows the reset pin.

The port handshakes are gated by a synchronizer output, so ``req{c}_ready``, ``map{c}_valid`` and ``ahb_hreadyout`` drop in the cycle in which the reset pin falls, and no transfer completes into logic in reset.
The core domain has a second synchronizer of its own for the request and map handshakes. Its output reaches only those eight gates, so the assertion path to the ports does not pass through the buffer tree that fans the core reset out to every register.
The two core synchronizers can release a cycle apart, which is harmless, because the gated signals come from registers that the other synchronizer holds in reset.

Channel
-------

Ingress
~~~~~~~

``dba_ingress`` is a two-entry skid buffer whose ``ready`` output is a register.
The register is computed from the number of requests the channel may still take in the frame, the close hold, the channel enable and the skid occupancy, so that ``req{c}_ready`` depends on no input in the same cycle.
The channel counts accepted requests in the frame and lowers ``ready`` so that it never accepts more than ``128 - R``.

Merge pipeline
~~~~~~~~~~~~~~

``dba_merge`` takes one operation a cycle, chosen in this priority:

1. drain token,
2. reopen,
3. configuration access (``ONU_CONFIG`` read or write, ``ONU_STATE`` read),
4. returned record from ``dba_map_out``,
5. request from the skid buffer.

Configuration accesses and requests are not taken during the close hold, and returned records only in its last phase.

The pipeline has two stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S1
     - Choose the operation, present its ONU index to the ONU table's read port and register the operation
   * - S2
     - Take the table word, or the word of the operation just ahead if it was for the same ONU, read the open bit, compute the new state, write the state word (write mask on bits 63:32) or the configuration word (bits 31:0), write the record to the map store, append to the open list, or send the drained burst to recost

The ONU table's model returns X for a read of the address written in the same cycle, so the forward from the operation one ahead is needed whenever two operations for the same ONU are on consecutive cycles.
The forward register holds the whole 64-bit entry as written.
The open vector is in flip-flops, written at the end of S2 and read in S2, so it needs no forward.

Merging a request or returned record in S2:

* open bit clear: the burst opens with ``words = grant``, ``records = 1``, ``tail = slot``, ``carried = 0``. The open bit is set, the ONU is appended to the open list, and the record is written with its head flag set.
* open bit set and ``words == 0`` or ``words + grant <= burst_words_max``: the record is counted. ``words`` grows by the grant, ``records`` by one, the record is written with ``previous = tail``, and ``tail = slot``. If ``records`` was 0 (a reopened burst's first record) the record is written with its head flag set, so the walker stops there.
* otherwise: the record is carried. ``carried`` is set in the state, the record is written with its carried flag, outside the burst's list, and the channel's carried count grows by one.

A drain token reads the whole entry, clears the open bit and sends the ONU index, configuration and state to recost.
A reopen writes the state word to zero and sets the open bit, and appends the ONU to the open list.
A configuration write writes bits 31:0 only. A configuration read returns bits 31:0 and a state read bits 63:32 to ``dba_regs``.

Record slots
~~~~~~~~~~~~

The map store holds two halves of 128 records. In frame ``F`` the building half is ``F mod 2``, the other half is being walked.
Returned records are written to slots 0 to ``R - 1`` of the building half, in order, and new requests to slots ``R`` upwards.

A record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - ONU index
   * - 20:7
     - Alloc-ID
   * - 36:21
     - Grant
   * - 37
     - DBRu
   * - 38
     - PLOAMu
   * - 39
     - FWI
   * - 40
     - Head of its burst's list
   * - 41
     - Carried
   * - 48:42
     - Slot of the previous counted record of the burst
   * - 63:49
     - Zero

Frame close
~~~~~~~~~~~

``dba_merge`` also holds the close sequencer.
A close request from ``dba_regs`` is held until the channel is free, that is, when ``dba_map_out`` has handed the previous map's end beat to its output stage and has returned every record of the previous frame.
At the close, the channel:

1. raises the hold, which stops ingress and configuration accesses. The skid buffer's requests, at most two, still merge into ``F``.
2. loads its active ``frame_end``, ``burst_words_max``, enable and (if allowed) profile set.
3. issues one drain token a cycle for each open-list entry, in list order, as long as recost has credit.
4. waits for the last burst to be placed.
5. reads the descriptors twice in drain order. The first pass issues a reopen for each deferred burst and the second for each other burst (placed or dropped) with carried records. Each reopen also adds the burst's record count (deferred) to ``R``, where a count of 0 means 128. The carried count of ``F`` is added to ``R`` as well.
6. swaps the building half and resets the slot counters.
7. takes the ``R`` returned records from ``dba_map_out``'s return scan, then clears the hold.

In fact ``dba_map_out`` starts on the first descriptor as soon as it is written, during the hold, so the first structure does not wait for the drain to end.

The hold's length is the sum of its steps.
Each step's longest length adds up to about 910 core cycles in release 1.x:

.. list-table::
   :header-rows: 1

   * - Step
     - Longest, cycles
   * - Skid requests
     - 3
   * - Drain, two recost passes for each of 128 bursts
     - 256
   * - Last placement, as measured
     - 11
   * - Two passes over 128 descriptors
     - 256
   * - Half swap
     - 1
   * - Return scan (see `Returned records`_)
     - 384
   * - Total
     - 911

Release 2.0 adds up to one cycle for each descriptor that the walker reads during the passes, so about 1,040 cycles.
The hold-length runs, which build the longest hold they can from the interface, measured 840 cycles in release 1.1 (skid 1, drain 251, placement 11, passes 128 and 128, swap 1, return 320) and 965 in release 2.0, whose deferred pass took 253 cycles while the walker skipped 127 descriptors.
Until these runs, the documents of release 1.x gave the hold as about 800 cycles, which the measured 840 exceeds.

A frame with no open bursts gives an empty map, its end beat 4 cycles after the close (interface, Frame close).

Close to first beat, with the framer ready and no record write in the way:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Skid requests enter merge
     - 0 to 2
   * - First drain token, table read (S1)
     - 1
   * - Forward and drain (S2), with recost's profile select
     - 1
   * - Recost, the four later stages of one pass
     - 4
   * - Placement
     - 1
   * - Descriptor read and map store read
     - 1
   * - Format and HEC
     - 1
   * - Output register
     - 1
   * - Total
     - 10 to 12

Recost takes a burst straight from its port when its input FIFO is empty, so its profile select shares the drain's cycle.
A second recost pass of the first placed burst adds one cycle.
Every burst drained ahead of it goes through the same recost pipeline first, one pass a cycle, so each of its passes adds one cycle too, whether the burst is then dropped or deferred (interface, Frame close).
The requirement of 16 cycles holds only while these add up to at most 6 with the skid requests, and with 127 two-pass bursts ahead the first beat comes 264 cycles after the close (267 with two skid requests).
A burst's cost depends on the profile set and ``frame_end`` that the close loads, so no burst can be costed before the close, and costing 127 bursts within the bound would take a recost pipeline many times as wide as the ``CANDIDATES`` lanes.
This is a listed miss of the target, and the close-bound testbench measures it on every release.

Returned records
~~~~~~~~~~~~~~~~

Carried records are kept out of their burst's list, so a placed burst's walk never meets them.
A 128-bit vector marks the ONUs whose burst was deferred in ``F``.
After the half swap, still in the hold, ``dba_map_out`` reads the half of ``F`` once more, in slot order, and returns every record that is carried or whose ONU is marked, until ``R`` records have been returned.
Slot order is the order of acceptance, and no new request is merged before the scan ends, so an ONU's grants rejoin in the order they were accepted.
The walker keeps the map store port first, so the map streams at one structure a cycle, and the scan takes the cycles it leaves.
The scan reads at most 128 slots and each returned record also takes a write, so with the walker's remaining reads it adds at most about 384 cycles to the hold. A framer stall fills the output FIFO and stops the walker, and the scan then runs in every cycle.

Recost
~~~~~~

``dba_recost`` has ``CANDIDATES`` lanes (2 to 4, 3 as planned).
A burst with ``E`` eligible profiles takes ``ceil(E / CANDIDATES)`` passes of one cycle each, the lowest profile numbers first.
A lane computes::

    q = (W * recip(p)) >> 27
    codewords = q + (W != q * K(p))
    cost = guard(p) + preamble + delimiter + W + fec(p) * codewords * P(p)

where ``recip(p) = floor(2^27 / K(p)) + 1``.
For ``W`` below 2^17 and ``K`` from 64 to 1023, ``q`` is exactly ``floor(W / K)``, because the error of the reciprocal adds less than ``2^17 / 2^27``, which is below ``1 / 1023``.
The remainder test is the one correction step.
The pipeline has five stages: profile select, the two halves of the multiply, the remainder test, and the cost sum with the minimum across lanes and passes.
Its last stage also forms ``frame_end - cost`` for placement.

Recost takes bursts from an input FIFO of four entries and returns a credit to ``dba_merge`` when it takes one, so the drain never overruns it.
It holds the channel's active profile set, which it loads at the close.

Placement
~~~~~~~~~

``dba_place`` keeps ``start`` and, for each burst, sets::

    fits = start <= frame_end - cost
    next = fits ? start + cost : start

in one cycle, which is the loop that bounds the clock.
It writes one descriptor a burst into a 128-entry array in drain order: ONU, list tail, StartTime, profile and outcome (placed, deferred or dropped), plus the record count and carried flag for the reopen.
``dba_place`` alone decides a drop, from the sign of ``frame_end - cost`` and the no-profile flag that recost passes with the burst.
From release 1.1 a burst whose cost alone exceeds ``frame_end`` is dropped whatever its record count; release 1.0 dropped it only when it had one record.
The other units follow the descriptor's outcome, so the reopen passes skip a dropped burst's counted records and still return its carried ones.
It sets the ONU's bit in the deferred vector and reports drop and defer events.

Map output
~~~~~~~~~~

``dba_map_out`` has two readers of the map store's one port, which take cycles that no record write uses.

* The walker takes the descriptors in order. For a placed burst it reads the records from the tail back to the head, one a cycle, using each record's previous-slot field as the next address in the same cycle. Deferred and dropped descriptors are skipped in one cycle each.
* The return scanner runs at the end of the hold, in slot order, over the previous frame's half (see `Returned records`_). The walker has the port first.

A formatting stage builds the allocation structure and its HEC.
The output stage is a four-entry FIFO in front of the map port registers at the east edge.
``map{c}_ready`` reaches only the enable logic of the port registers and the FIFO's read pointer.
The walker reads only when the FIFO has room for every read in flight.

Shared units
------------

``dba_regs`` holds every register of the interface document, the pending profile set and one reciprocal divider (``dba_recip``) for each profile, which computes ``floor(2^27 / K) + 1`` in 28 cycles, one quotient bit a cycle.
It sends each channel its configuration access and collects the channels' event pulses into the counters.

``dba_bridge`` carries one register access at a time from the fabric domain into the core domain with a four-phase request and acknowledge.
The bus side holds address, write data and direction stable while the request is high. The request is synchronized by three flip-flops into the core domain, and the acknowledge by two into the fabric domain.
The core side samples the held fields only after it sees the request, and holds the read data stable while it raises the acknowledge.
Only the request and acknowledge flip-flops are reset; the held fields are not, so a completion seen by the other side always carries real data.
The core side also sends a ``core busy`` level (from seeing a request until the acknowledge falls again) and its reset state, each through a two-flop synchronizer.
The bus side starts an access only when both the acknowledge and ``core busy`` are seen low, so after a fabric reset it waits for any access the core side still has.
It answers an access with ERROR while the core is seen in reset.
Release 2.1 replaces this unit with the bridge described under `Bridge around a core reset`_.

``dba_ahb`` is the AHB-Lite subordinate.
The last cycle of a fabric reset decides what is owed an ERROR after the release: an address phase accepted in it, or a NONSEQ or SEQ transfer to the block whose data phase the reset holds open.
A flip-flop that the fabric reset does not clear (``data_phase_ours``) keeps, at every edge with ``ahb_hready`` high, whether the data phase that starts is such a transfer, so an IDLE or BUSY to the block that the block's own low ``ahb_hreadyout`` holds open, or another subordinate's wait states, owe nothing.
After power-up it is loaded at the first fabric edge with ``ahb_hready`` high, which an idle bus gives during the fabric reset.

``dba_frame_timer`` counts core cycles and raises a close request every ``FRAME_CYCLES``.

Wrappers
--------

Only the wrappers name kit cells or macros.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``dba_sram_1r1w_128x64``
     - ``fakeregfile_128x64``, one read port and one write port with a bit mask, read data valid the cycle after the read
   * - ``dba_sram_1p_256x64``
     - ``fakeram_256x64``, one port, read data valid the cycle after the read
   * - ``dba_clock_gate``
     - ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
   * - ``dba_sync``
     - Two or three flip-flops, no reset
   * - ``dba_reset_sync``
     - Two ``DFFASRHQNx1_ASAP7_75t_R``, bypass in ``test_mode``

The macros' simulation models are the project's own (sim/models), because the kit's regfile model has other ports. The regfile model returns X for a read of the address written in the same cycle.

Unit interfaces
---------------

Signals between units are named from the receiving unit's point of view where both sides are listed.
All are in the core domain and change on the rising edge of ``core_clk``.

``dba_channel`` ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - Core clock, synchronous reset (active low), clock gate test enable
   * - ``port_rst_n``
     - in
     - 1
     - Reset of the port handshakes, from the second core synchronizer
   * - ``req_valid``, ``req_data``, ``req_ready``
     - in, in, out
     - 1, 48, 1
     - Request stream (``req_ready`` already gated by ``port_rst_n``)
   * - ``map_valid``, ``map_first``, ``map_last``, ``map_data``, ``map_ready``
     - out, out, out, out, in
     - 1, 1, 1, 64, 1
     - Map port (``map_valid`` already gated by ``port_rst_n``)
   * - ``close_request``
     - in
     - 1
     - One-cycle pulse, a close is requested
   * - ``pending_enable``, ``pending_frame_end``, ``pending_burst_words_max``
     - in
     - 1, 17, 17
     - Values loaded at the close
   * - ``pending_profiles``
     - in
     - 196
     - Four profiles of 49 bits, profile ``p`` at bits ``49p + 48 : 49p``: 7:0 guard, 8 FEC, 18:9 K, 26:19 P, 48:27 reciprocal
   * - ``profiles_loadable``
     - in
     - 1
     - The pending set is committed and no reciprocal is busy
   * - ``config_valid``, ``config_write``, ``config_state``, ``config_onu``, ``config_wdata``
     - in
     - 1, 1, 1, 7, 32
     - Configuration access, held until ``config_done``. ``config_state`` reads the state word
   * - ``config_done``, ``config_rdata``
     - out
     - 1, 32
     - One-cycle pulse with the read data
   * - ``event_close``, ``event_held``, ``event_dropped``, ``event_deferred``, ``event_carried``, ``event_accepted``
     - out
     - 1 each
     - One-cycle pulses for the counters
   * - ``close_held``, ``map_streaming``
     - out
     - 1 each
     - Status bits

``dba_recost`` ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``load_profiles``, ``pending_profiles``
     - in
     - 1, 196
     - Load the active set (pulse at the close, only when loadable)
   * - ``frame_end``
     - in
     - 17
     - Active frame end, stable during the drain
   * - ``burst_valid``
     - in
     - 1
     - A drained burst, no backpressure
   * - ``burst_onu``, ``burst_words``, ``burst_records``, ``burst_tail``, ``burst_carried``
     - in
     - 7, 17, 7, 7, 1
     - From the state word
   * - ``burst_eligible``, ``burst_preamble``, ``burst_delimiter``
     - in
     - 4, 8, 4
     - From the configuration word
   * - ``burst_last``
     - in
     - 1
     - The last burst of the drain
   * - ``credit``
     - out
     - 1
     - Pulse when a burst leaves the input FIFO; four credits after reset
   * - ``cost_valid``
     - out
     - 1
     - A costed burst
   * - ``cost_value``, ``cost_limit``, ``cost_profile``, ``cost_none``
     - out
     - 20, 21, 2, 1
     - Cheapest cost, ``frame_end - cost`` (two's complement), its profile, no eligible profile
   * - ``cost_onu``, ``cost_records``, ``cost_tail``, ``cost_carried``, ``cost_last``
     - out
     - 7, 7, 7, 1, 1
     - Carried through from the burst

Bursts leave recost in the order they enter.

Wrapper ports:

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``dba_sram_1r1w_128x64``
     - ``clk``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``, ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``, ``write_mask[63:0]``
   * - ``dba_sram_1p_256x64``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``, ``read_data[63:0]``
   * - ``dba_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``dba_sync`` (``WIDTH``, ``STAGES``)
     - ``clk``, ``d``, ``q``
   * - ``dba_reset_sync``
     - ``clk``, ``rst_pin_n``, ``test_mode``, ``rst_n``
   * - ``dba_recip``
     - ``clk``, ``rst_n``, ``start``, ``divisor[9:0]``, ``busy``, ``reciprocal[21:0]``

Stored state
------------

.. list-table::
   :header-rows: 1

   * - Store
     - Each channel
     - Contents
   * - ONU table
     - ``fakeregfile_128x64``
     - Configuration and state words
   * - Map store
     - ``fakeram_256x64``
     - Two halves of 128 records
   * - Open vector
     - 128 flip-flops
     - Burst open in the current frame
   * - Deferred vector
     - 128 flip-flops
     - ONU's burst deferred at the last close
   * - Open list
     - 128 x 7 flip-flops
     - Drain order
   * - Descriptor array
     - 128 x 44 flip-flops
     - ONU, tail, StartTime, profile, outcome, records, carried
   * - Active profile set
     - 196 flip-flops
     - Loaded at the close

Clock gating covers the open list and descriptor entries (one gate an entry), the recost lanes, the merge pipeline, the output stage and the registers.

Test
----

Full scan uses the kit's mux-scan flip-flop (SDFH), swapped in and stitched by the flow's own scripts into 16 chains: 15 core chains by region and one fabric chain. No chain crosses a clock domain or ends on a synchronizer's first stage.
Every clock gate takes ``scan_en`` as its test enable.
In ``test_mode`` the reset synchronizers pass the reset pins through, by a kit AO22 cell that blocks the pin while ``test_mode`` is low.
The tester holds both reset pins released while it shifts, since a reset would clear the chains.
The scan outputs are tied low in the RTL until the chains are stitched.

Hierarchy
---------

The block is hardened as one flat level, with no partition inside it.
Sign-off times the whole layout at once, so no flat-timing script across partitions is needed.

Size
----

The plan estimated about 21,000 flip-flops and 60,000 cells at three lanes, and the requirements about 48,000 cells.
The first synthesis of the complete RTL gave 93,253 cells at three lanes.
At two lanes it gave 83,431 cells and 35,660 registers, the count nearest 48,000 within the accepted range, so ``CANDIDATES`` is 2 and the planned size is about 83,000 cells.
The netlist at RTL freeze has 89,097 cells and 35,662 registers, 5,480 cells more than the same synthesis gave before the reset bypass mux was built from kit cells (83,617).
Compared by cell type, the difference is almost all in the walker and reopen reads of the descriptor arrays.
The frozen netlist reads 3,584 of the descriptor bits through an inverter behind the flop's inverting output into the read multiplexers (``OA332``, ``AO332`` and ``AO32`` inputs of the true polarity), where the earlier one took the inverted output straight.
That gives 5,534 more ``INVx1`` cells and 1,548 fewer ``OA332x1`` cells, for 1.2% more cell area (20,292 against 20,057 um2).
The added cells serve the descriptor reads, and neither netlist buffers a reset net or copies logic for a bounded path.
The synthesis estimate misses the clock on the same path in both (the port reset synchronizer to ``map1_valid``, by 125 ps before and 86 ps after), and the internal paths are built for the full 1,250 ps period in both, so the change is in the mapping of the read multiplexers, not in the clock that synthesis aimed at.
No synthesis setting addresses the input polarity of the read multiplexers alone, so none was tried, the settings are unchanged, and the outline stays as frozen.
The registers are mostly the descriptor arrays (4 x 128 x 44), the open lists (4 x 128 x 7) and the recost pipelines.
The runs table gives the counts at each lane count.

Floorplan
---------

The die is 179.55 um wide and 287.28 um high (51,581 um2), with the long edges east and west and a 1.08 um margin to a core of 177.39 x 285.12 um.
The outline was sized at RTL freeze (commit 799415e) for 46% utilization of cells (flip-flops at their scan size), taps and macros at the floorplan, and is a fixed setting from then on.
The floorplan step reports the utilization that a netlist gives in it (45.72% at the freeze) and stops above 47%, the target plus its tolerance.
A band of at least 12 um along the south edge is left below the lowest macro for the shared units.
Each channel's ONU table stands 4.32 um in from the west edge, mirrored so that its pins face east into merge, and its map store near the east edge with its pins facing west towards the walker, with a column of 8.1 um between the map store and the east edge for the output FIFO and the map port registers.
A partial blockage of 40% density in front of each macro's pin face keeps global placement from crowding the pins.

Power grid
----------

The grid has M1 and M2 rails, M5 straps 0.12 um wide at a 5.4 um pitch, M6 straps 0.288 um wide at 10.8 um, and M7 straps 0.544 um wide at 21.6 um, which are the block's supply pins.
Over the ONU tables, M5 straps at 1.35 um and M6 straps at 2.7 um reach the macros' M4 supply pins. The first M7 pair stands over the tables.
At 0.63 V, 3% is 18.9 mV a rail. With 70 mW of logic over about 49,000 um2 (2.27 uA/um2) and the kit's resistances, the logic's drop is estimated at about 4 mV:

.. list-table::
   :header-rows: 1

   * - Grid element
     - Drop (mV)
   * - M1 and M2 rails between M5 straps 5.4 um apart
     - 0.13
   * - Via stack from rail to M5
     - 0.31
   * - M5 straps fed every 10.8 um
     - 0.69
   * - M5 to M6 vias
     - 0.78
   * - M6 straps fed every 21.6 um
     - 1.89
   * - M6 to M7 via arrays
     - 0.15

A map store at 3 mW adds about 8 mV, mostly in the M6 straps that carry its current to the nearest M7 pair.
The static drop measured at placement with the macro powers of the requirements was 10.3 mV on VDD and 10.7 mV on VSS (1.7%), with the three-lane netlist of run 5. This is an estimate without a clock tree and with default activity.
The grid takes about 7% of the M6 and M7 tracks over each map store, which leaves the rest for the record buses.

Post-route ECO
--------------

Hold is repaired at global route on wire estimates, with 10 ps of margin, and the detailed routes' extracted wires are faster than the estimates.
On the frozen layout the worst hold end, the write data of channel 0's map store, lost 14.4 ps between global route and sign-off, so the flow closes with an ECO stage on the routed database.
It times the extracted wires at SS and FF with ``scan_en`` free, so the shift paths are timed too, and repairs setup below 12.5 ps (1% of the period) and hold below 8 ps.
The hold margin keeps 6 ps for flat timing at the top, which has read hold inside a block that much worse than the block alone, and 2 ps for the new buffers' wires, which the repair can only estimate.
Only new and resized cells are legalized, only their nets are routed again, and the fill is placed again; with nothing below the margins the stage leaves the routed database unchanged.
On the frozen layout it added 16 hold buffers and resized one cell, on 34 nets.

Functional ECO of release 1.1
-----------------------------

Release 1.1 changes the drop rule in ``dba_place`` (see `Placement`_) as an ECO on the signed-off release 1.0 database, so that nothing else of the layout moves.
The RTL and testbench changes are patches in eco/, which make applies to a copy of the sources in the build folder.
The release 1.0 sources, flow and sign-off configuration stay as they are, so make still builds release 1.0 from the same checkout.

The ECO stage synthesizes the patched RTL with the release settings and simulates it beside the release's final netlist on 8,192 random register, macro and port values.
The 1,484 end points whose values differ are the 1,024 descriptor outcome bits, the two event registers of each channel and 452 of the 512 deferred-vector bits; the other 60 bits meet the changed case too rarely among the random values, and the equivalence proof covers them.
For each group of them, it looks for one net whose new value alone gives every end point in its cone the new function, and then for the fewest input pins of that net's fanout-free cone that, tied to a constant, give it that value.
In each channel the net is the drop term, an AO21 of two AND4 gates, and four pins do it: the three record-count inputs of the AND4 that also takes the sign, and the AO21 input of the other AND4, all tied high.
The simulation with the sixteen pins tied matches the new netlist at all 39,202 end points; the sign-off's equivalence check then proves the patched layout against the new netlist.

The patch is metal only.
Each pin moves onto the nearest tie-high cell that the layout already has, the wires come off the nets whose pins changed, and only those nets are routed again.
The four AND4 gates that drive nothing afterwards stay where they stand, with their inputs on their nets, since taking them out would change the base layers.
The stage times the patched database on extracted wires at SS and FF with ``scan_en`` free, and stops if setup misses 12.5 ps or hold misses 6 ps.
The hold margin keeps only the 6 ps for flat timing at the top, because no new buffer's wire has to be estimated.

Results at release 1.0
----------------------

The release run (run 11, commit 03d5108, whole sign-off with the release bars) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +41.9 / +170.1 / +228.1 ps
   * - Hold slack, SS / TT / FF
     - +25.9 / +14.3 / +7.0 ps
   * - Shift-mode setup slack, SS
     - +4.43 ns
   * - Clock skew and insertion at SS, core clock
     - 25.9 ps and 308.0 ps over the sign-off's registers
   * - Cells, cell area, routed utilization
     - 89,089 after synthesis, 22,098 um2, 51.9%
   * - Power at SS, static IR drop
     - 55.9 mW, 1.32%

What is open is listed in the README.

Results at release 1.1
----------------------

The release run of both releases (run 14, commit a6d8748, whole sign-off with the release bars) gives release 1.1 the figures of release 1.0 above, but for these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, TT / FF
     - +170.0 / +227.8 ps
   * - Cells after synthesis of the patched RTL
     - 89,887; the layout keeps release 1.0's cells
   * - Cells added, removed, resized and moved; nets routed again
     - 0; 19

What is open is listed in the README.


Release 2.0
-----------

Release 2.0 is a cost-down derivative of release 1.1 for a product with the metal stack cut to M7 and no M8 or M9.
Its ports, clocks, modes, constraints, register map and function are release 1.1's, and every burst whose cost alone exceeds ``frame_end`` is dropped.
It differs in where the descriptors are held, in clock gating of every macro, and in its own outline, floorplan, spare cells and closure.
The units that change are new files named by release 2.0's own file list; the other units and the top, ``dba_top``, are shared with release 1.x.

Descriptor store
~~~~~~~~~~~~~~~~

Each channel holds its 128 descriptors in one register file, ``fakeregfile_128x64`` (``u_descriptor_store``), in place of the 128 x 44 flip-flops of release 1.x.
A descriptor uses bits 43:0 of the word, in release 1.x's field order; bits 63:44 are written as zero.
The word's address is the burst's drain position, as the array index was.

.. list-table::
   :header-rows: 1

   * - Access
     - Who
     - When
     - Port
   * - Write one descriptor a burst at ``descriptor_count``
     - ``dba_place``
     - Drain and placement, at most one a cycle
     - write port
   * - Read descriptors 0, 1, 2 ... in order, up to one a cycle
     - walker of ``dba_map_out``
     - From the close until the walk ends
     - read port, first
   * - Read descriptors 0 to n - 1 twice, up to one a cycle
     - reopen passes of ``dba_merge``
     - Deferred and carried passes
     - read port, in the cycles that the walker leaves

A read gives its word one cycle after the address (read latency 1), so neither reader can take a field in the cycle that it asks for it, as both did from flip-flops.
Each reader therefore reads ahead into a queue of four entries in flip-flops (``dba_read_queue``), and a reader may fetch while its entries and its read in flight number fewer than four, which lets it take one descriptor a cycle straight from the register file:

* The walker's queue holds descriptor ``walk_index`` at its head, and the walker takes its fields from the head's flip-flops, so the map store address still comes from a register in the walker's first cycle.
  Its fetch pointer (8 bits) fetches the next index whenever the queue has room. An index below the registered ``descriptor_count`` is read from the register file; the index that ``dba_place`` writes in this very cycle is taken straight from the write data (a forward), so a descriptor written in cycle t is at the walker's head in cycle t + 1, as in release 1.x.
  The steps of frame close to first beat are therefore unchanged.
  A read's data and a forward can reach the queue in the same cycle, so the queue takes two entries a cycle. The walker pops the head when it moves to the next descriptor (``walk_advance``); the last descriptor stays at the head until the next close.
* The reopen queue makes exactly 2n fetches (a 9-bit count), indices 0 to n - 1 and then 0 to n - 1 again, once ``placement_done`` (a register, set in the cycle after the last write) is high, where n is ``descriptor_count``. Its head gives the ONU, outcome, record count and carried flag that the passes read.
  A pass takes the head when it is valid and waits otherwise. The pass index, its end, the reopen operation and the sum into ``R`` all require a valid head. The pass decisions, their order and ``R`` are those of release 1.x; only the cycles that a pass takes can grow.
* The read port goes to the walker whenever its queue asks for a read, and to the reopen queue otherwise. A register of the granted reader decides which queue takes the read data in the next cycle.
  While the walker skips or starts one-record bursts back to back it reads every cycle and the passes wait; this lengthens the hold by at most one cycle a descriptor and never delays a map beat, as the return scan already does with the map store.
* ``map_start`` (the close) empties both queues, drops a read in flight and resets both fetch counts, and no fetch starts in that cycle, so nothing of the previous frame reaches the new one.

A write and a read of the same address in one cycle are never made: the walker reads only indices below the registered count, the forward serves the index being written, and the reopen queue starts only after the last write.
An assertion in the store checks this, since the register file's read data would be unknown.
The register files' read and write enables are driven by the same signals that enable their clock gates.

The open lists stay in flip-flops (4 x 128 x 7).
Holding them in a fifth register file a channel would save about 7,500 cells but add a macro with its stated power to every channel, and put a macro read into the drain's first stage, which presents the ONU to the ONU table in the same cycle; the size target is met without it.
Two register files a channel (one for the walker's fields, one for the passes') would need no shared port, but add four macros, 10 mW to the stated macro power that the drop is judged at, and 1,100 um2; a restructure into the existing macros finds no free port, since the ONU table is read by every first stage and the map store by every walker cycle.

Clock gating of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro's clock goes through the kit's integrated clock gate, enabled by the access that the edge serves: a register file's read clock by its read enable and its write clock by its write enable, the map store's clock by its chip enable.
The gates' test enable is ``scan_en``, as for every other clock gate.
Liberty gives each register file 1.345 pJ on every rising and every falling edge of each clock pin, so an idle macro then draws only its leakage (0.13 mW at SS); in release 1.x the eight macros drew 26.9 mW at the workload whether or not they were accessed.

Estimates
~~~~~~~~~

These figures are estimates from release 1.1's netlist and the Liberty data, made before the RTL; the results section of release 2.0 gives what the runs gave.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0, estimate
   * - Cells after synthesis, two candidate lanes
     - 89,887
     - about 43,000: the descriptor arrays take 22,528 flip-flops, 512 clock gates and about 25,600 cells of read multiplexers and inverters (88% of the 29,000 such cells, by their share of the bits read); the queues, forward and port choice add about 1,500
   * - Cells after synthesis, three candidate lanes
     - 93,253 before the freeze
     - about 53,000, since the third lane added 9,800 cells in release 1.x
   * - Cell area (flip-flops at scan size), macros
     - 22,098 um2, 3,908 um2
     - 12,000 to 14,000 um2, 5,008 um2 (four more register files of 275 um2)
   * - Die at 46% starting utilization, 1.6:1
     - 51,581 um2 (179.55 x 287.28 um)
     - about 32,000 um2 (about 142 x 226 um): the floorplan step counts synthesized cells with flip-flops at scan size, taps and macros, 23,100 um2 in release 1.1, of which the descriptor arrays take about 9,000 um2; the four register files add 1,124 um2 (design review, row V11, corrected an estimate of 41,000 um2 that used routed cell area)
   * - Power at SS, workload, each macro counted once by Liberty
     - 33.9 mW (7.05 cells, 26.87 macros)
     - about 16 mW: cells about 4.5 mW, and gated macros about 11.5 mW, for read and write enables high in about a third of the cycles at the ONU tables and map stores and a tenth at the descriptor stores (typical-only macro views)
   * - Power for the block's share of the drop (each macro once, the larger of Liberty and its stated figure); the 3% limit is judged at the sign-off power below
     - about 34 mW
     - about 37 mW: cells, 4 x 3 mW and 8 x 2.5 mW stated
   * - Sign-off power (Liberty plus stated macro figures)
     - 55.9 mW
     - about 48 mW

Floorplan of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

The outline keeps release 1.x's shape, 1.6:1 with the long edges east and west, and is sized for 46% starting utilization with the floorplan step's figure within 45 to 47%; it is fixed at release 2.0's RTL freeze after its first full pass.
Pins are on the same edges in the same order.
Each channel keeps its strip, with the ONU table at the west edge facing east into merge and the map store near the east edge facing west towards the walker, and the band along the south edge for the shared units.
The descriptor store stands between them, east of the strip's centre, with its pins facing east to the store's queues, ``dba_place`` and the walker, which are its only writer and its main reader.

Spare cells
~~~~~~~~~~~

A scripted step after global placement adds spare cells for metal-only changes, spread evenly over every channel's strip and the south band: gates, flip-flops, buffers and tie cells, with their data inputs tied.
The spare flip-flops are clocked by ``core_clk`` so that no end point is left unclocked. The integration notes give the count, mix and reason.

Bus port mend on spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 takes the bus port's owed-ERROR mend (``dba_ahb`` under `Shared units`_) as a metal-only change, so that its place in the top keeps its layout and timing.
The flow lays release 2.0 out from its RTL with ``eco/owed_error.patch`` taken back out, which gives the signed-off routed database byte for byte, and then rewires it on spare cluster 5 by the spare-cell stage of release 2.0.1 (``flow/v2/mend_mapping.tsv``).

The spare flip-flop keeps ``data_phase_ours`` with its clock pin moved from ``clknet_leaf_229_core_clk`` to ``clknet_leaf_6_fabric_clk``, the fabric leaf nearest the cluster.
Its next state is ``address_phase || (!ahb_hready && data_phase_ours)``: with ``ahb_hready`` high that is whether the data phase that starts is a NONSEQ or SEQ transfer to the block, and with it low the flip-flop holds.
The same term is the new reset term of ``owed_error``, so one OAI21 serves both, and input A3 of the AO332 that forms ``owed_error``'s next state moves onto it.
The NAND2 with both inputs joined inverts the port logic's own inverted ``ahb_hready`` again, and the inverter gives ``!address_phase``; taking ready from the buffered pin beside the cluster instead left the flip-flop's hold 1 ps under the stage's margin of 6 ps, with its clock 43 um away.

Nine pins change: eight on the spare cells, the clock pin among them, and the AO332's input.
Five nets of the routed database change (the address phase, the inverted ready, the cluster's tie-low net, and the two clock leaves), and four nets are new, one for each spare output used, so at most 9 nets are routed again, the bound that the sign-off's goals hold.
The fabric leaf's other four sinks arrive 4.6 to 5.1 ps later at SS, and the fabric port registers' mean arrival moves from 150.2 to 150.5 ps.
The flip-flop is outside the scan chains, as every spare cell is.

Closure
~~~~~~~

Hold repair keeps off the worst setup paths: the flow repairs hold where the short branch joins rather than at a shared end point, and the sign-off's timing report is read for hold buffers on the 100 worst ``core_clk`` setup paths at SS.
The post-route ECO has release 2.0's own margins in its own settings. Release 1.x's stages and settings stay as they are.

Results at release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Synthesis gave 52,145 cells at two candidate lanes and 58,675 at three, so release 2.0 keeps two; the estimate of about 43,000 left out the inverter that synthesis keeps behind most flip-flops' inverting outputs.
The outline is 141.75 x 226.80 um (32,149 um2), 46.07% at the floorplan and 49.4% routed, fixed from then on as a goal of its sign-off configuration.
In runs 15 and 16 the sign-off gave setup +51.7 ps at SS, hold +8.1 ps at FF, 11.3 mW with each macro counted once by Liberty and 43.3 mW as it counts power, and 1.00% of static drop with the straps held along their length (runs record, Release 2.0).
The worst setup path carries no hold buffer, and one of the 100 worst carries one, on the framer's ready into the map port's clock gate.


Release 2.1
-----------

Release 2.1 is the 900 MHz speed grade of release 2.0.
Its RTL, ports, register map, outline, pins, pin order, M7 supply straps, macro places, grid and spare cells are release 2.0's, and only the implementation differs: synthesis against a core period of 1,111 ps, and timing repair after placement that may use every threshold voltage.
The constraints are ``sdc/dba_func_900.sdc``, in which the framer and request port budgets keep their shares of the period (722 ps and 500 ps) and each bound of one core period is 1,111 ps; shift mode, the fabric clock and the AHB and scan budgets are unchanged.
The flow is ``flow/v21.mk`` with ``flow/v21/``, which reuses release 2.0's floorplan, grid and spare-cell scripts and settings as they are.
Release 2.1's RTL (``rtl/v21/files.f``) is release 2.0's with a new bridge, described below, and a top that takes the core reset pin and test mode to it.

Bridge around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's bridge refuses an access until it sees the core running, which it learns four core cycles after the core's reset synchronizer releases and two fabric edges later.
Whether the first access after a release is served therefore depends on where the edges of the two asynchronous clocks fall, and a core reset too short for the fabric side to see can let the core serve a request for a second time after the reset.
Release 2.1's bridge (``rtl/v21/dba_bridge.sv``) removes both faults, and its behaviour is given in the interface document (Resets, Core reset and the AHB port).

The bus side decides on its own view of the core reset: ``core_rst_n`` through a ``dba_reset_sync`` on ``fabric_clk``, which asserts with the pin and releases on the second fabric edge.
One plain flip-flop samples the view, and every decision reads that flip-flop, so the view's asynchronous assertion meets one flip-flop only, which has a fabric cycle to settle.
An access that arrives with the view low ends at once with ERROR.
Otherwise it waits until the core is seen running with no reset token left to take, and until the last access's acknowledge and ``core busy`` are low, and is then requested.

The view is read one fabric edge late, so a core reset that falls after the edge whose view a decision reads can meet a request raised on that decision, and a short reset can end before the core sees that request.
The core would then serve, after the reset, an access whose address phase came before it, with registers such as ``ONU_SELECT`` cleared.
Every request is therefore tied to the core reset before it by a reset token:

* The core side sets ``core_token`` to the inverse of the token last taken, in every core edge of a core reset once the running level has fallen. Since it is set against the taken token, it is known after power-up with no reset of its own.
* The bus side sees ``core_token`` through two fabric flip-flops and copies it into ``token_taken`` on every fabric edge at which its decision shows the core out of reset, so it takes a reset's token only after the view has released, and the token does not change again within one reset.
* The core side sees ``token_taken`` through four core flip-flops, one more than the request, and counts as running (``core_running``) while its reset synchronizer is released and its token equals the one taken. That level, registered once, reaches the bus side through two fabric flip-flops.
* The bus side requests only while it sees the core running and its copy of the token equals the token it sees, so it never raises a request on the same edge on which it takes a new token.

A request raised before the bus side took the new token reaches the core no later than the taken token does, since the request crosses three flip-flops and the token four and the token is taken at least one fabric edge later.
The core therefore sees every such request while it does not count as running, and declines it.
A request raised after the token was taken waits for the running level, which rises only once the core has seen the token, so it is served.
The token falls a core edge after the running level, so the bus side sees the core stop before it sees a new token.
After a release the access waits for the view, the take and the running level, about five fabric cycles and five core cycles, where the old bridge waited about two fabric cycles.

The core side answers every request that it sees exactly once, and its handshake state is not cleared by a core reset while a request is seen.
A request seen with the core running is served. One seen with the core in reset, or before the bus side has taken the reset's token, is declined with ERROR, and a served request whose response has not come when the core reset reaches the bridge ends with ERROR, since the register unit drops it.
The response wins when both come at one edge, and an acknowledge raised before a core reset stays up until the request falls, so its answer reaches the bus.
The answer's error bit is kept in the bridge beside the acknowledge, because the bridge itself answers ERROR for a declined or cut request.
The state clears when the request falls and, while no request is seen, with the core reset, which also sets it after power-up.
The bus side therefore needs no abandon term, and every access ends with the acknowledge of its own request.

The channel writes an ``ONU_CONFIG`` word into its table one core edge before the register unit answers, and both units are release 2.0's.
The core reset's assertion reaches the channel, the register unit and the bridge through its buffer tree, bounded at one core period, so they can take it one edge apart.
An ``ONU_CONFIG`` write that a core reset ends with ERROR can therefore have been written, and the interface says so.

``core_out_of_reset`` is the one flip-flop that samples the view's asynchronous assertion, and every decision of the bus side reads it, so two decisions never disagree on one reset.
Its data has a fabric cycle, less the decision logic, to settle before the request, done and error flip-flops and the held-field clock gate take it.
The core side's handshake flip-flops sample the core reset synchronizer's output directly, as every core register does, and each combination of their outcomes at the reset's first edge ends the request with ERROR one edge later.
At power-up the handshake clears only once the bus side's request is seen low with the core in reset, so the interface asks for the core reset to outlast the fabric reset's first edge by four core cycles.

Frame timer at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~

``FRAME_CYCLES`` resets to 100,000, which is 125 us only at 800 MHz, and the ``ID`` register does not name the grade.
At 900 MHz software must write ``FRAME_CYCLES`` = 112,500 before it enables the frame timer (124.99 us at 1.111 ns).
Every figure given in cycles (close latency, hold, throughput) is the same in both grades, and only its time changes.

Path classes at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~

A full-cycle path has 1,111 ps less the 38 ps setup uncertainty at SS, 1,073 ps for clock-to-output, logic, wires and setup under the 5% late derate, which is 139 ps less than at 800 MHz.
The port budgets count from the mean clock arrival of the port registers, so a port path's room is the period less its budget and the uncertainty.
The table gives each class's room at SS, the worst slack of the class on the routed release 2.0 block at 1.25 ns and on the routed release 2.1 block at 1.111 ns (``make v21-classes`` and ``make v21-classes-v2``, on the extracted wires at SS, with the macros derated by 10%; the sign-off's own worst slack is higher, +51.7 ps in both releases), and the means that closes it.

.. list-table::
   :header-rows: 1

   * - Path class
     - Room at SS
     - Release 2.0, 1.25 ns
     - Release 2.1, 1.111 ns
     - Means
   * - Framer ready to the output registers' enables and the map port's clock gate
     - 351 ps from the pin (1,111 - 722 - 38) to the registers, and about 331 ps to the gate, whose clock arrives about 20 ps before the port registers' mean
     - +99.4 ps, gate +87.3 ps
     - +70.3 ps, gate +69.5 ps
     - SLVT on the ready's input buffer and the enable gates (4 of 7 cells on the worst path); the output column keeps the registers within a few um of the east pins
   * - Request inputs to the first register
     - 573 ps (1,111 - 500 - 38)
     - +191.0 ps
     - +190.1 ps
     - None beyond release 2.0's placement
   * - ``req_ready`` and map outputs, clock to pin
     - 573 and 351 ps
     - +210.4 and +92.0 ps
     - +165.2 and +85.0 ps
     - LVT and SLVT output drivers (3 SLVT cells on the worst map output path)
   * - ONU table read into the merge's first stage
     - 1,073 ps, the macro's access derated by 10%
     - +79.6 ps
     - +74.2 ps
     - SLVT on 12 of 31 cells of the worst path, the table's pins facing east into the merge
   * - Merge and ONU table write
     - 1,073 ps
     - +143.1 ps
     - +117.4 ps
     - Sizing, some SLVT (120 cells on the class's worst ends)
   * - StartTime loop in ``dba_place``
     - 1,073 ps
     - +54.2 ps
     - +150.9 ps
     - Synthesis against 1,111 ps restructures the adder chain; LVT
   * - Recost lanes (reciprocal multiply)
     - 1,073 ps
     - +41.8 ps
     - +39.8 ps, the worst class
     - SLVT on the multiplier's partial products (507 SLVT cells on the class's worst ends), sizing
   * - Descriptor store's read ahead
     - 1,073 ps, the register file's access derated by 10%
     - +99.6 ps
     - +145.7 ps
     - Synthesis; no SLVT beyond 133 cells
   * - Map store read into the map beat registers
     - 1,073 ps
     - +74.4 ps
     - +49.8 ps
     - Sizing and LVT (115 SLVT cells on the class's worst ends)
   * - Macro and open-list clock gates' enables
     - 1,073 ps less the gate's earlier clock (about 70 ps)
     - +202.4 ps
     - +155.4 ps
     - None beyond placement beside each macro's clock pin

Before the layout the plan expected about 90 ps to be missing at 1.111 ns, from release 2.0's worst slack of +51.7 ps less the 139 ps lost by every full-cycle path.
Synthesis against 1,111 ps made up most of it: its netlist has 52,422 cells (52,145 for release 2.0) at 45.85% in the floorplan step, and after placement its worst slack at ideal clocks was +13.9 ps, against release 2.0's +57.2 ps at 1.25 ns.
Repair after placement then swapped about 11,000 cells' threshold voltage, most of them between RVT and LVT, and 3.5% of the cells are SLVT from placement to the final layout.

Clock tree and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in release 2.0. On the layout with release 2.1's bridge (run 21) it reaches the 13,955 core registers at SS in 307.3 ps with 17.8 ps of skew, and the 649 port registers lie within 13.0 ps of each other, inside the band of 5% of the period (55.6 ps).
The macro clock pins lie between 5.4 ps before and 8.0 ps after the registers' mean arrival.
The first layout, with release 2.0's bridge, reached the registers in 280.3 ps (run 19); the tree's depth follows the placement of the clock gates, and both are balanced within the band.

Hold repair and its setup reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair keeps release 2.0's reserve of 60 ps: it puts no cell where that would leave a path under 60 ps of setup slack.
On the routed block of run 21 the worst core_clk setup ends at SS lie at +11.7 ps (1st), +20.3 ps (10th), +35.9 ps (50th) and +49.9 ps (100th) by the flow's timing, so all of the 100 worst lie under the reserve on the routed layout, which the repair judged at earlier stages.
Of the 14,294 ends within 30 ps of failing hold at FF, the one with the least setup slack on its own worst path has +33.1 ps (an ONU table's write data pin, with +27.5 ps of hold), and 89 have a driver that also starts a path under the reserve (``make v21-hold-reserve``).
None of them fails hold, so the reserve refuses no repair that the layout needs, and a lower reserve would let hold cells onto the worst paths, so 60 ps stays.
The hold-buffer report finds no hold cell on the worst path and three on three of the 100 worst, each on a path with at least +41.4 ps (``make v21-hold-report``).
The post-route ECO has margins of 11.1 ps for setup (1% of the period) and 8 ps for hold. The routed layout of run 21 meets both (+11.7 and +9.0 ps), so the ECO leaves it unchanged; on the first layout it put one buffer in front of each of two scan inputs that hold repair had refused.

Estimates of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

These estimates were made from release 2.0's sign-off figures (run 17) and the first placement of release 2.1, before its routing; the macro figures rest on typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, run 17
     - Release 2.1, estimate
   * - Threshold voltage mix
     - LVT and RVT, 0% SLVT
     - 3.5% SLVT, 14% LVT, 82% RVT, as the first placement gave
   * - Leakage of the standard cells at SS
     - 0.23 mW
     - about 0.35 mW, with about 2,000 SLVT cells, each leaking about 40 times an RVT cell at SS
   * - Power at SS, workload, each macro once by Liberty
     - 11.3 mW (cells 7.0, macros 4.3)
     - about 12.6 mW: the dynamic part at 1.125 times, and 0.1 mW more leakage
   * - Power with each macro at the larger of Liberty and its stated figure, scaled to 900 MHz
     - 39.0 mW
     - about 43.5 mW: cells and 36 mW of stated macro power (4 x 3.375 mW and 8 x 2.8125 mW)
   * - Sign-off power (Liberty plus the stated figures)
     - 43.3 mW
     - about 48.5 mW
   * - Block's drop with feed points 18 um apart, at the sign-off power
     - 1.25%
     - about 1.40%, below the 1.5% share

Results at release 2.1
~~~~~~~~~~~~~~~~~~~~~~

With release 2.0's bridge the sign-off gave setup +51.7 ps at SS and hold +9.2 ps at FF (runs 18 to 20), and failed only the locked testbench's ``core_reset`` run (design review, row W1).
With release 2.1's bridge, whole sign-off run 21 gave SIGNOFF PASS: setup +19.7 ps at SS at 1.111 ns (+149.1 TT, +194.2 FF), hold +27.4, +18.4 and +8.4 ps at SS, TT and FF, 52,884 cells after synthesis at 45.98% in the floorplan step, 2.92% SLVT, 47.9 mW as the sign-off counts power and 1.12% of static drop with the straps held along their length, with every drawn mutant caught (runs record, Release 2.1 bridge).
The bridge itself adds few cells, but synthesis and placement moved with it, and setup lost 32 ps to a different placement of the recost lanes, whose paths remain the worst.
The estimates above held within 5% for the power and the drop; the SLVT share came out lower than the first placement's, 2.9% against 3.5%.

Release 2.0.1
-------------

Release 2.0.1 brings release 2.1's rule around a core reset (interface, Release 2.0.1 and the AHB port) to release 2.0's layout as a metal-only change, so that later wafers of release 2.0 change only metal and via masks.
It starts from release 2.0's final database as release 2.0's flow rebuilds it, with the bus port's mend already on spare cluster 5, and every cell keeps its master, place and orientation.
The new logic uses release 2.0's spare cells (see `Spare cells`_), and only the nets whose pins change are routed again.
Releases 1.0 and 1.1 have no spare flip-flops, so they keep the erratum.

The RTL change is ``eco/bridge_201.patch``, which make applies to a copy of release 2.0's RTL. It is written to the spare-cell mapping below, term by term, so that the changed layout's netlist can be proven equal to the patched RTL.
The mapping is ``flow/v201/mapping.tsv`` and the ECO stage is ``flow/v201/spare_eco.tcl``.

Bridge from spare cells
~~~~~~~~~~~~~~~~~~~~~~~

The spares hold no flip-flop with an asynchronous reset and none on ``fabric_clk``, so release 2.0.1 cannot build release 2.1's reset synchronizer for the bus side's view of the core reset.
Its view is ``core_rst_n`` through two plain spare flip-flops whose clock pins move to leaves of the fabric clock tree. It asserts and releases only on fabric edges, and a core reset that no fabric edge meets is not seen by the view.
The spare flip-flop has only an inverting output, so the second stage keeps the inverse of the first and its output is the view itself, high with the core out of reset.

The rest follows release 2.1's bridge (see `Bridge around a core reset`_), reset token included, with release 2.0's ``release_count[2]`` in the core's running level:

* The core side keeps ``core_token`` and sets it to the inverse of the taken token that it sees on every core edge of a core reset once the registered running level has fallen. The bus side sees it through two fabric flip-flops and copies it into ``token_taken`` on every fabric edge at which the view shows the core out of reset. ``token_taken`` is cleared only while both the fabric reset and the view show reset. The core side sees ``token_taken`` through four core flip-flops.
* ``core_running`` is ``release_count[2]`` while ``core_token`` equals the taken token that the core sees. One core flip-flop registers it as ``core_running_q``, which the existing status synchronizer takes in place of ``release_count[2]``.
* The bus side refuses an arriving access at once while the view shows the core in reset. It keeps whether the access waits (``waiting``) and the token seen at its first decision (``arrival_token``) in two more fabric flip-flops, and refuses a waiting access that sees another token. It starts an access only when the view, ``core_running`` seen through the status synchronizer, equal tokens, and the low acknowledge and core busy allow. The abandon term is gone, and a request ends only with its acknowledge.
* The core side serves a request seen with the core running, as release 2.0 does, and declines one seen with the core not running, by raising busy and acknowledge together. A served request that is still unanswered when ``core_running`` falls is acknowledged with ERROR.
* Busy and acknowledge are cleared only while the core is not running and no request is seen, so the handshake state survives a core reset while the bus side holds its request.
* The answer's error bit is kept in a spare flip-flop on ``core_clk``, which keeps ``answer_ok`` and gives the error bit at its inverting output. Before the acknowledge it follows ``busy && reg_done && !reg_error``; from the acknowledge until the request falls it holds. The bus side takes it in place of ``reg_error``.

Every access still ends exactly once, and the core sees it at most once.

Where one spare flip-flop's output feeds the next stage directly, the next stage keeps the inverse of its RTL register.
Six of the fourteen flip-flops do so: the second stage of ``token_seen``, ``token_taken``, ``core_token``, the second and fourth stages of the taken token in the core, and ``core_running_q``.
A reset sets each of them, so the equivalence check pairs it with its RTL register by its behaviour from reset.
``arrival_token``, which no reset sets, is kept in its own polarity.

Spare-cell mapping
~~~~~~~~~~~~~~~~~~

The terms below name release 2.0's final netlist as its flow rebuilds it.
Release 2.0's flow lays the spare cells in clusters of one each of NAND2, NOR2, AOI21, OAI21, INV, BUF and a plain flip-flop on ``core_clk``, with a high and a low tie, and numbers the clusters from the south-west corner.
The bridge stands at about x = 56 to 62 um, y = 4 to 10 um, with the fabric clock leaves ``clknet_leaf_2`` to ``clknet_leaf_5`` beside it.
Release 2.0.1 needs fourteen flip-flops, one from each of fourteen clusters, and cluster 5 carries release 2.0's own mend. The seven flip-flops on ``fabric_clk`` take the seven clusters nearest the bridge, 3 (inside it), 9, 2, 4, 15, 8 and 10 (up to about 40 um away), so that their clock wires stay short. The seven on ``core_clk`` keep their own ``core_clk`` leaves in clusters 1, 21, 14, 16, 7, 11 and 20 (about 45 to 72 um away).
The fabric flip-flops join the four leaves beside the bridge, two at most on each. ``clknet_leaf_1_fabric_clk`` is left alone: it clocks the bus port's write-data gate, and a long branch on it cuts the hold of those flip-flops from the AHB inputs, the closest near the bridge.

Release 2.0 cells keep their function, and these inputs are rewired:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function in release 2.0
     - Pin
     - Release 2.0 signal
     - Release 2.0.1 signal
   * - ``_059980_`` AND2
     - ``!acknowledge_seen && core_running_seen``, which feeds the request's hold term and, inverted, the done term
     - B
     - ``core_running_seen``
     - High, from the tie-high cell of the fabric reset synchronizer (``u_fabric_reset_sync.u_first_3980``), 5.9 um away
   * - ``_059982_`` AND3
     - ``start``, with core busy and the arrival
     - A
     - ``!acknowledge_seen && core_running_seen``
     - ``may_start`` from ``spare_15_gate2``
   * - ``_070435_`` AO32
     - The done term, ``complete || abandon || refuse``
     - B1
     - ``!core_running_seen``
     - ``refuse_term`` from ``spare_10_gate4``
   * - ``_070438_`` OR3
     - The error bit of a done pulse
     - A
     - ``reg_error``
     - ``answer_error`` from ``spare_11_flop``
   * - ``_059977_`` AND2
     - ``!busy && core_running``, the core side of ``capture``
     - B
     - ``release_count[2]``
     - ``core_running`` from ``spare_3_gate2``
   * - ``u_bridge.u_status_sync.stage[0][0]``
     - First stage of ``core_running_seen``
     - D
     - ``release_count[2]``
     - ``core_running_q`` from ``spare_1_flop``
   * - ``_079136_`` OA21
     - Next busy
     - A2
     - ``capture``
     - ``request_seen``
   * - ``_079136_`` OA21
     - Next busy
     - B
     - ``core_rst_n`` (core)
     - ``seen_or_running`` from ``spare_3_gate4``
   * - ``_080004_`` OA211
     - Next acknowledge
     - B
     - ``core_rst_n`` (core)
     - ``seen_or_running`` from ``spare_3_gate4``
   * - ``_070828_`` AO21
     - ``busy && reg_done || acknowledge``, the set term of acknowledge
     - B
     - ``acknowledge``
     - ``acknowledge_term`` from ``spare_3_gate1``

The constant comes from an existing tie-high cell rather than a spare one, because a spare tie cell has no connection at all, so the sign-off's netlist comparison would count it as a cell added.
With the tie, ``_059980_`` gives ``!acknowledge_seen``, so the request holds until its acknowledge and the done term's first product is ``complete`` alone.
Since ``_059977_`` now takes ``core_running``, the existing ``capture`` feeds ``reg_request`` and the capture clock gate with the new running level.
The next state of busy becomes ``request_seen || busy && !acknowledge && core_running``, and of acknowledge ``(!acknowledge || request_seen) && seen_or_running && (busy && reg_done || acknowledge || !core_running)``, which is the RTL's rule term by term.

The spare cells carry the new terms, in the order of the mapping. A flip-flop marked inverted keeps the inverse of its RTL register, and each gate is written as its cell's function of its inputs:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Kind
     - Term
   * - ``spare_3_flop``
     - Flip-flop, clock moved to ``clknet_leaf_4_fabric_clk``
     - ``core_view_first`` (D: ``core_rst_n`` after its input buffer)
   * - ``spare_9_flop``
     - Flip-flop, clock moved to ``clknet_leaf_2_fabric_clk``
     - ``core_view_second_n`` (D: ``spare_3_flop``); output is the view, ``core_out_of_reset``
   * - ``spare_2_flop``
     - Flip-flop, clock moved to ``clknet_leaf_4_fabric_clk``
     - ``u_token_seen_sync`` first stage (D: ``core_token``)
   * - ``spare_8_flop``
     - Flip-flop, clock moved to ``clknet_leaf_3_fabric_clk``
     - ``u_token_seen_sync`` second stage, inverted (D: ``spare_2_flop``); output is ``token_seen``
   * - ``spare_21_gate1``
     - NAND2
     - ``token_kept_n = !(fabric_rst_n && token_taken)``
   * - ``spare_21_gate2``
     - NOR2
     - ``token_kept = !(core_out_of_reset || token_kept_n)``
   * - ``spare_15_gate3``
     - AOI21
     - ``token_taken_next_n = !(core_out_of_reset && token_seen || token_kept)``
   * - ``spare_15_flop``
     - Flip-flop, clock moved to ``clknet_leaf_2_fabric_clk``
     - ``token_taken``, inverted (D: ``token_taken_next_n``); output is ``token_taken``
   * - ``spare_16_gate1``
     - NAND2
     - ``tokens_differ_n = !(token_seen && token_taken)``
   * - ``spare_15_gate4``
     - OAI21
     - ``tokens_equal = !((token_seen || token_taken) && tokens_differ_n)``, which is ``token_seen == token_taken``
   * - ``spare_9_gate1``
     - NAND2
     - ``not_running_n = !(core_out_of_reset && core_running_seen)``
   * - ``spare_15_gate1``
     - NAND2
     - ``not_clear_n = !(!acknowledge_seen && tokens_equal)``
   * - ``spare_15_gate2``
     - NOR2
     - ``may_start = !(not_running_n || not_clear_n)``
   * - ``spare_16_gate2``
     - NOR2
     - ``arrival_differs_n = !(token_seen || !arrival_token)``
   * - ``spare_16_gate3``
     - AOI21
     - ``arrival_equal = !(token_seen && !arrival_token || arrival_differs_n)``, which is ``token_seen == arrival_token``
   * - ``spare_10_gate4``
     - OAI21
     - ``refuse_term = !((!waiting || arrival_equal) && core_out_of_reset)``
   * - ``spare_4_gate1``
     - NAND2
     - ``undone_n = !(arrival && !done)``
   * - ``spare_4_gate2``
     - NOR2
     - ``waiting_next = !(start || undone_n)``
   * - ``spare_4_flop``
     - Flip-flop, clock moved to ``clknet_leaf_5_fabric_clk``
     - ``waiting`` (D: ``waiting_next``); output is ``!waiting``
   * - ``spare_10_gate1``
     - NAND2
     - ``first_decision_n = !(arrival && !waiting)``
   * - ``spare_10_gate2``
     - NOR2
     - ``take_arrival = !(first_decision_n || token_seen)``
   * - ``spare_10_gate3``
     - AOI21
     - ``arrival_token_next = !(first_decision_n && !arrival_token || take_arrival)``
   * - ``spare_10_flop``
     - Flip-flop, clock moved to ``clknet_leaf_5_fabric_clk``
     - ``arrival_token`` (D: ``arrival_token_next``); output is ``!arrival_token``
   * - ``spare_16_flop``
     - Flip-flop, on its own ``core_clk`` leaf
     - ``u_token_sync`` first stage (D: ``token_taken``)
   * - ``spare_20_flop``
     - Flip-flop, on its own ``core_clk`` leaf
     - ``u_token_sync`` second stage, inverted (D: ``spare_16_flop``)
   * - ``spare_21_flop``
     - Flip-flop, on its own ``core_clk`` leaf
     - ``u_token_sync`` third stage (D: ``spare_20_flop``)
   * - ``spare_14_flop``
     - Flip-flop, on its own ``core_clk`` leaf
     - ``u_token_sync`` fourth stage, inverted (D: ``spare_21_flop``); output is ``token_taken_seen``
   * - ``spare_8_gate2``
     - NOR2
     - ``token_load = !(core_rst_n || core_running_q)``
   * - ``spare_8_gate1``
     - NAND2
     - ``token_load_n = !(token_load && token_taken_seen)``
   * - ``spare_8_gate4``
     - OAI21
     - ``core_token_next_n = !((token_load || core_token) && token_load_n)``
   * - ``spare_7_flop``
     - Flip-flop, on its own ``core_clk`` leaf
     - ``core_token``, inverted (D: ``core_token_next_n``); output is ``core_token``
   * - ``spare_2_gate2``
     - NOR2
     - ``tokens_both_low = !(core_token || token_taken_seen)``
   * - ``spare_3_gate3``
     - AOI21
     - ``core_tokens_differ = !(core_token && token_taken_seen || tokens_both_low)``
   * - ``spare_3_gate2``
     - NOR2
     - ``core_running = !(!release_count[2] || core_tokens_differ)``
   * - ``spare_3_gate5``
     - INV
     - ``core_running_n = !core_running``
   * - ``spare_1_flop``
     - Flip-flop, on its own ``core_clk`` leaf
     - ``core_running_q``, inverted (D: ``core_running_n``); output is ``core_running_q``
   * - ``spare_3_gate4``
     - OAI21
     - ``seen_or_running = !((!release_count[2] || core_tokens_differ) && !request_seen)``
   * - ``spare_3_gate1``
     - NAND2
     - ``acknowledge_term = !(!acknowledge && core_running)``
   * - ``spare_9_gate2``
     - NOR2
     - ``done_without_error = !(!reg_done || reg_error)``
   * - ``spare_9_gate3``
     - AOI21
     - ``answer_select = !(busy && done_without_error || acknowledge)``
   * - ``spare_11_gate3``
     - AOI21
     - ``answer_ok_next = !(acknowledge && answer_error || answer_select)``
   * - ``spare_11_flop``
     - Flip-flop, on its own ``core_clk`` leaf
     - ``answer_ok`` (D: ``answer_ok_next``); output is ``answer_error``

Each kind used against the count in the fourteen clusters:

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - In the fourteen clusters
   * - NAND2
     - 8
     - 14
   * - NOR2
     - 9
     - 14
   * - AOI21
     - 6
     - 14
   * - OAI21
     - 4
     - 14
   * - INV
     - 1
     - 14
   * - BUF
     - 0
     - 14
   * - Flip-flop
     - 14 (seven of them moved to the fabric clock)
     - 14
   * - Tie high
     - 0 (an existing tie cell serves)
     - 14

42 spare cells are used, and 96 input pins change: ten inputs of release 2.0 cells, the clock pins of the seven fabric flip-flops, the data inputs of all fourteen flip-flops and the 65 inputs of the 28 gates.
The nets routed again are the 47 release 2.0 nets that gain or lose a pin and the 42 new nets of the spare cells' outputs, 89 in all:

* the 17 release 2.0 signals that the new cells read (``core_rst_n`` after its input buffer, ``core_running_seen``, the inverse of ``acknowledge_seen``, the arrival, ``start``, the inverse of the done term, the fabric reset, the core reset net of acknowledge, ``request_seen`` and its inverse, the inverse of ``release_count[2]``, ``acknowledge`` and its inverse, ``busy``, the inverse of ``reg_done``, ``reg_error``, and the fabric reset synchronizer's tie-high net);
* the five nets that only lose a pin (``!acknowledge_seen && core_running_seen``, ``!core_running_seen``, ``release_count[2]``, ``capture`` and the core reset net of busy);
* the low ties of the fourteen clusters used;
* the seven ``core_clk`` leaves that the fabric flip-flops leave and the four fabric leaves that they join.

The router may move a wire of a neighbouring net to make room, which the sign-off would count as a net routed again, so the bound of 89 also holds the router to the changed nets alone.

Layout change
~~~~~~~~~~~~~

The ECO stage reads release 2.0's final database, checks that each load pin is on the net that the mapping gives, connects it to its new source, and takes the wires off every net whose pins changed. The router connects only those nets again.
The new nets are named after their signals with the prefix ``eco201_``.
It then checks that no cell was added, removed, resized or moved, extracts the wires, and times both corners with ``scan_en`` free. It stops if setup misses release 2.0's 12.5 ps or hold misses 6 ps, since a repair would add cells.
The hold margin keeps only the 6 ps for flat timing at the top, because no new buffer's wire has to be estimated.
The new flip-flops are outside the scan chains, whose order and cells are release 2.0's.

Results at release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~

``make v201-eco`` used the 42 spare cells of the mapping, changed 96 pins and routed 89 nets again with no router violation, and added, removed, resized or moved no cell.
It keeps setup at +41.8 ps at SS, as release 2.0's mended database has it, and gives hold +8.4 ps at FF against +9.2 ps, the least at the bus port's write-data flip-flops.
The new paths have at least +438.9 ps of setup at SS and +11.6 ps of hold at FF, the least of them on the core's third token stage.
The sign-off's equivalence check proves every compare point of the changed netlist equal to the synthesized patched RTL, and its RTL check leaves none of the bridge's points to random cycles.
Its crossings check finds the new synchronizers with their structure, the four-stage one included, and its frozen check finds ports, pins, pin order, outline, base layers and the clock tree unchanged but for the seven moved flip-flops, with 89 nets routed again.
Release 2.0's testbench passes on the changed netlist from every start that the sign-off's gate-level simulation uses.
``make v201-checks`` finds the GDS changed in M1 to M7 and V1 to V6 only, the footprint release 2.0's, and every scan chain shifting as in release 2.0.
The whole sign-off of this mapping (run 37, ``make signoff-v201``) gave SIGNOFF PASS with 30 checks passing: setup +51.7 ps at SS, hold +28.1, +17.1 and +8.1 ps at SS, TT and FF, 43.3 mW and 1.00% of static drop, all 20 control mutants caught.

Release 2.2
-----------

Release 2.2 is release 2.1's RTL, its bridge included, laid out again at the locked 800 MHz limits in release 2.0's footprint, with the standard cells' power cut by design.
The top keeps everything: outline, ports, pins, pin order, M7 supply straps and the port registers' clock arrival of release 2.0.
Its RTL is ``rtl/v22/files.f``, which names the units that change in ``rtl/v22/`` beside the unchanged units of releases 2.1 and 2.0. Its flow is ``flow/v22.mk`` with ``flow/v22/``, and its sign-off configuration ``signoff/dba2_low_power.toml``.

Power baseline of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The baseline is the sign-off's power check on release 2.0's final layout (run 17, signed off again unchanged in runs 22 and 27): the locked workload run on the final netlist, every pin's activity from that run, Liberty at SS and the extracted wires.
The sign-off's figures split as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (mW)
     - What it holds
   * - ``power_mw``
     - 43.343
     - every instance's Liberty power, plus the limits' stated figure added to each macro instance
   * - ``macro_power_mw``
     - 36.335
     - the 12 macros: their Liberty power (4.335, of which leakage 1.547) and the stated 32.0 (4 x 3.0 and 8 x 2.5)
   * - ``clock_power_mw``
     - 3.562
     - clock buffers (3.404) and clock gates (0.157)
   * - ``sequential_power_mw``
     - 3.148
     - flip-flops
   * - ``combinational_power_mw``
     - 0.298
     - every other standard cell
   * - ``leakage_power_mw``
     - 1.805
     - standard cells (0.258) and macros (1.547)

The per-instance file of the same check sums to the same figures to 0.1 uW, and ``power_mw - macro_power_mw`` equals the sum of the clock, sequential and combinational figures, so the standard cells draw 7.007 mW at SS on the locked workload.
That is release 2.2's baseline, and its bound is 15% below it: at most 5.956 mW for ``power_mw - macro_power_mw``, a goal of the sign-off configuration.
The macros' part of ``macro_power_mw`` (the figure less the stated 32.0 mW) is held at most at release 2.0's 4.335 mW by a goal of its own, so that a macro saving cannot stand in for the cells.
The macros' Liberty leakage belongs to the macros, not to the standard cells; an earlier split that gave the standard cells 1.81 mW of leakage counted it twice.
``make v21-leakage`` sums Liberty leakage without the workload's states and gives 0.233 mW for the same cells.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``checks/v22/power_breakdown.py`` splits a sign-off run's per-instance file by kind, unit and threshold voltage, and fails unless its sums match the run's own figures. Named cells belong to the unit in their name; a cell that synthesis or repair named belongs to the unit that most of the flip-flops in its output cone belong to, and a clock buffer to the unit that holds most of its sinks (the trunk where none holds half).

On release 2.0's whole workload (mW, dynamic power unless the column says leakage):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock buffers
     - Clock gates
     - Registers
     - Combinational
     - Leakage
     - Total
   * - Merge
     - 1.146
     - 0.116
     - 0.789
     - 0.068
     - 0.095
     - 2.213
   * - Descriptor store and read-ahead queues
     - 0.458
     - 0.002
     - 0.675
     - 0.016
     - 0.012
     - 1.164
   * - Map output
     - 0.259
     - 0.007
     - 0.498
     - 0.043
     - 0.031
     - 0.838
   * - Placement
     - 0.328
     - 0
     - 0.476
     - 0.003
     - 0.007
     - 0.813
   * - Clock tree trunk
     - 0.575
     - 0
     - 0
     - 0
     - 0.003
     - 0.577
   * - Ingress
     - 0.165
     - 0
     - 0.275
     - 0.012
     - 0.005
     - 0.456
   * - Registers and reciprocal
     - 0.181
     - 0.009
     - 0.181
     - 0.002
     - 0.013
     - 0.386
   * - Recost
     - 0.121
     - 0.016
     - 0.106
     - 0.043
     - 0.085
     - 0.371
   * - Spare cells, bridge, AHB, frame timer, reset synchronizers, scan enable, memory wrappers
     - 0.082
     - 0.005
     - 0.090
     - 0.003
     - 0.008
     - 0.188
   * - Standard cells
     - 3.315
     - 0.155
     - 3.090
     - 0.190
     - 0.258
     - 7.007

By threshold voltage, every clock buffer is LVT (3.315 mW), every clock gate RVT, and the registers are 3.054 mW RVT and 0.036 mW LVT; leakage is 0.109 mW RVT and 0.149 mW LVT.

The clock network is where the power goes. 792 clock buffers run at the full rate in five to nine levels, and they reach 4,556 full-rate sinks: 3,881 flip-flops that no gate covers and 675 clock gates, 512 of which are the merge unit's open-list gates, one an entry.
The other 10,076 flip-flops and the 20 macro clock pins stand behind gates, which open about 0.5% of the cycles, so their 1,026 buffers draw 0.15 mW in all.
A flip-flop on the full-rate clock draws about 0.72 uW in its clock pin, and about 0.7 uW more of the tree's power; one behind a closed gate draws about 0.01 uW.
Most of the 3,881 free-running flip-flops load on few cycles: 964 in merge (the open vector, the active configuration and counters), 916 in the descriptor store (816 of them the read-ahead queue entries), 624 in placement (the deferred and start vectors), 580 in the map output (returned records and scan state), 368 in ingress (the queue's head and tail entries) and 229 in the registers' reciprocal units.

The traffic window (``signoff/dba2_traffic.toml``, generated by ``checks/v22/traffic_window.py``) starts the same power check at the end of the workload's set-up over AHB, 8,413.7 ns into its 25,753.7 ns (release 2.0), so the window holds the traffic and the run's end.
The set-up is a third of the workload, whose frames are 1,024 core cycles long against the product's 100,000, so a saving in idle or close phases weighs more on the workload than in service; the traffic window shows what is left of each saving under traffic.

Plan of release 2.2
~~~~~~~~~~~~~~~~~~~

Each change is estimated from the tables above, before the RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Estimated saving on the workload
   * - Gate the register groups that no gate covers and that load on few cycles, behind the clock gate wrapper with ``scan_en`` as test enable: read-ahead queue entries, placement's deferred and start vectors, merge's open vector, active configuration and counters, the map output's returned records and scan state, the ingress queue's entries, the reciprocal. Each gate's enable is the OR of every load of the registers behind it, reset and clear included, and the registers keep their own load logic behind it
     - about 2.0 mW of registers for about 3,000 flip-flops, less about 0.03 mW for the new gates
   * - Put the 128 open-list gates of each merge unit behind a few group gates, so that only the group gates see the full-rate clock
     - about 0.1 mW of gate clock pins
   * - The full-rate tree then reaches about 1,000 to 1,500 sinks instead of 4,556, and needs fewer buffers and levels
     - about 1.5 mW of clock buffers
   * - Aim the tree's leaves at 80 ps of slew at the registers instead of the libraries' 37.5 ps, so that a leaf drives more sinks (on release 2.0's placement, 743 clock buffers instead of 1,841 for 15 ps more skew)
     - about 0.2 mW beyond the line above
   * - Registers that load unchanged data every cycle
     - covered by the first line where they are large; the rest are under 30 flip-flops a channel and are left
   * - Lanes and comparators whose operands toggle while their result is unused
     - not taken: all combinational logic draws 0.19 mW
   * - Macro reads that the merge forwarding makes unneeded
     - not taken: the bound is on the standard cells, and the macros' own goal keeps them at release 2.0's
   * - Threshold voltage and drive strength recovered where the slack allows
     - at most 0.1 mW of LVT leakage; SLVT is not used
   * - Hold buffers
     - not taken: the 4,135 hold cells draw 0.026 mW
   * - Scan chains stitched by location after detailed placement, so that their order no longer moves the placement
     - none; it keeps the setup margin that release 2.1 lost to the chain order

Together the estimate is about 3.5 mW for the standard cells, half of the baseline, against the bound of 5.956 mW.

Clock tree and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top times its paths against the port registers' clock arrival in release 2.0's views, so release 2.2 keeps the mean arrival of the core and fabric port registers within 5 ps of release 2.0's at SS and FF (core 288.6 and 174.7 ps, fabric 150.2 and 82.6 ps, by the project's port register report on release 2.0's final layout), and takes the tree's savings below them.
The tree builder balances every branch, so a tree whose registers mostly stand behind gates reaches them all through a gate's delay. On release 2.2's placement the flow's tree, built as release 2.0's with a skew limit of 60 ps, reaches the port registers at 297.3 ps at SS by the placement's estimate, and the fabric port registers at 157.0 ps.
Both are earlier than release 2.0's tree reached its own by the same estimate (315.8 and 162.4 ps, which routing turned into 288.6 and 150.2 ps), so the flow delays each clock at its root: it sizes the root buffer; where the nearest size leaves the port registers more than 2.5 ps late, it takes the slowest size that brings them to the target or earlier; where they are still more than 2.5 ps early, it adds a buffer in front of the root and sizes that buffer and the root as a pair, for the mean nearest the target. The small sizes step by up to 18 ps, so sized one after the other they left the fabric port registers of the current layout 6.8 ps late at SS after routing.
The target is release 2.0's routed arrival plus the amount by which the estimate exceeds the routed arrival: 27.2 ps for release 2.0's core clock, 30.9 ps for release 2.2's, whose registers mostly sit behind gates (its first layout with buffered scan ports), and 12.2 ps for the fabric clock, which release 2.2's layouts repeated within 1 ps.
Every register of the clock moves with its port registers, so the tree's skew and the port registers' place in it stay as built, and the power that the root's cells add is a few microwatts.
``make v22-port-clock`` measures the port registers' mean arrival on the routed layout of both releases by the same script, one corner a session, and fails where release 2.2's lies more than 5 ps from release 2.0's at SS or FF.

Macro output nets
~~~~~~~~~~~~~~~~~

The sign-off counts the switching power of the nets that the macros' outputs drive into the macros' Liberty power, which release 2.2 holds to release 2.0's (goal ``macro_liberty_power_mw``). The macros' accesses and so their internal power are release 2.1's, so the layout decides the rest.
Global placement gives the nets of the 768 macro outputs a weight of 2 (``macro_output_net_weight`` in ``flow/v22/settings.tcl``); 624 of them have loads. Unweighted, timing-driven placement can leave the cells that read a macro tens of micrometres off its pins, and the goal allows the macros only 0.0001 mW above release 2.0's 4.3353 mW.
With the weight the 624 nets route in 8,616 um on the signed-off layout, against 16,627 um on release 2.0 mended's (``make v22-macro-nets``).

Scan chains
~~~~~~~~~~~

The scan flip-flops are stitched after detailed placement, by their final places, with release 2.1's rules for chain ends. Global placement and repair no longer see the chains, so the chain order cannot move the placement, which cost release 2.1 16.6 ps of setup in the flow.
Every new clock gate takes ``scan_en`` as its test enable, so every register is clocked in shift whatever its gate's enable.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports must behave as release 2.1's at 1.25 ns, cycle for cycle.
``tests/v22/trace`` binds a monitor to the ports of both releases' RTL, runs every run of the locked testbench and of the bridge testbench on each, and compares their transfers line by line: map beats with their data, request ready in every core cycle, the AHB port's ready and response in every fabric cycle and its read data at the end of each read. It fails on a copy in which the ingress gate's enable misses the frame start (``make v22-trace``, short set in CI).
Each gate's enable is the OR of every load of the registers behind it, the core reset included, and the registers keep their own load logic behind the gate, so a gate that opens more often changes no register.
Simulation-only assertions check, for each new gate, that the registers behind it hold the value that a copy on the free clock would hold, or that the gate is open in every cycle in which one of them would load. The locked testbench runs them in both simulators, and ``checks/v22/bench_logs.py`` fails a run whose log holds an error line, since the four-state simulator carries on after an assertion fails.

Changes to the plan
~~~~~~~~~~~~~~~~~~~

The first RTL put the open-list gates, recost's gates, the register unit's write gates and the map output's format and FIFO gates behind new group gates, so that only about 170 sinks saw the free clock.
The tree builder then balanced every register against the branches through two gates, and on the first placement it reached the port registers at 372 ps at SS by the placement's estimate, against release 2.0's 315.8 ps by the same estimate, which no root delay can take back. Every gate of release 2.2 therefore stands directly on the free clock, with the inner enable ANDed with the outer one, and the open list keeps release 2.0's 128 entry gates.
The relaxed leaf slew was withdrawn before the first layout: the sign-off allows 60 ps of clock-pin slew at TT for ASAP7, and the tree builder capped the flow's request at 42.3 ps.
With release 2.0's skew limit of 30 ps the tree builder padded the free-running flip-flops' short branches until every register was reached at 345 to 363 ps. With 60 ps, the limit that its own report asks for, it reached them at 273 to 296 ps with 22.5 ps of skew.
The clock gates are the kit's ICGx1 in LVT rather than RVT, at the same footprint. Almost every register now stands behind a gate, and the RVT gate's delay grows more from FF to SS than the LVT tree buffers' do, so with RVT gates the port registers reached 293.2 ps at SS and 167.2 ps at FF after routing, against release 2.0's 288.6 and 174.7 ps, and no single delay at the root could bring both within 5 ps.
The threshold voltage recovery was not taken, since the standard cells came out at less than half of the bound without it.

Results at release 2.2
~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 mended, with the reset token and the bus port's mend, was laid out again with the macros' output nets weighted in global placement (Macro output nets, above); run 39 (the sign-off run with ``--record``, after run 38's ``make signoff-v22``) gave SIGNOFF PASS with 30 checks passing.
The standard cells draw 2.495 mW at SS on the locked workload, 64.4% below the baseline and within the bound of 5.956 mW.
The macros' Liberty power is 4.3313 mW against release 2.0's 4.3353 mW, within its goal.
Setup is +33.8 ps at SS, hold +31.2, +16.4 and +7.5 ps at SS, TT and FF, with 52,243 cells after synthesis in release 2.0's outline and 1.00% of static drop with the straps held along their length.
The registers fell from 3.089 to 0.437 mW and the clock buffers from 3.316 to 1.352 mW, more than the plan's estimates, since the gates open on a few percent of the cycles and only 862 sinks stay on the full-rate tree; the LVT gates and the open list's 512 full-rate gates make the gates' own power rise from 0.155 to 0.242 mW.
The port registers lie within 0.7 and 3.3 ps of release 2.0's mean arrival at SS and within 2.7 and 4.1 ps at FF, for the core and fabric clocks (run 38).
Over the traffic window the standard cells draw 2.772 mW against release 2.0's 7.201 mW, 61.5% less, so the saving does not rest on the workload's idle set-up.
With feed points 18 um apart the block's own drop is 1.24% at the sign-off's 38.8 mW, within its share of 1.5% (run 38).
Before the mend, run 30 gave SIGNOFF PASS with 2.570 mW for the standard cells, setup +68.2 ps and hold +7.3 ps at FF.
