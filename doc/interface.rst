Aragats-DBA interface
=====================

This document defines what is seen at the ports and registers of ``dba_top``.
It is complete enough to write a testbench and a reference model from.
Times are in cycles of the clock named for each port.

Ports
-----

Channel ``c`` is 0 to 3. Channel 0 is the southmost on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``req{c}_valid``
     - in
     - 1
     - core
     - west
     - A request is offered
   * - ``req{c}_data``
     - in
     - 48
     - core
     - west
     - Request word, see `Request word`_
   * - ``req{c}_ready``
     - out
     - 1
     - core
     - west
     - The channel accepts the request offered in this cycle
   * - ``map{c}_valid``
     - out
     - 1
     - core
     - east
     - A map beat is offered
   * - ``map{c}_first``
     - out
     - 1
     - core
     - east
     - The beat is the first of a map
   * - ``map{c}_last``
     - out
     - 1
     - core
     - east
     - The beat is the end beat of a map
   * - ``map{c}_data``
     - out
     - 64
     - core
     - east
     - Allocation structure or end beat
   * - ``map{c}_ready``
     - in
     - 1
     - core
     - east
     - The framer takes the beat offered in this cycle
   * - ``ahb_hsel`` ``ahb_haddr[15:0]`` ``ahb_htrans[1:0]`` ``ahb_hwrite`` ``ahb_hsize[2:0]`` ``ahb_hwdata[31:0]`` ``ahb_hready``
     - in
     -
     - fabric
     - south
     - AHB-Lite subordinate inputs
   * - ``ahb_hrdata[31:0]`` ``ahb_hreadyout`` ``ahb_hresp``
     - out
     -
     - fabric
     - south
     - AHB-Lite subordinate outputs
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - Core clock, 800 MHz (900 MHz in release 2.1)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - Fabric clock, 200 MHz, asynchronous to the core clock
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - south
     - Fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Bypasses the reset synchronizers from the reset pins
   * - ``scan_in[15:0]``
     - in
     - 16
     - both
     - south
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - both
     - south
     - Scan chain outputs, low until the chains are stitched

Handshakes follow the usual valid/ready rule: a transfer happens in a cycle in which valid and ready are both high.
``req{c}_ready`` comes straight from a register and does not depend on ``req{c}_valid``.
A map beat, once offered, stays offered with the same contents until it is taken.

Request word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``onu``
     - ONU index, the address of the ONU table entry
   * - 20:7
     - ``alloc_id``
     - Alloc-ID
   * - 36:21
     - ``grant``
     - Grant in 4-byte words, 0 to 65,535
   * - 37
     - ``dbru``
     - DBRu flag of the allocation
   * - 38
     - ``ploamu``
     - PLOAMu flag of the allocation
   * - 39
     - ``fwi``
     - Forced wake-up indication
   * - 47:40
     -
     - Ignored

Allocation structure
--------------------

Every allocation structure on ``map{c}_data`` is one accepted request.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:50
     - ``alloc_id``
     - From the request
   * - 49
     - ``dbru``
     - From the request
   * - 48
     - ``ploamu``
     - From the request
   * - 47:31
     - ``start_time``
     - Burst StartTime in words, or all ones (0x1FFFF) for a structure that continues the burst of the previous one
   * - 30:15
     - ``grant_size``
     - The request's grant in words
   * - 14
     - ``fwi``
     - From the request
   * - 13:12
     - ``profile``
     - The burst profile chosen for the burst
   * - 11:0
     - ``hec``
     - CRC-12 of bits 63:12

The HEC is the CRC with generator x^12 + x^11 + x^3 + x^2 + x + 1 (0x80F), register cleared to zero, over bits 63 down to 12 in that order, with no final inversion.
For example the structure with ``alloc_id`` 1 and every other field zero has bits 63:12 equal to 0x0004000000000, and its HEC is computed over those 52 bits.

Map framing
-----------

Each frame's map on one channel is a sequence of beats:

