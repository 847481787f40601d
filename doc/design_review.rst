Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
Each row gives the failing case they showed, its severity, what the design does about it and the test or run that covers it.
Rows C1 to C6 are cases from a second reading of the plan, found by reasoning and not by a run.
Row E1 is a case of the release 1.0 drop rule, which release 1.1 changes.
Rows V1 to V14 are the cases that reviewers who had no part in release 2.0's plan found in it before its RTL; they saw the requirements and the plan (specification, Release 2.0).
Rows W1 to W10 are the cases that reviewers who had no part in release 2.1's plan found in it; they saw the requirements, the plan (specification, Release 2.1), its constraints and the reports of its first layout.
Rows X1 to X10 are the cases that a reviewer who had no part in release 2.1's bridge found in it; the reviewer saw the requirements, the interface and the change, and ran scratch benches of the bridge with the real bus port, register unit and reset synchronizers at core periods from 0.5 to 40 ns, a lock-step comparison of release 2.0's and 2.1's bridges, four-state power-up runs and the sign-off's crossing check on a trial layout.
Rows Y1 to Y10 are the cases that a reviewer who had no part in release 2.0.1's change found in it; the reviewer saw the requirements, the interface, the change and the logs of its first layout, and ran a scratch bench of the patched bridge with the real bus port and reset synchronizers at 14 clock pairs from 1.25 ns against 0.7 ns to 1.0 ns against 5.3 ns, with four-state power-up runs and mutants of the bridge.
Rows Z1 to Z6 are cases that the review of release 2.2's work order raised, and rows Z7 to Z22 the cases that a reviewer who had no part in release 2.2's plan found in it; the reviewer saw the requirements, the interface, the plan (specification, Release 2.2) and its first RTL, and ran the locked testbench with a counter on every clock gate and 22 planted enable faults in scratch copies. Rows Z23 and Z24 are the two control mutants that survive release 2.2's sign-off, and row Z25 the macro goal's miss on release 2.2 mended's first layout.
Rows F1 to F7 are faults of the signed-off releases found after their sign-off, by directed runs at the ports and by reasoning, with the mends and the checks that cover them.
Test names are the testbench's runs (see the testbench guide), the directed cases in tests/cases, and the runs of the descriptor store's unit testbench (tb/v2).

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
   * - V1
     - The walker's last descriptor stays at the queue's head after the walk. At the next close the walker would start from that stale head, reading the old tail in the wrong half of the map store before the new frame's first descriptor exists.
     - blocker
     - The close (``map_start``) empties both queues and drops a read in flight, and no fetch starts in that cycle.
     - Unit runs ``stale_head`` and ``full_close``; the release 1.1 testbench on release 2.0's RTL
   * - V2
     - With 128 descriptors a 7-bit fetch pointer wraps to 0, fetches descriptor 0 again and steals read cycles, and a read issued in the walk's last cycle lands after the next close.
     - blocker
     - The walker's fetch pointer has 8 bits and the reopen count 9 bits (0 to 2n), compared with the registered ``descriptor_count``; the close drops the read in flight.
     - Unit runs ``full_close`` and ``walker_stalled``; run ``full_maps``
   * - V3
     - A pass that steps, ends or reopens without a valid head skips the deferred reopen when n = 1 (the index already meets the end test in the pass's first cycle), loses index n - 1 whenever the walker holds the port, and spreads X from the unwritten queue after reset.
     - blocker
     - The pass index, its end, the reopen operation and the sum into R all require a valid head (``reopen_take``).
     - Unit runs ``one_deferred``, ``reopen_starved`` and ``reopen_gaps``; runs ``closes`` and ``core_reset`` with FOUR_STATE=1
   * - V4
     - A reopen fetcher that restarts at each pass, or runs while ``placement_done`` is high, leaves entries of frame F in the queue, so F's ONUs are reopened again in F + 1.
     - blocker
     - Exactly 2n fetches from the rise of ``placement_done``, cleared only by the close and reset, never restarted by the close sequencer.
     - Unit runs ``two_closes`` and ``random``
   * - V5
     - Both queues take the one read data bus; a queue that marks a read as in flight when it asks rather than when granted takes the walker's descriptor as its own.
     - major
     - A register of the granted reader selects which queue takes the read data.
     - Unit run ``reopen_starved``
   * - V6
     - With the walker skipping 125 descriptors back to back, the passes wait about 125 cycles, so the hold can exceed the interface's bound of about 800 cycles.
     - minor
     - The interface gives release 2.0's bound, now about 1,040 cycles from the sum of the hold's steps. Per transaction the function is release 1.1's; the hold's length is not.
     - Hold-length runs: 965 cycles in release 2.0 and 840 in release 1.1 on the same frame, whose deferred pass waits 125 cycles for the walker. The first of these runs failed the old bounds of about 930 and 800, and the interface and the specification were corrected
   * - V7
     - The register file's model returns X whenever a read address meets the write address with the write enable high, even without a write clock edge, so enables tied high behind gated clocks give X.
     - major
     - The read and write enables are driven by the signals that enable the clock gates. An assertion checks that no descriptor-store read meets a write of the same word.
     - Store assertion in every testbench run
   * - V8
     - Reading ahead on the next value of ``descriptor_count`` would read the word being written and get X.
     - minor
     - Reads use the registered count only; the word being written is taken by the forward.
     - Unit runs ``lockstep`` and ``sparse_writes``
   * - V9
     - With gated clocks the clock tree script that takes macro clock pins off the port nets finds none, so the gates can be placed anywhere and the macros clocked late, which costs setup from their read data and hold at their inputs.
     - blocker
     - Release 2.0's clock tree step finds each macro's clock gates by query, places them beside the macro's clock pins and stops on any other driver.
     - Release 2.0's clock tree log and the sign-off timing
   * - V10
     - About 210 descriptor-store inputs a channel are driven almost straight from placement's registers, so hold buffers could land inside the placement loop that sets the clock.
     - major
     - Release 2.0's flow repairs hold on the macro pin's own branch and checks the worst setup paths for hold buffers.
     - The hold-buffer report of release 2.0's sign-off run
   * - V11
     - The plan's die estimate divides routed cell area by 46%, while the floorplan step counts synthesized cells at scan size, taps and macros, so the outline would be far too large.
     - major
     - The outline is derived from the floorplan step's own figure on release 2.0's netlist.
     - Release 2.0's floorplan report
   * - V12
     - The gated macro power rests on access rates that the plan does not state, and the register file's Liberty has only a typical view.
     - minor
     - The results give each macro's power from the workload run, marked as resting on a typical-only model.
     - Release 2.0's sign-off power
   * - V13
     - With a clock gate for each clock pin, the model's collision test (which reads the write port's inputs at the read clock's edge) is exact only if both gated clocks rise together.
     - minor
     - Both gates take the same clock and enable pins are driven as V7 says, so both gated edges come from one clock edge; the store's assertion rules out the collision where it matters.
     - Store assertion; gate-level scan shift and reset checks
   * - V14
     - Spare flip-flops added after the clock tree, or with ``dont_touch``, are left unclocked or stop the tree builder, and spares caught by scan stitching change the chains.
     - major
     - Spares are added after global placement and before the tree, flip-flops on ``core_clk`` with tied data, outside the scan chains.
     - Release 2.0's sign-off structure, clocks, equivalence and LVS checks, and the scan shift check
   * - W1
     - The locked testbench's ``core_reset`` run reads ``ID`` at the first fabric edge after a core reset's release and requires OKAY, but the bridge answers ERROR until the core's running status has crossed to the fabric side, 10.6 to 16.7 ns after the release. At 1.111 ns the first of the run's three resets ends with ERROR, and the run then fails the sign-off's bench and gate-level checks and stops its coverage and mutant checks.
     - blocker
     - Release 2.0's RTL fails the same run at 1.25 ns with the fabric clock at 4.8 or 5.3 ns, so the dependence on the clock ratio is release 2.0's too, and the interface gives it as the erratum of releases 1.0 to 2.0 with the wait that avoids it. Release 2.1 has a bridge of its own that decides on its own view of the core reset and waits for the core's release (specification, Bridge around a core reset), and the run passes.
     - ``core_reset`` at 1.111 ns (sign-off bench and gatesim); ``make v21-bench``; the clock-ratio run
   * - W2
     - ``CTRL`` resets with the frame timer enabled and ``FRAME_CYCLES`` at 100,000, so at 900 MHz every frame after a core reset is 111.1 us until software writes the register again.
     - major
     - The interface requires the write of 112,500 after every core reset, and the write restarts the count.
     - ``make v21-frame``: its core-reset run reads 100,000 back after the reset, sees 111.1 us frames until the write and 125 us after it, and its run at the reset value fails the 125 us check
   * - W3
     - Counted once at the larger of Liberty and its scaled stated figure, release 2.1 draws 43.4 mW. A top grid planned at its share for 39.0 mW takes about 11% more drop, 1.67% for a top share of 1.5%, which with the block's 1.40% at 18 um exceeds 3%.
     - major
     - The integration notes give the 43.4 mW, the block's drop at 9, 18 and 36 um, and require the top's grid to be checked again before release 2.1 is placed.
     - ``signoff/dba2_900_feed_*.toml``, ``--only ir``
   * - W4
     - The top's side of the framer paths loses 90 ps (812 to 722 ps) and of the request paths 62 ps (562 to 500 ps), and the framer's ready cannot take a register without a skid buffer.
     - major
     - The integration notes list both losses and the new views, so the top times its side again.
     - Release 2.1's hand-off views and ``make v21-handoff-compare``
   * - W5
     - The hold-reserve report read setup slack only at the hold end, while the repair also judges the paths through the end's driver, and its search stopped at 5,000 ends a group.
     - minor
     - The report now reads the driver's paths too and fails when its search is cut off; the specification no longer claims that a higher reserve would refuse the ends.
     - ``make v21-hold-reserve``
   * - W6
     - The clock insertion that the integration notes give for the top is release 1.x's.
     - minor
     - The release 2.1 section gives its own insertion at SS, TT and FF, and its difference from release 2.0's.
     - ``make v21-port-clock``
   * - W7
     - The plan's leakage estimate took an SLVT cell at ten times an RVT cell; at SS it is about 40 times, so 3.5% of the cells give a third of the standard cells' leakage.
     - minor
     - The estimate is corrected, and the results give the leakage by threshold voltage (fill and decap cells included in each group).
     - ``make v21-leakage``
   * - W8
     - The routing gate kept release 2.0's floor of -12.5 ps, 1% of the old period, and release 2.1's design description named release 2.0's functional constraints.
     - minor
     - The floor is -11.1 ps, and the description names ``sdc/dba_func_900.sdc``.
     - Release 2.1's flow, rebuilt with the same final database
   * - W9
     - The room from the framer's ready to the map port's clock gate is about 331 ps, not 351, since the gate's clock arrives about 20 ps before the port registers' mean.
     - minor
     - The specification gives both; the routed path has +69.5 ps.
     - ``make v21-classes``
   * - W10
     - The plan recorded no results of the speed grade.
     - minor
     - The specification, runs record and README give release 2.1's results and what is open.
     - Runs 18 and 19
   * - X1
     - The bridge's new status stage for the core reset synchronizer (``u_status_sync`` bit 0) was stitched as the last flip-flop of scan chain 15, so it fed ``scan_out[15]`` as well as its second stage, and the sign-off's crossing check failed. The stitching kept off chain ends only the receivers of scan flip-flops of the other clock, and the synchronizer's cells are not scan flip-flops.
     - blocker
     - Release 2.1's stitching (``flow/v21/scan_stitch.tcl``) takes the senders from every register of each clock. Releases 1.0 to 2.0 keep their script.
     - Sign-off ``crossings`` of release 2.1
   * - X2
     - The claim that every cycle release 2.0's testbench sees stays as it is holds with the core running and across fabric resets (no mismatch in about 300,000 fabric edges of the lock-step comparison), but not around a core reset's assertion: an access in flight ends with the core side's answer, later than release 2.0's abandon, and one answered before the reset ends with that answer where release 2.0 gave ERROR.
     - major
     - Intended, since an answer given before a core reset must reach the bus for a write to take effect only when it ends with OKAY. The interface says where release 2.1's cycles differ from release 2.0's.
     - The directed bridge testbench (short core resets at each step of the handshake); release 2.0's testbench on release 2.1 (12 of 12 runs)
   * - X3
     - The core side's handshake clears only while the core is in reset and no request is seen, so a core reset at power-up that ends before the bus side's reset has cleared the request (or with the fabric clock stopped) leaves it unknown. In the four-state simulator the first access then never ends. Release 2.0 cleared it with the core reset alone.
     - major
     - The interface gives the power-up order: both resets with both clocks running, the core reset held until the fabric reset has been low over a fabric edge and then four more core cycles.
     - The four-state reset check (``reset_unknowns``) and the sign-off's gate-level runs from random starts, which follow that order
   * - X4
     - The core reset reaches the channel, the register unit and the bridge through a tree bounded at one core period, so they can take its assertion one edge apart, and an ``ONU_CONFIG`` write can reach the table although the bridge ends the access with ERROR at more places than the two edges the interface first named.
     - major
     - The interface now says that an ``ONU_CONFIG`` write ended with ERROR by a core reset may have been written and should be read back. Both units that write the table are release 2.0's.
     - The directed bridge testbench, which accepts a table write after ERROR only for ``ONU_CONFIG`` cut by a core reset
   * - X5
     - The interface said that the view of the core reset falls however short the pulse, but the reset cells have a minimum pulse width, and a runt pulse can reach one synchronizer of the core reset and miss the other.
     - minor
     - The interface asks for each reset to be held for a cycle of its own clock. The bridge still ends every access once if the synchronizers disagree, by reasoning: the view alone refuses new accesses, the core side alone declines or cuts the request. Not simulated, since the cell models take any pulse.
     - None
   * - X6
     - After a fabric reset the bus side waits for the core side's busy level before a new access, which reaches it in time only if the core clock is at least as fast as the fabric clock; at a core period of 10 ns against 5 ns an aborted read completed the next access with its old data. Release 2.0 behaves the same.
     - minor
     - The interface states the condition. It holds at 800 and 900 MHz against the 200 MHz fabric clock.
     - The locked testbench's ``fabric_reset`` run at every clock pair of the ratio run
   * - X7
     - Which flip-flops sample an asynchronous event: the view's assertion is sampled by ``core_out_of_reset`` alone, the core reset synchronizer's output by the status synchronizer's first stage, and on the core side by the handshake flip-flops, as by every core register.
     - minor
     - Every decision of the bus side reads ``core_out_of_reset``, which has a fabric cycle less its logic to settle, and each outcome of the core side's flip-flops at the reset's first edge ends the request with ERROR one edge later. The sign-off's crossing entry for the resets names it.
     - By reasoning; the sign-off does not judge reset-domain crossings
   * - X8
     - The path from ``core_rst_n`` through the view synchronizer's set pin to ``core_out_of_reset`` was not shown to be bounded.
     - minor
     - The pin's wires are bounded by the constraint of one core period (81 ps to the set pin at SS on run 21's layout), the set-to-output arc is one cell, and the release is timed as a fabric path (+4.68 ns). The assertion is asynchronous by design and sampled as X7 says.
     - Timing report of run 21's layout
   * - X9
     - The specification gave the wrong reason for the bridge's own error flag: the register unit's ``reg_error`` is held over a core reset.
     - minor
     - The specification now gives the reason, which is that the bridge itself answers ERROR for a declined or cut request.
     - None
   * - X10
     - The interface's fabric reset paragraphs fell under the heading of the earlier releases' erratum.
     - minor
     - The Resets section is reordered.
     - None
   * - Y1
     - After a core reset shorter than a fabric cycle that no fabric edge met, the bus side still holds the core running that it sampled before the reset and passes an access at once. With a fabric period of up to about 1.6 core periods the core sees the request before it runs again and declines it: 38 of 1,600 accesses accepted on the first or second fabric edge after the rise ended with ERROR at 1.25 ns against 1.25 ns, none at 1.7 ns and slower. The interface had promised service from the first edge at any ratio.
     - major
     - The interface gives release 2.0.1's rule: service from the first fabric edge holds with a fabric period of at least twice the core's, as at the rated clocks, and with a faster fabric clock an access accepted less than four core cycles less two fabric cycles after such a reset can end with ERROR, not applied. Every access still ends once. Holding the request through the four-cycle count instead would need a new spare-cell mapping of busy and acknowledge with the core reset.
     - ``make v201-first-edge``: release 2.0.1's first-edge testbench judges service from the first edge at seven pairs with a fabric period of at least twice the core's, and the window at six faster pairs, 52 of 52 runs passing in both simulators
   * - Y2
     - Release 2.0's scan patterns expect the old capture cones of the bridge's request, done, error, busy and acknowledge flip-flops and of the held-field clock gate, and ``bus_error`` now captures from a non-scan flip-flop, so they fail on release 2.0.1.
     - major
     - The integration notes (Release 2.0.1) ask for the patterns to be generated again from release 2.0.1's netlist with the three new flip-flops as non-scan cells. The project has no pattern generator of its own.
     - None; the scan shift check passes on every chain
   * - Y3
     - With the tester holding ``core_rst_n`` high, single-capture scan no longer reaches the view's flip-flops and branches, the refusal term, the answer bit's data cone or the tied input of ``_059980_``.
     - minor
     - The integration notes list the faults. They are the cost of building the fix from spares outside the chains.
     - None
   * - Y4
     - The first mapping took the constant of ``_059980_`` from a spare tie cell, which had no connection in release 2.0, so the sign-off's frozen check counted it as a cell added and the goal of 0 would fail.
     - blocker
     - The constant comes from the fabric reset synchronizer's tie-high cell, 5.9 um away.
     - Sign-off ``frozen`` and ``goals`` (runs 23 and 24)
   * - Y5
     - The moved clock pins' effect on the four leaves' other sinks was not reported.
     - minor
     - ``make v201-leaf-clock`` reports it: 1.9 ps later at SS on the fabric leaf that gained the first stage, 0.7 ps or less elsewhere. Worst setup and FF hold are release 2.0's; SS hold on one scan input of channel 0 lost 0.7 ps.
     - ``make v201-leaf-clock``; sign-off ``slack`` and ``clocks``
   * - Y6
     - Routing whole nets again lengthened ``acknowledge`` from 1.5 to 39.6 um and the core reset pin's buffered net from 16.4 to 41.0 um; antennas, LVS and DRC had not been run.
     - minor
     - The sign-off passed DRC, LVS, routing and electrical on the changed layout; the kit has no antenna rules. The lengths are within the paths' slack (at least +839.8 ps on the core paths through the new cells).
     - Sign-off ``drc``, ``lvs``, ``routing``, ``electrical``, ``slack``
   * - Y7
     - The committed bridge testbench judged release 2.0.1 by release 2.1's refusal rules, so release 2.0.1's own rules had no passing bench.
     - major
     - Release 2.0.1's bridge testbench (``tests/v201/bridge``) replaces the two rules by release 2.0.1's, written from the interface.
     - ``make v201-bridge``
   * - Y8
     - ``core_rst_n`` now also enters flip-flops on ``fabric_clk``, so the views give it a setup arc against the fabric clock, which the top could take as a synchronous input.
     - minor
     - The integration notes say that the pin is asynchronous to both clocks.
     - None
   * - Y9
     - In the four-state simulator a core reset that ends before the fabric side's first reset edge leaves busy and acknowledge unknown, and every access then hangs.
     - minor
     - The interface's power-up order, which release 2.0.1 keeps from release 2.1, rules this out; two-state runs from 600 random starts, with a one-cycle core reset and a late fabric clock, found no hang and no phantom request.
     - The reviewer's scratch runs; the sign-off's gate-level runs from random starts
   * - Y10
     - The interface's release 2.0.1 text had four faults: a refusal rule that left out the refusal while waiting, a setup-time condition that left out the pin's and the clock tree's delay, "a fabric edge" where the first is meant, and a pointer to an integration notes section that did not exist and named two of the three new flip-flops.
     - minor
     - Reworded, and the integration notes have their Release 2.0.1 section.
     - None
   * - Z1
     - The old split counted the twelve macros' 1.55 mW of Liberty leakage as the standard cells', so a bound fixed before the baseline was settled could pass with no change.
     - blocker
     - The baseline is the sign-off's ``power_mw - macro_power_mw`` on release 2.0's final layout, 7.007 mW, whose leakage part is 0.258 mW; the bound of 5.956 mW is set from it, and the runs record's table is corrected.
     - ``checks/v22/power_breakdown.py`` on release 2.0's sign-off run, whose sums match the run's figures; goal ``standard_cell_power_mw``
   * - Z2
     - A goal on ``power_mw`` alone passes when a macro saving stands in for missed cell savings.
     - major
     - The cell goal is on ``power_mw - macro_power_mw``, and the macros' Liberty power (``macro_power_mw`` less the stated 32.0 mW) has a goal of its own at release 2.0's 4.3353 mW.
     - Goals ``standard_cell_power_mw`` and ``macro_liberty_power_mw`` of ``signoff/dba2_low_power.toml``
   * - Z3
     - Own scripts must not measure what the sign-off measures (drop, clock latency and skew, pins and outline, the locked testbench), and the locked power corner is SS alone.
     - major
     - The project's scripts only split the sign-off's own per-instance file and compare the port registers' mean arrival with release 2.0's, which no sign-off figure gives. Drop, skew, pins, outline and the testbench are the sign-off's, and every power figure is at SS.
     - Sign-off checks ``ir``, ``clocks``, ``frozen``, ``bench``; ``make v22-port-clock``
   * - Z4
     - The workload is a third AHB set-up with 1,024-cycle frames, so idle and close-phase savings weigh more than in service.
     - major
     - The traffic window starts the same power check at the end of the set-up, and both tables stand side by side. The product's 100,000-cycle frames hold at most 128 requests a channel, so its gates stay closed longer than the workload's.
     - ``make v22-power-windows``, ``make v22-power-tables``
   * - Z5
     - Six configurations fit 300 minutes only with the non-sign-off regressions out of ``make signoff`` and never three sign-off runs at once.
     - major
     - ``make signoff`` keeps the sign-off runs and the checks that the specification names for them; the bridge, clock-ratio and trace runs and the drop at other feed spacings are targets of their own, and release 2.2 runs after release 2.1 in the second lane.
     - A release run of ``make signoff SIGNOFF_ARGS=--release``, not yet made
   * - Z6
     - A tree rebuilt for power moves the port registers' clock arrival, which the top has timed against.
     - blocker
     - The flow sizes or delays each clock's root until the port registers' estimated arrival matches release 2.0's, with the estimate's offset from the routed arrival measured on release 2.0's and release 2.2's layouts.
     - ``make v22-port-clock``, at SS and FF against release 2.0's final layout
   * - Z7
     - The enable terms ``credit`` and ``reopen_index != 0`` of merge's close gate, ``credit`` of recost's control gate and ``walk_returned`` of the walk gate can never decide a load, so planted faults that drop them pass every run.
     - minor
     - Kept, since each enable is the OR of the loads as the RTL writes them and does not rest on invariants across units. A mutant on these terms changes no register.
     - Sign-off ``mutants``; listed as redundant here
   * - Z8
     - The four-state simulator carries on after an RTL assertion fails, so a run that prints an assertion error still ends with BENCH PASS.
     - blocker
     - ``checks/v22/bench_logs.py`` fails any run whose log holds an error line, in both simulators.
     - ``make v22-bench``, ``make v22-bench-four-state``, ``make v22-bench-logs-bad``
   * - Z9
     - A gate that lost its reset term passes the locked testbench where nothing loads during the reset: the divider gate keeps the old reciprocal after a core reset with no division running, the ingress gate keeps the accepted count, merge's close gate keeps the active limits.
     - major
     - Every gate whose registers have a reset takes the reset in its enable, and the assertions compare the gated registers with copies on the free clock. A directed testbench resets the core twice with the units idle, once after set-up and once mid-frame with every register and counter away from its reset value, and checks every register, counter, port and the next maps. It fails on each of 15 copies that lack one gate's reset term, in both simulators, 10 of which the RTL assertions do not see (the five single-register gates, guard, code, counters, the profile set and the map port). Six gates' reset terms cannot show at the ports (``tests/v22/gate_reset``, Gates).
     - ``make gate-reset`` (765 checks pass in both simulators); ``make gate-reset-bad`` (32 of 32: the real tree without the RTL checks, and 15 faults in two simulators)
   * - Z10
     - The ingress and placement assertions restated the gate's enable, so they could never fire on a load that the enable lacks.
     - major
     - Both now compare the gated registers with copies on the free clock.
     - ``make v22-bench`` in both simulators
   * - Z11
     - The root delay stopped silently, moved in steps wider than the 5 ps band, looked at SS alone, and the arrival check passed with one corner's report.
     - major
     - The root buffer is sized first and the added buffers only where the shortfall exceeds half a buffer's delay; the check needs the SS and FF reports and fails outside the band.
     - ``make v22-port-clock``; ``make v22-check-faults`` (planted shift)
   * - Z12
     - The macro goal allows 0.1 uW above release 2.0's figure, so a change in the idle inputs of the macros could fail it.
     - minor
     - Kept as the requirement sets it; release 2.2 keeps every macro access of release 2.1.
     - Goal ``macro_liberty_power_mw``
   * - Z13
     - The flow times and repairs hold at SS and FF only, not at TT.
     - minor
     - As in releases 2.0 and 2.1; the sign-off times hold at SS, TT and FF.
     - Sign-off ``slack``
   * - Z14
     - The ingress gate's enable takes ``req_valid`` from the port (562 ps budget), and the map port gate ``map_ready`` (812 ps).
     - major
     - Gate enables are timed as clock gating checks against the gate's early clock.
     - Sign-off ``slack`` at SS in both modes
   * - Z15
     - A core reset asserts ``rst_n`` asynchronously into about 60 more gate enables, and ``scan_en`` reaches every gate's test enable.
     - minor
     - The gate latches its enable while the clock is low, so a change of enable gives no glitch; one near the falling edge can at worst give the registers behind it one more edge while the reset holds them, and the reset synchronizer keeps the reset for more cycles than that. ``scan_en`` changes with the clocks stopped, as the integration notes say.
     - Locked testbench ``core_reset``; sign-off ``crossings``
   * - Z16
     - Scan shift and capture through the new gates: capture with ``scan_en`` low uses the functional enables, and a gate stuck open is not seen where the registers keep their own load logic.
     - major
     - Every gate's test enable is ``scan_en``, so shift clocks every register. Test patterns are not generated, and the coverage lost to stuck-open gates is not counted.
     - Scan shift simulation through every chain on the final netlist (``make v22-checks``); open: patterns
   * - Z17
     - Hold and skew across gates at FF and TT, with most registers behind a gate.
     - major
     - Hold is repaired with the tree built and checked at every corner.
     - Sign-off ``slack`` at SS, TT and FF in both modes
   * - Z18
     - The port register sets differ between the releases, since release 2.2's request and map registers stand behind gates.
     - minor
     - The same script finds them on both layouts from the same constraints, 649 core and 85 fabric registers in each.
     - ``make v22-port-clock``
   * - Z19
     - Mutants that widen an enable change no register, so the bench cannot see them.
     - minor
     - The sign-off's mutant check judges them. Its two survivors are rows Z23 and Z24.
     - Sign-off ``mutants``
   * - Z20
     - The trace comparison sees map beats only on transfers, read data only at the end of a read, runs in the two-state simulator and compares nothing inside the block.
     - minor
     - As required, data are compared on transfers only; the locked testbench's own checks and the RTL assertions cover the rest.
     - ``make v22-trace``; listed in the README
   * - Z21
     - Synthesis or layout could clone or merge clock gates, so the enables proven would differ from the RTL's.
     - minor
     - The tree builder is not allowed to copy clock gates, and equivalence proves the final netlist.
     - Sign-off ``equiv`` and ``rtl``
   * - Z22
     - The 78 spare flip-flops stay on the free clock and keep the full-rate trunk reaching the whole die.
     - minor
     - Kept, so that release 2.2 can take metal-only changes as release 2.0 does; they draw about 0.06 mW of register power.
     - Power tables (spare cells row)
   * - Z23
     - The sign-off's mutant 102 holds the enable of channel 1's merge S2 clock gate (``u_s2_gate``, ``s1_valid || !rst_n`` in ``rtl/v22/dba_merge.sv``) open, so the S2 registers load in every cycle; no port changes, so the locked testbench passes it.
     - minor
     - The mutant costs clock power only. A check bound into every ``dba_merge`` requires the S2 registers to change, and the S2 clock to pulse, only on edges with an S1 operation, a core reset or scan; it passes on the RTL and fails the mutant in 12 of 12 runs of the locked testbench. The sign-off still counts the mutant as a survivor, since its testbench sees the ports alone.
     - ``make v22-mutants``
   * - Z24
     - The sign-off's mutant 108 sets the ``!s2_record`` term of channel 1's ``drain_done`` to 1.
     - minor
     - Equivalent: the drain is entered only with the skid empty, S1 takes only drains during it and a reset clears the state and ``s2_valid``, so S2 never holds a record in ``CLOSE_DRAIN`` and the term never decides. The RTL assertion for it never fires, and the mutant's ports and ``drain_done`` equal the RTL's cycle by cycle in 12 of 12 runs. No formal proof was run.
     - ``make v22-mutants``
   * - Z25
     - The macros' Liberty power counts the switching of the nets that their outputs drive, so a new layout with the same macro accesses can fail the macro goal: release 2.2 mended's first layout (run 35) came to 4.33541 mW against 4.3354, its macros' internal power equal to release 2.0's, with channel 0's map-store readers placed about 35 um off the macro's pins.
     - minor
     - Global placement weights the 768 nets of the macros' outputs at 2 (specification, Macro output nets); the 624 of them that have loads route in 8,616 um against 16,627 um on release 2.0 mended's (``make v22-macro-nets``) and 16,278 um on run 35's layout (the same report on that layout's build), and the port clock roots are sized as a pair so that the port registers stay within 5 ps of release 2.0's.
     - Goal ``macro_liberty_power_mw`` (run 39); ``make v22-port-clock``
   * - F1
     - In releases 2.0.1, 2.1 and 2.2 a core reset that falls after the edge whose view of the core reset the bus side's decision reads, and ends before the request has crossed into the core, lets the core serve that request after the reset with ``ONU_SELECT`` cleared, so an ``ONU_CONFIG`` write lands on ONU 0 of channel 0 with OKAY.
     - critical
     - The core side issues a reset token in every core reset and counts as running only once the bus side has taken it; the taken token returns through four flip-flops, one more than the request, so a request raised before the take reaches a core that declines it (specification, Bridge around a core reset). Release 2.0.1's waiting access also ends with ERROR when it sees a new token, since its view misses a reset that no fabric edge meets.
     - ``make core-reset-access`` (21,280 scenarios a release, failing on the old bridges), ``make core-reset-access-bad``; bridge testbenches' ``after_reset`` check
   * - F2
     - In every release, an IDLE or BUSY to the block whose data phase the fabric reset holds open, or another subordinate's wait states across the reset, are owed an ERROR after the release, which the block plays out with or without its first cycle.
     - major
     - The port owes the ERROR only to a NONSEQ or SEQ transfer to the block in its data phase, which a flip-flop that the fabric reset does not clear keeps at every edge with ``ahb_hready`` high.
     - ``make fabric-reset`` (2,086 cases a release), ``make fabric-reset-bad``
   * - F3
     - A new layout of release 2.0 with the mend moves the port registers' clock arrival by about 15 ps against the views that the top and releases 2.1 and 2.2 were timed to.
     - major
     - Release 2.0 takes the mend as a metal-only change on four spare cells of its signed-off layout; its fabric port registers move by 0.3 ps.
     - Sign-off ``frozen`` and ``equiv`` of ``signoff/dba2.toml``; ``make v22-port-clock``
   * - F4
     - In release 2.0.1 a core reset that falls while the bus side's take of the previous token is still on its way to the core issues no new token, and the view misses it if no fabric edge meets it, so a waiting access can be served after it.
     - major
     - Not mended: a spare-cell change cannot carry a wider token. The interface states the condition, a core reset at least four fabric cycles and five core cycles after the previous release; release 2.1's view sees every such reset.
     - Release 2.0.1's bridge testbench (``after_reset`` where the condition holds); listed in the README
   * - F5
     - Release 2.0.1's token is one core edge later than release 2.1's, so a core reset pulse shorter than one core cycle can give no token, and an access accepted on the first fabric edge after a short reset can reach the core with the old token and be declined.
     - minor
     - The interface asks for a core reset of at least one core cycle, and states that release 2.0.1 serves from the second fabric edge after the release at the rated clocks, where its first-edge service before the token was from the first.
     - First-edge and bridge testbenches of release 2.0.1
   * - F6
     - A fabric reset that overlaps a core reset clears the taken token; if the core's new token has the cleared value, the core counts as running without a take.
     - minor
     - The bus side is then out of reset on both views and has no request outstanding, so the only effect is a pass one fabric edge earlier than the rule gives, which the interface states.
     - Bridge testbench run ``fabric_reset`` at 1.111 and 5.0 ns
   * - F7
     - The first allocation structure comes later than 16 cycles after the close when more than about three two-pass bursts are drained ahead of the first placed one: 18 cycles with four, 264 with 127.
     - major
     - A listed miss of the target: every burst ahead takes its recost passes after the close, one a cycle, since its cost depends on the profile set and ``frame_end`` that the close loads. The interface and the specification give the bound as 10 + S + (Q - 1) + P cycles.
     - ``make close-bound`` on every release, with its planted value
