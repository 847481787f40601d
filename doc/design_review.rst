Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
Each row gives the failing case they showed, its severity, what the design does about it and the test or run that covers it.
Rows C1 to C6 are cases from a second reading of the plan, found by reasoning and not by a run.
Row E1 is a case of the release 1.0 drop rule, which release 1.1 changes.
Test names are the testbench's runs (see the testbench guide) and the directed cases in tests/cases.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A one-bit frame tag in the table lets an ONU that was active in frame F, silent in F + 1 and active in F + 2 look open, so its grant is never drained. After power-up about half the entries look open.
     - blocker
     - No tag in the table. A 128-bit open vector per channel in flip-flops, cleared by the drain token and by reset, decides whether the state word means anything.
     - Case ``alternate``; gate-level runs from random starts
   * - R2
     - With two requests in the skid buffer at the close and the walker starved by new record writes, the first structure leaves about 135 cycles after the close.
     - blocker
     - Ingress is held until the last burst is placed and the reopens are done, so the walker's first reads find the port free. The budget is 13 cycles.
     - Run ``closes`` (requests held valid across every close), ``FIGURE close_latency_cycles`` in every run
   * - R3
     - Deferred bursts rejoin behind new bursts and can starve.
     - blocker
     - Reopens at the end of the drain put the deferred ONUs first in the next frame's drain order, with their slots reserved.
     - Case ``overfill``
   * - R4
     - A merged burst longer than a frame was dropped although each request fitted, and the 17-bit burst words could wrap.
     - blocker
     - ``burst_words_max``: a request that would exceed it is carried into the next frame. In release 1.0 only a single record costing more than the frame is dropped (see E1).
     - Case ``maxgrant``
   * - R5
     - With synchronous resets, a port handshake completes in the cycle the reset asserts; cleared read data ends an AHB read with OKAY; a short core reset can leave the bus waiting.
     - blocker
     - Port handshakes are gated by the synchronizer output, which asserts at once. Only request and acknowledge of the bridge are reset. The core serves a request it finds after its reset, and the bus side answers ERROR while the core is in reset.
     - Runs ``core_reset`` and ``fabric_reset``
   * - R6
     - With ``last`` on a real structure, the first structure waits for the last placement.
     - blocker
     - Each map ends with a separate end beat with the count. The first beat carries ``first``.
     - Run ``closes`` on frames with many deferred and dropped bursts; framing checks in the scoreboard
   * - R7
     - The stored state was counted at 12,000 flip-flops against 17,400 in the queues alone, so the outline was about 21% small.
     - major
     - Recounted to about 21,000 flip-flops and 60,000 cells. The lane count is set at the first synthesis, and the outline follows the count.
     - First synthesis cell count in the runs table
   * - R8
     - A close during the reciprocal's computation activates a new K with the old reciprocal, so bursts are costed short and overlap.
     - major
     - The profile set loads at a close only as a whole, only when committed and with no reciprocal busy (see C4).
     - Case ``reciprocal``, run ``ahb``
   * - R9
     - A two-cycle walker loop sends one structure every two cycles.
     - minor
     - The record's previous-slot field selects the next address in the same cycle.
     - Run ``stalls`` (walk rate with the framer ready)
   * - R10
     - With nothing above M7, supply fed only at the strap ends gives a lateral drop that the block analysis never shows.
     - major
     - No change. The block is analysed with its M7 straps as supply pins, which is the block-level convention. The integration notes state that the top must feed every M7 strap along its length.
     - Sign-off static IR; integration notes, Power
   * - R11
     - The AHB budget is effectively 2.35 ns after the 150 ps uncertainty.
     - minor
     - No change. The budget is the SDC's input and output delay, and the uncertainty applies on top, as for every port.
     - Sign-off sdc and slack on the AHB ports
   * - C1
     - A carried record in a burst's list reaches merge before its ONU is reopened, so its grant is lost, or the walker stalls behind it and misses the 16-cycle bound.
     - major
     - Carried records stay out of the burst's list. They return after the hold, in a separate pass in slot order, after every reopen.
     - Case ``carried_order``
   * - C2
     - Reopening in drain order lets an ONU with carried records stand ahead of a deferred burst every frame, so the deferred burst starves.
     - major
     - Deferred bursts are reopened first, then the bursts with carried records.
     - Case ``carried_order``
   * - C3
     - Carried records returning newest first let an ONU's oldest grant be carried for ever.
     - major
     - Returned records merge in slot order, which is acceptance order, at the end of the close hold and ahead of every new request.
     - Case ``carried_order``
   * - C4
     - A close during the reciprocal computation mixes the new FEC enable with the old K and P.
     - major
     - A commit command for the pending set. At a close the whole set loads only when committed and with no reciprocal busy.
     - Case ``reciprocal``
   * - C5
     - After a fabric reset the acknowledge of an abandoned access completes the next one.
     - major
     - The bus side starts no access until the core side's busy level and acknowledge are both seen low. Held fields are never reset.
     - Run ``fabric_reset``
   * - C6
     - An address phase accepted while the fabric side is in reset is lost and later answered with OKAY.
     - major
     - A flip-flop outside the fabric reset captures it, and it is answered with ERROR after the release.
     - Run ``fabric_reset``
   * - E1
     - The costliest profile is chosen per ONU while ``burst_words_max`` is set per channel, so one ONU with a long preamble or FEC can make a burst of several records that costs more than ``frame_end``. Release 1.0 defers it in every frame, its records return each frame, and the channel accepts only ``128 - R`` requests while the setting stands.
     - major
     - Release 1.1 drops every burst whose cost alone exceeds ``frame_end`` and counts it once in ``DROPPED``; its carried records still return. It is a metal-only ECO on the release 1.0 layout.
     - Cases ``drop_records``, ``drop_carried``, ``drop_late`` and ``maxgrant``, and run ``closes``, of the release 1.1 testbench