1. Zero or more allocation structures. The first beat of the map has ``map{c}_first`` set.
2. One end beat with ``map{c}_last`` set. Its data is the number of allocation structures in the map in bits 15:0, with bits 63:16 zero.

An empty map is a single beat with both ``map{c}_first`` and ``map{c}_last`` set and data zero.
Maps follow each other in frame order, so the framer can find the frame boundary after any stall.

Within a map, bursts appear in the order in which they were placed, which is ascending StartTime.
Within a burst, the structures appear from the newest request back to the oldest.
The first structure of a burst carries the burst's StartTime, and each later one carries 0x1FFFF.
Every structure of a burst carries the burst's profile.

Burst cost and placement
------------------------

A burst is every counted request of one ONU in one frame (see `Merging`_).
Its words ``W`` are the sum of the grants of its counted records.
For each profile ``p`` in the ONU's eligibility mask the cost is::

    cost(p) = guard(p) + preamble + delimiter + W + fec(p) * ceil(W / K(p)) * P(p)

where ``preamble`` and ``delimiter`` come from the ONU's configuration word, and ``fec(p)`` is 1 when the profile has FEC enabled, else 0.
The cheapest eligible profile is chosen, and the lowest profile number wins a tie.
A burst whose ONU has no eligible profile is dropped.

Bursts are placed in drain order (see `Frame close`_).
The first starts at StartTime 0.
A burst fits if ``start + cost <= frame_end``.
A burst that fits gets StartTime ``start``, and ``start`` grows by its cost.
A burst that does not fit is deferred, and ``start`` is unchanged, so a later, smaller burst can still fit.
From release 1.1, a burst whose cost alone exceeds ``frame_end`` is dropped, whatever its number of records.
A dropped burst loses its counted records, and its carried records return into the next frame as for any other burst.
Each dropped burst is counted once in the channel's ``DROPPED`` register.

Release 1.0 drops only a burst of one record for its cost.
There, a burst of several records that costs more than ``frame_end`` is deferred in every frame, so its records return each frame and the channel accepts only ``128 - R`` requests for as long as the setting stands.
With release 1.0 you must therefore set ``frame_end`` and the profiles so that a burst of 65,535 words, or of ``burst_words_max`` where that is larger, fits a frame under the costliest profile of every ONU of the channel, since a burst whose words are zero counts its next request whatever its grant.

Merging
-------

Every accepted request becomes one record in the channel's map store.
The first request of an ONU in a frame opens its burst.
A later request of the same ONU in the same frame is counted if the burst's words are zero or if the words plus its grant do not exceed ``burst_words_max``.
The ``burst_words_max`` loaded at the close of frame ``F`` governs merging in ``F + 1``, while the ``frame_end`` and profile set loaded at that close govern the drain of ``F``.
A counted request adds its grant to the burst.
A request that is not counted is a carried record: it adds nothing to the burst, is not sent in this frame's map, and rejoins the next frame as described under `Returned records`_.
Requests of the same ONU on consecutive cycles are merged without a stall.

A channel accepts at most ``128 - R`` requests in a frame, where ``R`` is the number of records returned into that frame.
When they are used, ``req{c}_ready`` stays low until the next close.

Frame close
-----------

A close request comes from the frame timer every ``FRAME_CYCLES`` core cycles, or from a write of ``CMD.CLOSE``.
The reset value of 100,000 gives 125 us frames at 800 MHz. Release 2.1 runs at 900 MHz with the same reset value, since the ``ID`` register does not name the grade, so software must write ``FRAME_CYCLES`` = 112,500 there after every core reset, since ``CTRL`` resets with the timer enabled and the frames are 111.1 us until that write. The write restarts the count.
The frame timer counts core cycles from 0 after a core reset and after each write of ``FRAME_CYCLES`` or ``CTRL``.
When it reaches ``FRAME_CYCLES - 1`` it raises a close request and counts from 0 again.
A close request is held in each channel until the channel is free, which is when the previous frame's map has been handed to the output stage completely (end beat included) and all of that frame's returned records have been merged.
The output stage holds five beats, a four-entry FIFO and the port register, so with the framer stalled the channel is free once no more than five beats are left untaken, that map's end beat among them.
Untaken beats of an earlier map count too.
A close request that finds the channel not free, or that arrives while one is held, is counted in ``HELD_CLOSES``.
Several held requests make one close.

