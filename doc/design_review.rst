=============================
Event scheduler design review
=============================

The architecture was reviewed before design work by working concrete cases
through it, and each fault found was fixed in the architecture. A second
review worked six more cases through the revised design (rows a to f). Rows g
to k are the faults found while the RTL was built, rows l and m those found
in the first layout of the top, and row n the one found in its static IR
drop. The revision that moved the enqueue slots into the partitions was
reviewed in the same way: rows 20 to 26 are the faults found in the revised
plan, and rows o to t those found when the revised specification was worked
through once more. Rows v to z are the faults found in release 1.0, and rows
aa to ad those found in the design that followed it. Each row gives the failing case, its severity, the fix or the reason
for none, the testbench run, assertion or project check that covers it, and where the fix stands (in the
design as built, in the testbench, a rule for the DPU or its software,
accepted without a fix, or open). The table records no results of the runs.
The testbench runs are described in the specification (*Event scheduler
specification*, section Verification figures).

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 17 10

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - 1
     - A queue sits at its limit, and the releases that would lower its count,
       with a config write that would raise the limit, wait at ingress behind
       a new event for that queue. Nothing moves again.
     - serious
     - Releases, the release halves of forwards and config packets take their
       own paths at ingress and never wait behind enqueues.
     - run ``deadlock``
     - in the design
   * - 2
     - Releases share the partition's one transfer per cycle. Rated traffic
       needs 3.57 G transfers/s, so enqueues stop near 2.38 G/s.
     - serious
     - A separate release lane carries one release per partition per cycle.
     - run ``capacity``
     - in the design
   * - 3
     - A forward names only its new queue, so the source queue's count never
       falls and a first stage closes after as many frames as its limit.
     - serious
     - A queue's count is the events in its ring. Events held by consumers
       count against their windows.
     - run ``limits``
     - in the design
   * - 4
     - The enqueue half of a forward arriving after its release half is
       released again (window underflow, flow count wrapping) or credited (a
       pool growing by one).
     - serious
     - Forwards are split at ingress. Op new is credited, op forward is not,
       and an enqueue never carries a release.
     - scoreboard assertion that pools and windows are conserved at the end
       of every run
     - in the design
   * - 5
     - Sixteen atomic queues dispatching every cycle leave the flow table no
       slot for releases, and its release queue overflows with no way to
       refuse one. Lost releases leave flows pinned.
     - serious
     - The release lane is credit controlled, and decrements take the table
       once four of the eight queue entries are used. Rated traffic uses two
       table cycles in three.
     - run ``atomic``
     - in the design
   * - 6
     - The flow-table macro is never cleared. After power-up or a
       checkerboard run, random bytes pin flows to random consumers with
       counts that wrap.
     - serious
     - The table is written to zero after every core reset and every MBIST
       run, with ``prod_ready`` low until that is done.
     - four-state reset simulation, run ``mbist``
     - in the design
   * - 7
     - New-event room ignores ring space, so a limit above the ring depth
       lets an event overwrite a ring.
     - moderate
     - The limit is clamped to the ring depth, and both room bits count the
       enqueues in flight.
     - run ``limits``
     - in the design
   * - 8
     - The TAP and the reset synchronizers need asynchronous resets, which no
       ASAP7 scan flop has.
     - moderate
     - These flops are ``DFFASRHQNx1`` behind a scan mux, with their resets
       inactive in shift.
     - scan shift simulation, four-state reset simulation with ``tck``
       stopped
     - in the design
   * - 9
     - A start bit held high reruns MBIST after a core reset, while
       ``prod_ready`` rises with the macros on the test side. MBIST entered in
       mid-traffic corrupts live queues.
     - moderate
     - A controller starts on a rising edge only. ``prod_ready`` is low and the
       event state is cleared while any controller runs.
     - runs ``resets`` and ``mbist``
     - in the design
   * - 10
     - ``tdo`` changes on the falling edge, so a 2.5 ns output delay at the
       5 ns scan clock leaves no time in shift and capture.
     - moderate
     - TAP pins are budgeted at 40% of the ``tck`` period, 8 ns at 50 MHz and
       2 ns in the scan modes.
     - sign-off timing (shift, capture)
     - in the design
   * - 11
     - With a window of 32 the 5-bit flow count wraps and unpins a flow that
       still has 32 events out.
     - moderate
     - Windows are at most 31, and a bind that finds a count of 31 waits.
     - run ``atomic``
     - in the design
   * - 12
     - The consumer of a pinned flow is known five cycles after the pick, so
       one pinned flow fills the dispatch buffer and blocks the partition.
     - serious
     - A two-entry output queue per consumer, an eight-entry hold buffer, and
       no pick from a queue that has a held event.
     - run ``atomic``
     - in the design
   * - 13
     - The ring bypass covers only an empty queue. An event written in the
       cycle its slot is read dispatches a stale word, and the event is lost.
     - serious
     - No read is issued before the write of its slot, and the wrapper
       returns the written word for a read of a word written in the same
       cycle, on the rings and on the ingress macros.
     - run ``bypass``
     - in the design
   * - 14
     - A two-entry consumer buffer behind a registered room bit overflows when
       a consumer stalls, or starves the port under a safe rule.
     - serious
     - The top grants consumer ports, counting grants in flight against its
       own buffer, and the partition sends only after a grant.
     - run ``egress``
     - in the design
   * - 15
     - One head register per ingress queue lets a port deliver one event
       every two cycles to one group, below a 400GbE port at minimum frames
       into a single group.
     - moderate
     - None. A second head register per virtual queue would double the
       largest flop group of the top. The interface states the per-group rate
       of a port.
     - run ``limits``
     - accepted
   * - 16
     - The eight ingress macros need 224 um in one column, and the die was
       208 um tall.
     - serious
     - Partitions of about 70 x 106 um give a die of about 176 x 248 um.
     - floorplan check in CI
     - in the design
   * - 17
     - Random traffic reaches 0.955 to 0.991 of capacity in a model, below the
       99.94% that 3.57 G events/s needs.
     - serious
     - Capacity is measured on saturated traffic whose targets rotate over the
       groups. Random traffic is reported as its own figure.
     - runs ``capacity`` and ``workload``
     - in the testbench
   * - 18
     - The top's named flops alone (4,152) take 93% of the cell area planned
       for all 16,000 top cells.
     - moderate
     - The top's area is derived from its flop count.
     - first synthesis and placement of the top
     - open
   * - 19
     - About 4,000 macro inputs need hold buffers at the fast corner (58 ps
       against 50 ps in the model), which the estimate left out.
     - moderate
     - The buffers are counted in the cell estimate, with room left beside
       the macro pins.
     - placed and routed timing at the fast corner
     - open
   * - a
     - A full event queue holds ``prod_ready`` low, so releases wait at the
       producer port and the scheduler hangs.
     - serious
     - Each path has its own room bit. A release needs only release room, and
       a transfer without room is dropped and counted.
     - run ``deadlock``
     - in the design
   * - b
     - Forwards wait behind blocked new events in the same virtual output
       queue.
     - serious
     - Each port has a forward virtual queue per group with its own head
       register, and forwards beat new events.
     - run ``deadlock``
     - in the design
   * - c
     - An atomic event waiting in the hold buffer has not raised its flow's
       count, so the next event of the flow binds to another consumer.
     - serious
     - The bind raises the count before the event can be held.
     - run ``atomic``
     - in the design
   * - d
     - A late release of an event dispatched before a reset lowers the count
       of an event dispatched after it.
     - moderate
     - Interface rule. The DPU discards events dispatched before a core reset
       or an MBIST run and sends no release for them. Counts saturate at zero,
       with no promise.
     - interface rule, no test beyond run ``resets``
     - interface rule
   * - e
     - A forward frees its atomic flow before its enqueue half is written, so
       a later event of the flow passes it.
     - serious
     - The release half of a forward leaves the flow count alone, and the
       enqueue half lowers it once written into its new ring.
     - run ``atomic``
     - in the design
   * - f
     - A queue with an inflight limit below ``ROOM_LAG`` never shows free
       room and never accepts a new event.
     - serious
     - A "room for one" bit per queue with a short history of grants. The
       revision replaced both with an exact check in the partition, where a
       queue with limit 2 accepts two events in consecutive cycles.
     - run ``limits``
     - in the design, replaced by the revision
   * - g
     - A consumer output buffer of two entries at the top, against the grant
       loop of six cycles that the design then had, caps a consumer port at
       two events in six cycles, below the half event per cycle of the
       capacity target.
     - serious
     - ``EGRESS_DEPTH`` is 4. The partition uses ``out_grant`` at its pin and
       the top counts a departure in its own cycle, so the loop takes four
       cycles and a port can take one event per cycle.
     - run ``capacity``
     - in the design
   * - h
     - A separable enqueue allocator, in which each partition picks a
       producer and each producer then accepts one partition, loses the
       grant of a partition whose pick went to another partition, although
       a free producer had a candidate for it.
     - serious
     - A maximal matching. Partitions take producers one after another from
       a first partition that rotates every cycle, each the first free
       producer it has a candidate from.
     - run ``capacity``
     - in the design
   * - i
     - An atomic queue that receives forwards of the flows it shares with
       its feeders deadlocks. Its events of such a flow can go only to the
       pinned consumer, whose window is full of feeder events that wait to
       forward into the same queue.
     - serious
     - Configuration rule. A queue that receives forwards is parallel and has
       a higher priority than every queue that forwards into it.
     - runs ``deadlock`` and ``atomic``
     - configuration rule
   * - j
     - A fresh atomic flow that finds no consumer with room is pinned to the
       least-loaded consumer, possibly one whose window is 0, and its events
       never drain.
     - serious
     - A fresh flow binds only to a consumer with window room and
       output-queue space. Otherwise its event waits unbound in the hold
       buffer and retries the flow table.
     - run ``atomic``
     - in the design
   * - k
     - On a core reset the top reset its copy of a partition's start bit to
       0, so a start bit left high gave the partition a false rising edge,
       and the top took a test as running from the start level. With start
       bits left high, ``prod_ready`` stayed low after the core reset.
     - serious
     - A partition's start pin is low through a core reset and rises only on
       a start edge that the top sees after the reset, so a start bit left
       high gives no edge. A partition test counts as running from that edge
       to the partition's done edge (row w).
     - run ``mbist``
     - in the design
   * - l
     - In scan capture every input is timed against the clock pin with a least
       delay of 0 ns, so a path from ``prod_event`` to its first register
       needs the top's clock latency (about 250 ps at the fast corner) of
       delay. In func the same input has 500 ps after the registers' mean
       clock arrival, about 470 ps of path at the slow corner. With the 5%
       derates on both sides, padding cells are about twice as slow at the
       slow corner as at the fast one, the clock tree only 1.3 to 1.7 times,
       so the padding that closes fast-corner hold overruns the functional
       budget.
     - serious
     - ``prod_valid``, ``prod_event`` and ``cons_ready`` go into plain
       registers with no logic in front, and every decision on them is made
       a cycle later with the ports' behaviour unchanged. That leaves only
       the port buffer and padding on these paths, but at a register with
       243 ps of clock at the fast corner the padding that closes hold still
       takes more slow-corner time than the functional budget leaves. A
       clock tree of under about 150 ps at the fast corner, or event ports
       timed against the fabric's registers in capture, would close it. The
       revised limits count the event ports from the registers' mean clock
       arrival in shift and capture as in func, since the fabric's registers
       run on the same balanced clock there, and the constraints follow.
     - sign-off mode ``capture``; runs R09 to R11, R16 (no event port among
       the hold misses); in R20 the sign-off's ``sdc`` items read the event
       ports against the pin edge in shift and capture, since the locked
       limits' entry for them sets no ``against`` (a pending row)
     - in the design
   * - m
     - Synthesis mapped the reset synchronizer's test-mode select to one
       complex gate with a consensus term, so that in func the reset pin
       reached 1,769 registers directly, past the synchronizer.
     - serious
     - The select is built of two kit cells inside the wrapper and kept as
       built through layout.
     - sign-off check ``crossings``; run R10
     - in the design
   * - n
     - The 28 register files were clocked on every cycle, and their model
       takes 1.345 pJ on each edge of each clock pin: 4.8 mW a macro, 250 of
       the block's 268 mW at the workload with the 3 mW that each counts
       while active. The top's static drop was 2.80% (VDD) and 2.94% (VSS)
       against its 1.8%, worst beside the ingress register files, which the
       workload reads and writes on about 3% of cycles.
     - serious
     - Each wrapper gates the macro's read and write clock pins with clock
       gates enabled by its registered read and write enables, with the test
       enable on ``scan_en``; the macro's behaviour is unchanged, since it
       does nothing on an edge whose enable is low.
     - sign-off checks ``power``, ``ir`` and ``rtl``; runs ``mbist`` and
       ``workload``; run R14
     - in the design
   * - 20
     - With ``prod_ready`` low while any path is full, a port whose new-event
       queue fills behind a queue at a limit of 2 refuses the release that
       would free the window, and the block hangs.
     - serious
     - Per-path registered room bits to the producer, and ``prod_ready``
       depends on no single path.
     - run ``deadlock``, repeated on the revised design with an exhausted
       pool
     - in the design
   * - 21
     - A forward's release half frees its flow while the enqueue half waits
       behind forwards to a full ring, so a later event of the flow is pinned
       to another consumer and overtakes it in the next stage.
     - serious
     - The flow count falls only when the forward's enqueue half is written
       into its ring, after its wait in the virtual queue and the slot. A
       flow at 31 waits unbound.
     - run ``atomic``, with a forward held in its slot behind a full ring
       while a new event of its flow arrives
     - in the design
   * - 22
     - Each port's releases share one queue for four partitions, so a
       release for a busy lane holds back releases for the others, the lanes
       idle and dispatch stops near 3.3 events per cycle.
     - serious
     - The release queue offers each partition its oldest release for it,
       and up to four releases leave a port per cycle.
     - run ``capacity``, and run ``limits`` with releases for a closed lane
       ahead of releases for another partition
     - in the design
   * - 23
     - A release of an event dispatched before a core reset cancels the count
       of a newer event of the same flow, so two consumers hold one atomic
       flow.
     - serious
     - The DPU discards events dispatched before a core reset or an MBIST
       run. The saturation claim is removed.
     - run ``resets``, each reset alone in mid-traffic
     - interface rule
   * - 24
     - The revised sizes did not follow from the first pass, and the ingress
       macros leave only part of the west channel for the port logic.
     - serious
     - Both levels recounted by unit (run R16). Each channel carries a
       partial placement blockage so that its cells stay under half its free
       area.
     - synthesis by unit and the floorplan check of channel fill (run R16)
     - in the design
   * - 25
     - The virtual queue sizes contradicted each other (four of 16 words
       against eight per port).
     - minor
     - Eight virtual queues of eight words.
     - specification
     - in the design
   * - 26
     - A two-entry slot does not refill within its credit loop, so one port
       feeds one partition at a fraction of an event per cycle.
     - minor
     - The specification states the loop (six cycles) and the single-port
       rates, and the capacity run feeds each partition from every port.
     - run ``limits``, one producer into one group
     - in the design
   * - o
     - Forwards of one port into one group share a virtual queue and a slot.
       With three stages in one group, a forward waiting for a full
       second-stage ring holds back the port's forwards to a third stage with
       room, the consumers that hold the second stage's events wait on them,
       and nothing moves again.
     - serious
     - Configuration rule: forward at most once within a group, so that
       every forward's target drains by releases alone.
     - specification, Configuration rules
     - rule for the software
   * - p
     - The partition's clear during its own MBIST run and a flush left the
       slots, the enqueue register and the flow-decrement queue unnamed,
       while the top resets the slot, pool and lane credits, so an event or
       decrement kept across the run would duplicate a credit.
     - serious
     - The interface names every store that the partition clears while busy;
       slots and the enqueue register are held in reset with the queue state
       and the decrement queue drains.
     - runs ``mbist`` (MBIST entered in mid-traffic) and ``resets``
     - in the design
   * - q
     - An atomic forward's check of the partition's flow-decrement entries
       could leave out the atomic forward in the enqueue register, so two
       forwards in consecutive cycles overfill the queue.
     - moderate
     - The check counts the forward in the enqueue register, as the room
       check counts the enqueue.
     - run ``atomic``, all-atomic traffic at saturation with every flow
       unpinned at the end
     - in the design
   * - r
     - A partition that reset its start pin register to 0 would see a rising
       edge after a core reset with its start bit left high and run MBIST
       again.
     - moderate
     - The start pin register has no reset, stated in the interface.
     - run ``mbist``, core reset with the start bits left high
     - in the design
   * - s
     - One 400GbE port at minimum frames with its answers needs 99.98% of one
       producer port's cycles.
     - moderate
     - The DPU spreads each 400GbE port's traffic over at least two producer
       ports, stated in the specification's rates.
     - specification, Rates; run ``workload``
     - rule for the DPU
   * - t
     - The specification's area, flop, scan and power figures contradicted
       each other after the revision.
     - moderate
     - Derived again from the synthesis counts by unit and the new outlines.
     - specification; run R16
     - in the design
   * - u
     - A consumer holds ``cons_ready`` low with its output buffer full. The
       egress allocator grants its partition that port in every cycle, since
       a partition's pointer moved only past a grant that stood, and another
       consumer of the same partition with room and events waiting gets
       nothing for as long as the stall lasts.
     - serious
     - The pointer moves past every grant. Events of atomic flows pinned to
       the stalled consumer can still fill the hold buffer and stop the
       partition, which the interface states.
     - run ``egress``, a stalled consumer beside a ready one in one
       partition
     - in the design
   * - v
     - Two stages under the configuration rules, with every consumer's window
       held by first-stage events. A queue with a held event was not
       eligible, so the scheduler picked lower levels while second-stage
       events waited in the hold buffer, and the hold buffer and the pipeline
       gave freed windows to first-stage events. Deliveries stopped for good
       in about four runs of ten of 8,000 cycles.
     - serious
     - A queue whose ring holds back a forward is pressed and ranks above
       every level in picks, at dispatch and in the hold buffer, so a freed
       window goes to the later stage (see row ac). Each pick of the pressed
       queue lets a waiting forward in, which frees the next window.
     - run ``deadlock``, two-stage traffic under the configuration rules
     - in the design
   * - w
     - The top counted a partition's test from its own view of the start
       edge, one cycle ahead of the partition, which leaves reset two
       registered stages later. A start edge in the top's first cycle out of
       a core reset was counted but never run, and ``prod_ready`` stayed low
       until the next core reset. An edge in the three cycles before a
       partition's done reached the top was run but not counted.
     - serious
     - The top drives each partition's start pin from a register that rises
       only on an edge that it counts, never while it counts a test there.
     - run ``resets``, ``rst_n`` released around the Update-DR edge of a
       start
     - in the design
   * - x
     - After a write to a pool, a config read in the next cycle or the one
       after sampled the port's registered copy of the pool before the new
       value reached it, and returned the old value.
     - moderate
     - The configuration unit waits one cycle after every write to a top
       register before it takes the next packet.
     - run ``config``, every register read back one to four cycles after its
       write and behind another packet
     - in the design
   * - y
     - Every partition reset its tie order of equal consumer loads to the same
       consumer and advanced it every cycle, so at equal windows all four
       picked the same consumer in the same cycle. The egress allocator
       grants a consumer to one partition a cycle, so with enough load the
       output queues fill, events go to the hold buffer and picks stop.
     - serious
     - Each partition starts its tie order at consumer 2 x ``group_index``,
       an input that the top ties to the partition's number.
     - run ``capacity``, targets rotating over the groups at the reset
       windows, which does not show the loss on the design before the fix
       (a pending item)
     - in the design
   * - z
     - Shift and capture held ``scan_en`` by case analysis and the layout's
       constraints left its paths out, so nothing timed it to the scan
       flops, the clock gates' test enables or the partitions' pins, and the
       hand-off constraints left it out too. Timed from its pin, it missed
       setup into the falling-edge ``tdo`` flop.
     - serious
     - Both scan modes and the layout time ``scan_en`` against its 2.5 ns
       budget. The tester changes it only in a scan cycle without a clock
       pulse (integration notes, Scan test), so the falling-edge ``tdo`` flop
       takes it at the next pulse, a multicycle path with its reason in the
       constraints.
     - sign-off modes ``shift`` and ``capture``
     - in the design
   * - aa
     - An atomic event held for one consumer whose window was full counted in
       stage one as if any consumer could take it, so no lower priority was
       picked. That consumer's oldest answer was a forward into a later stage
       at a lower priority, whose ring was full, and the later stage was never
       picked although seven windows were empty. Nothing moved again.
     - serious
     - A held event does not count in stage one. A held bound event keeps only
       its own consumer's window from lower ranks, and the later stage, which
       is pressed, takes the other windows.
     - run ``deadlock``, a pinned flow beside a later stage, with the later
       stage filled by forwards and by new events
     - in the design
   * - ab
     - An event into an empty queue waited beside seven idle consumers until
       an atomic event of a higher priority, held for the eighth consumer,
       left. It was not valid at a consumer pin within 400 cycles, against
       the latency limit of 20.
     - serious
     - Picks go on while events are held, and an event at dispatch goes to any
       consumer that no held event of a higher rank waits for.
     - run ``latency``, an event into an empty queue beside a pinned flow
     - in the design
   * - ac
     - A third queue above the later stage of the configuration rules took
       every window that an accepted forward freed, while the consumers'
       oldest answers waited on forwards into the later stage's full ring.
       Nothing moved again, in release 1.0 too, since the rule that the later
       stage ranks above its feeders says nothing of other queues.
     - serious
     - A queue whose ring holds back a forward is pressed until every event of
       its ring is picked. A pressed queue ranks above every level and may
       take the hold buffer's last entry, so the later stage drains whatever
       ranks above it.
     - run ``deadlock``, a third queue above a later stage
     - in the design
   * - ad
     - A pressed queue was picked in two consecutive cycles while seven
       events were held for closed windows. The second event found no free
       entry in the hold buffer and was lost, although every configuration
       rule held.
     - serious
     - The hold buffer's permits count the pick made in the same cycle. A
       queue is eligible while the held entries plus every pick in flight
       are at most ``HOLD_DEPTH`` - 2, or ``HOLD_DEPTH`` - 1 for a pressed
       queue, so any pick finds a free entry.
     - run ``deadlock``, two pressed picks for the last hold entry
     - in the design