At a close of frame ``F``:

1. ``req{c}_ready`` goes low from the next cycle for the close hold.
   Requests accepted up to and including the close cycle belong to ``F``.
2. ``frame_end``, ``burst_words_max`` and the channel enable are loaded from their registers.
   The profile set is loaded as a whole from the profile registers if ``CMD.PROFILE_COMMIT`` has been written since the last write to a profile register and no reciprocal is being computed; otherwise the channel keeps its whole previous set.
3. Each burst of ``F`` is drained, costed and placed in the order in which the bursts opened, except that bursts reopened into ``F`` come first (see `Returned records`_).
4. Then the reopen operations are done, the returned records are merged (see `Returned records`_), and the hold ends.

The hold lasts at most about 910 core cycles in release 1.x and about 1,040 in releases 2.0 and 2.1, and a few tens in ordinary traffic (70 and 83 cycles in the workload run).
In time that is about 1.14 us in release 1.x, 1.30 us in release 2.0 and 1.16 us in release 2.1 at 900 MHz, and the 16-cycle bound on the first beat below is 20.0 ns at 800 MHz and 17.8 ns at 900 MHz.
The longest hold measured is 840 cycles in release 1.1 and 965 in release 2.0 (hold-length runs), in a frame of 128 one-record bursts of which the first is placed and the other 127 are deferred, with the framer stalled until the drain ends in release 2.0.
In release 2.0 the reopen passes share the descriptor store's read port with the walker, which goes first, so a hold in which the walker skips many descriptors back to back can last up to one cycle longer for each descriptor.
If the framer is ready, the first beat of the map of ``F`` appears on ``map{c}_valid`` 10 + S + (Q - 1) + P core cycles after the close.
S is the number of requests still in the skid buffer at the close (0 to 2), Q is the number of recost passes of the first placed burst, and P is the sum of the recost passes of the bursts drained ahead of it, each dropped or deferred because it does not fit even at StartTime 0.
A burst with E eligible profiles takes ceil(E / CANDIDATES) passes, and one pass if it has none.
A map with no placed burst has only its end beat, which appears 4 core cycles after the close if the frame had no burst, and 9 + S + P cycles after it otherwise, P then being the sum of the recost passes of all the frame's bursts, so within 16 cycles while S + P is at most 7.
The requirement of 16 cycles is therefore met only while S + (Q - 1) + P is at most 6, for example with three two-pass bursts drained ahead of a one-pass burst.
With 127 two-pass bursts drained ahead the first beat comes up to 267 cycles after the close (334 ns at 800 MHz, 297 ns at 900 MHz).
The close cycle is the last cycle before ``req{c}_ready`` goes low for the hold.

The map of ``F`` streams out during ``F + 1``.
If the framer is ready, one beat leaves every cycle, except in cycles in which new records are written to the map store.

Returned records
----------------

The records of a deferred burst, and every carried record, rejoin the next frame.

At the end of the drain of ``F``, the channel reopens each ONU that has records to return: first each deferred burst's ONU, in drain order, then the ONU of each other burst (placed or dropped) that has carried records, in drain order.
A reopened ONU is open in ``F + 1`` with no words yet, and it stands first in ``F + 1``'s drain order, in the order in which it was reopened.
Slots for the returned records are reserved in ``F + 1``.

Before the hold ends, the returned records are merged into ``F + 1`` as if they were requests, in the order in which they were accepted, so they come ahead of every new request and an ONU's requests are always merged in the order in which they were accepted.
A returned record that is not counted in ``F + 1`` is carried again.

ONU table
---------

Each channel has 128 ONU entries. Each holds a configuration word, which software writes, and a state word, which the channel writes.

Configuration word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``eligible``
     - Bit ``p`` set: profile ``p`` is eligible for this ONU
   * - 11:4
     - ``preamble``
     - Preamble length in words
   * - 15:12
     - ``delimiter``
     - Delimiter length in words
   * - 31:16
     - ``eq_delay``
     - Equalization delay, held for software and not used by the scheduler

State word, meaningful only while the ONU's burst is open:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 16:0
     - ``words``
     - Burst words counted so far
   * - 23:17
     - ``records``
     - Counted records, modulo 128. A drained burst has at least one, so 0 then means 128
   * - 30:24
     - ``tail``
     - Map store slot of the newest counted record
   * - 31
     - ``carried``
     - The burst has carried records

The table's contents are undefined after power-up and are kept over a core reset.
Software must write every ONU's configuration word before traffic for it starts.

Registers
---------

The registers are on the AHB-Lite port, 32 bits wide, at word addresses.
Every access is made in the core domain through the bus bridge.
Reads of bits not listed return zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xDBA001nn
     - nn is ``CANDIDATES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000010F
     - 3:0 channel enables, 8 frame timer enable
   * - 0x008
     - ``CMD``
     - WO
     - 0
     - 0 ``CLOSE``, 1 ``PROFILE_COMMIT``; reads return zero
   * - 0x00C
     - ``FRAME_CYCLES``
     - RW
     - 100000
     - 19:0 frame period in core cycles, at least 1024
   * - 0x010
     - ``FRAME_END``
     - RW
     - 97656
     - 16:0 frame length in words, at most 131,070 so that no StartTime reads as 0x1FFFF
   * - 0x014
     - ``BURST_WORDS_MAX``
     - RW
     - 65535
     - 16:0 largest burst in words
   * - 0x018
     - ``STATUS``
     - RO
     - 0x100
     - 3:0 close held per channel, 7:4 map streaming per channel, 8 profile set committed, 9 reciprocal busy
   * - 0x020
     - ``ONU_SELECT``
     - RW
     - 0
     - 6:0 ONU index, 9:8 channel
   * - 0x024
     - ``ONU_CONFIG``
     - RW
     - table
     - Configuration word of the selected ONU
   * - 0x028
     - ``ONU_STATE``
     - RO
     - table
     - State word of the selected ONU
   * - 0x040 + 16p
     - ``PROFILE_GUARD``
     - RW
     - 0
     - 7:0 guard words, 8 FEC enable
   * - 0x044 + 16p
     - ``PROFILE_CODE``
     - RW
     - 0x005401C8
     - 9:0 K in words (64 to 1023), 23:16 P in words
   * - 0x048 + 16p
     - ``PROFILE_RECIP``
     - RO
     - 0x00047DC2
     - 21:0 reciprocal of K
   * - 0x080 + 32c
     - ``FRAMES``
     - RO
     - 0
     - 15:0 closes done by channel ``c``
   * - 0x084 + 32c
     - ``HELD_CLOSES``
     - RO
     - 0
     - 15:0 close requests held
   * - 0x088 + 32c
     - ``DROPPED``
     - RO
     - 0
     - 15:0 bursts dropped
   * - 0x08C + 32c
     - ``DEFERRED``
     - RO
     - 0
     - 15:0 bursts deferred
   * - 0x090 + 32c
     - ``CARRIED``
     - RO
     - 0
     - 15:0 records written as carried
   * - 0x094 + 32c
     - ``ACCEPTED``
     - RO
     - 0
     - 15:0 requests accepted

Profile ``p`` is 0 to 3, channel ``c`` is 0 to 3.
``STATUS`` bit ``c`` is set while a close request is held in channel ``c``, from a request that finds the channel not free until its close.
Bit ``4 + c`` is set from a close of channel ``c`` until the framer has taken that map's end beat.
Counters wrap at 65,536 and are cleared only by a core reset.
``ACCEPTED`` counts requests taken at the port, not returned records.
``CARRIED`` counts every record written as carried, including a returned record carried again.
``DEFERRED`` counts each deferral, so a burst deferred twice counts twice.
``DROPPED`` counts bursts, not records.
A write of ``K`` below 64 stores 64.
The reset value of ``K`` is 456 and of ``P`` is 84.
``PROFILE_RECIP`` reads ``floor(2^27 / K) + 1`` once the computation started by the last write of ``PROFILE_CODE`` has ended, which takes at most 32 core cycles; ``STATUS`` bit 9 is set meanwhile.
A profile's FEC enable is ignored for a burst unless set, and ``K`` and ``P`` are then unused.

Writing ``CMD.PROFILE_COMMIT`` sets ``STATUS`` bit 8. Any write to ``PROFILE_GUARD`` or ``PROFILE_CODE`` clears it.
It is set after reset, with the reset values as the active set of every channel.

A read of ``ONU_CONFIG`` or ``ONU_STATE`` and a write of ``ONU_CONFIG`` are done by the selected channel's merge pipeline.
Each takes one merge cycle from that channel's requests, so ``req{c}_ready`` can fall for one cycle.
They wait while that channel's close hold lasts, so the AHB access can take several hundred core cycles.

``CTRL`` channel enables are loaded at each close. A disabled channel accepts no requests in the following frame, but still merges its returned records and still sends a map, which may be empty.

AHB-Lite behaviour
------------------

Only 32-bit accesses (``ahb_hsize`` = 2) to the addresses above are served with OKAY.
Any other size or address gets a two-cycle ERROR response and has no effect.
A size other than a word or an unaligned address gets it at once, and an aligned word address that the register table does not list gets it after the wait states of a register access.
``ahb_htrans`` IDLE and BUSY get a zero-wait OKAY.
Every other access takes several fabric cycles, during which ``ahb_hreadyout`` is low.
``ahb_hwdata`` is taken in the first cycle of the data phase.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Its effect starts at once at the ports.
At power-up, and after a scan test, assert both resets with both clocks running, and keep ``core_rst_n`` low until ``fabric_rst_n`` has been low over at least one fabric edge and then for four more core cycles.
In releases 2.1 and 2.0.1 the bridge's core side clears its handshake only while the core is in reset and no request from the bus side is seen, so a shorter core reset at power-up can leave it waiting for an access that never comes.
Hold each reset low for at least one cycle of its own clock. A shorter pulse acts too, down to the minimum pulse width of the synchronizer cells, but the two synchronizers of the core reset may then disagree on it. Releases 2.1 and 2.0.1 still end every access exactly once.

A core reset alone:

* drops ``req{c}_ready`` and ``map{c}_valid`` in the same cycle in which ``core_rst_n`` falls, and keeps them low until two core cycles after it rises. ``req{c}_ready`` rises again on the third core edge after the rise, or on the fourth where the rise comes so close to the first edge that the reset synchronizer of the core's registers takes it only at the second. The second synchronizer, which gates the ports, does not delay it;
* empties every channel (requests in flight, open bursts, maps not yet sent and returned records are lost), clears the open vectors, and returns every core register and counter to its reset value;
* keeps the ONU tables. The configuration words stay in use, and each state word is ignored until that ONU's burst opens again;
* makes an AHB access that needs the core end with ERROR while the core is in reset (see `Core reset and the AHB port`_).

After the release, the first map of each channel is that of the first frame after the release.

A fabric reset alone:

* drops ``ahb_hreadyout`` in the same cycle in which ``fabric_rst_n`` falls;
* aborts the access in progress on the bus side. A write aborted so may or may not take effect in the core;
* leaves traffic on the request and map ports running.

An address phase that is accepted on the bus while the fabric side is in reset (``ahb_hsel``, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high) is remembered, and answered with ERROR after the release.
After a fabric reset, the bus side starts no new access until the core side has finished the access it had, so an abandoned access never completes a new one.
This needs ``core_clk`` to be at least as fast as ``fabric_clk``, so that the core side's busy level reaches the bus side before the next access does.
A NONSEQ or SEQ transfer to the block that was in its data phase when the fabric reset fell is also answered with ERROR after the release, since the manager still waits for it.
Nothing else is owed: an IDLE or BUSY transfer to the block whose data phase the reset holds open ends with OKAY as soon as ``ahb_hreadyout`` rises, and wait states that another subordinate inserts during the reset do not count.
The fabric side leaves reset on the second fabric edge after ``fabric_rst_n`` rises, so an address phase accepted on that edge or before is still answered with ERROR, and one accepted from the third edge on is served.
If the bus manager is reset together with the block while a transfer to the block is in its data phase, the manager has abandoned that transfer, and the ERROR then arrives in a cycle in which the manager has no data phase; hold the manager's first transfer until ``ahb_hreadyout`` has been high for two cycles after the release.

Core reset and the AHB port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 the bus side keeps its own view of the core reset: ``core_rst_n`` through a reset synchronizer on ``fabric_clk``.
The view falls with the pin and rises on the second fabric edge after the pin rises.
The bridge reads it through one more fabric flip-flop, so it decides on the view as it was one fabric edge earlier.
An access reaches the bridge two fabric edges after its address phase is accepted.

The core side issues a reset token in every core reset and counts as running only once the bus side has taken that token.
The token changes on the second core edge of the reset, one core edge after the running level that the bus side samples has fallen, or on the first if the core was not running.
The bus side sees the token through two fabric flip-flops and takes it on every fabric edge at which its decision shows the core out of reset.
The core side sees the taken token through four core flip-flops, and counts as running from then on while its reset synchronizer is released.
The bus side sees the running level through one core flip-flop and two fabric flip-flops, and passes an access to the core only while it sees the core running and has taken the last token that it sees.
A request that the bus side raised before it knew of a core reset therefore reaches a core that does not count as running, and is declined.

.. list-table::
   :header-rows: 1

   * - When the access reaches the bridge
     - Outcome in release 2.1
   * - The view shows the core in reset
     - ERROR at once, and the core never sees the access
   * - The view shows the release, and the core is not yet seen running
     - Wait states until it is seen running, then passed to the core
   * - The view falls again while the access waits
     - ERROR, and the core never sees the access
   * - Passed to the core, and the core takes it while running
     - Served, with OKAY or with the register's ERROR
   * - Passed to the core, and the core sees it while not running (in a core reset, or before the bus side has taken that reset's token)
     - ERROR, not applied
   * - Taken by the core, and a core reset comes before the registers respond
     - ERROR, not applied (but see ``ONU_CONFIG`` below)
   * - Answered by the core, and a core reset comes before the answer reaches the bus
     - The answer given, OKAY or ERROR

So an access whose address phase is accepted on the second fabric edge after ``core_rst_n`` rises, or later, is served, at any ratio of the two clocks.
Only fabric edges that come at least the synchronizer's recovery time after the rise count.
An address phase accepted on the first such edge ends with ERROR.
An access whose address phase is accepted before a core reset falls is never served after that reset. It ends with ERROR, or with the answer that the core gave before the reset, so an ``ONU_CONFIG`` access never reaches the ONU that a cleared ``ONU_SELECT`` names.

Every access ends exactly once, and the core sees it at most once.
A write that ends with OKAY has taken effect exactly once, and a write that ends with ERROR has not, with one exception.
The channel writes an ``ONU_CONFIG`` word into the ONU table one core edge before it answers, and the core reset reaches the channel, the register unit and the bridge through a tree whose arrival can differ by up to a core cycle.
An ``ONU_CONFIG`` write that ends with ERROR because of a core reset may therefore have been written. Read it back after the reset if this matters, since the table is kept over the reset.
Every other register that a write ending with OKAY has changed just before a core reset is cleared by that reset.

The core side answers an access that it sees in reset by its own clock, so ``core_clk`` must run while ``core_rst_n`` is low.
An access that waits for the core to run waits as long as the core is held in reset, and after the release until the token is taken and the running level is seen, about five fabric cycles and five core cycles in all.
A fabric reset that overlaps a core reset clears the taken token, and if the core's new token has the cleared value the core counts as running without a take, so the bus side can pass an access one fabric edge earlier than this rule gives. The bus side is then out of reset on both views, so the access is served as any other.

With the core running, and across fabric resets, release 2.1's bus port behaves cycle for cycle as release 2.0's.
An access that meets a core reset can end in another cycle than in release 2.0, since it ends with the core side's answer, and one that the core answered before the reset ends with that answer where release 2.0 gave ERROR.

Release 2.0.1 and the AHB port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 is release 2.0 with release 2.1's rule around a core reset built from release 2.0's spare cells, so its bus side sees the core reset through plain flip-flops on ``fabric_clk``, with no asynchronous assertion and no test bypass.
Its outcomes differ from release 2.1's where this view differs, and the rule below is release 2.0.1's own.
Fabric edges are counted as in release 2.1: an access reaches the bridge two fabric edges after the edge that accepts its address phase, and the bridge decides on each fabric edge from then on until it passes the access to the core or ends it.

* The bus side's view of the core reset at a decision is ``core_rst_n`` as it was at the fabric edge two edges earlier. At the access's first decision that is the edge that accepted its address phase.
* The core side issues a reset token in every core reset as in release 2.1, on the second core edge of the reset or on the first if the core was not running. The bus side sees it through two fabric flip-flops and takes it on every fabric edge at which the view shows the core out of reset, so it also sees and takes the token of a core reset that no fabric edge meets.
* The core counts as running from the sixth core edge after ``core_rst_n`` rises, that is four core cycles after its reset synchronizer releases, and not before it has seen the taken token through four core flip-flops, until the first core edge at which the bridge sees a core reset again. The bus side sees the running level through one core flip-flop and two fabric flip-flops.
* The bus side passes an access to the core only while it sees the core running and has taken the last token that it sees.
* A fabric edge that comes close to a change of ``core_rst_n`` may see either value.

.. list-table::
   :header-rows: 1

   * - When
     - Outcome in release 2.0.1
   * - ``core_rst_n`` is low at the edge that accepts the address phase
     - ERROR at once, and the core never sees the access
   * - Otherwise, at each later decision while the access waits for the core to be seen running (and for the last access's handshake to end): ``core_rst_n`` was low at the fabric edge two edges earlier, or the bus side sees another token than at the access's first decision
     - ERROR, and the core never sees the access
   * - Passed to the core, and the core takes it while running
     - Served, with OKAY or with the register's ERROR
   * - Passed to the core, and the core sees it while not running (in a core reset, the four core cycles after it, or before the bus side has taken the reset's token)
     - ERROR, not applied
   * - Taken by the core, and a core reset comes before the registers respond
     - ERROR, not applied (but see ``ONU_CONFIG`` above)
   * - Answered by the core, and a core reset comes before the answer reaches the bus
     - The answer given, OKAY or ERROR

A core reset that no fabric edge meets is not seen by the view, but its token is. An access that has reached the bridge when the new token is seen ends with ERROR, and one that reaches it later waits until the token is taken and the core is seen running, and is then served.
The token changes two or three core edges after ``core_rst_n`` falls, and the bus side sees it two fabric edges later, so an access that arrives before then is passed to the core with the old token and declined.
At the rated clocks, with a fabric period of at least twice the core's, an access whose address phase is accepted on the second fabric edge after ``core_rst_n`` rises, or later, is therefore served if ``core_rst_n`` stays high until its response, and one accepted on the first such edge can end with ERROR, not applied.
With a faster fabric clock, an access accepted within three core cycles and two fabric cycles of the rise can end so.
An access whose address phase is accepted before a core reset falls is never served after that reset, as in release 2.1, if that reset holds ``core_rst_n`` low for at least one core cycle, as `Resets`_ asks, and falls at least four fabric cycles and five core cycles after the previous core reset's release.
A reset that falls sooner can come while the bus side's take of the previous token is still on its way to the core, and then issues no new token, which the view does not replace when no fabric edge meets the reset. A core reset shorter than one core cycle can also end before its token is due, and then issues none.
Every access ends exactly once, and the core sees it at most once, as in release 2.1, and the ``ONU_CONFIG`` exception above holds for release 2.0.1 too.
With the core running, and across fabric resets, release 2.0.1's bus port behaves cycle for cycle as release 2.0's and release 2.1's.

Release 2.0.1 differs from release 2.1 as follows:

* Release 2.1 ends with ERROR at once an access whose accepting edge comes less than two fabric edges after ``core_rst_n`` rises, or during a core reset of any length that falls between the edge before and the edge after. Release 2.0.1 does so only if ``core_rst_n`` is low at the accepting edge, and refuses a waiting access when its view or the token shows a core reset.
* An access waits in release 2.1 until the token is taken and the core is seen running, and in release 2.0.1 also until four core cycles after the core's reset synchronizer releases.
* A core reset falls on release 2.1's view at once, and on release 2.0.1's view two fabric edges after the first fabric edge that meets it, so an access that waits is refused later, and one that arrives during a short core reset can reach the core, which declines it.
* In test mode release 2.1's view follows the pin through its synchronizer's bypass; release 2.0.1's view has no bypass and keeps sampling the pin on ``fabric_clk``. Its two view flip-flops, the flip-flops of the token and the one that keeps the answer's error bit are outside the scan chains (integration notes, Release 2.0.1).

The power-up order of `Resets`_ holds for release 2.0.1 as for release 2.1, since its core side also clears its handshake only while the core is not running and no request is seen.

Erratum of releases 1.0, 1.1 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0, 1.1 and 2.0 the bus side has no view of the core reset of its own.
It sees the core as running only four core cycles after the core reset's synchronizer has released it and two fabric edges later, and until then it answers every access with ERROR.
An access whose address phase is accepted in the first few fabric cycles after ``core_rst_n`` rises can therefore end with ERROR at every ratio of the two clocks, and whether it does depends on where the two clocks' edges fall.
After raising ``core_rst_n``, wait at least eight core cycles and then three more fabric cycles before the first access that needs the core, or repeat an access that ends with ERROR.

A core reset also clears the core side's handshake while the bus side still holds its request, and a reset that ends before the bus side has seen it lets the core take the same access again after the release.
The directed bridge testbench shows these outcomes on release 2.0's bridge at every clock pair it runs (core 1.0 to 1.3 ns against fabric 4.8 to 5.3 ns, and 1.111 ns against 1.5 ns):

* a write that ends with ERROR has taken effect, once or twice;
* a write that ends with OKAY has taken effect twice, a ``CMD`` close is counted twice, and a repeated ``ONU_CONFIG`` write lands on ONU 0 of channel 0, because the reset has cleared ``ONU_SELECT``;
* a read ends with OKAY and the data of the second answer, or with ERROR after the core has answered it;
* an access that reaches the bridge while the core is in reset can still be passed to the core.

Release 2.0.1 removes these outcomes (`Release 2.0.1 and the AHB port`_). Software for releases 1.0, 1.1 and 2.0 must therefore assert ``core_rst_n`` only with no AHB access in flight, and, after a core reset that it did not start, rewrite the configuration of ONU 0 of channel 0 and treat the counters and the last write as unknown.

Meeting cases
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Requests of the same ONU on consecutive cycles
     - Merged in the order accepted, with no stall
   * - Requests of one ONU on several channels
     - Independent: each channel has its own table and bursts
   * - ``ONU_CONFIG`` write against a request of the same ONU
     - The order is free. A drain of the burst uses the configuration word written before the drain
   * - ``ONU_CONFIG`` read or write during the close hold
     - Waits for the end of the hold
   * - Request in the close cycle
     - Belongs to the closing frame
   * - Map store port: record write against map read
     - The write goes first; the map read waits one cycle
   * - Close request while the previous map is still streaming
     - Held and counted, and done when the channel is free
   * - Profile write during reciprocal computation, or without a commit
     - The channel keeps its whole previous set at the close
   * - Returned record against a new request
     - The returned record is merged first, during the close hold
   * - AHB access during a core reset
     - ERROR (see `Core reset and the AHB port`_)
   * - AHB address phase during a fabric reset
     - Remembered, ERROR after the release
