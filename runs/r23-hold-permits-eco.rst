R23: the hold buffer's permits, as an ECO on R22's layout
=========================================================

A pressed queue could be picked in two consecutive cycles while seven events were held for closed windows:
the scheduler's permits did not yet count the pick of the previous cycle, so the second event found no free
hold entry and was lost (design review row ad). The permits now count the pick made in the same cycle. The
change reached the layout as an ECO on R22's routed partition, after a new run of both levels gave a top
whose detailed route did not converge. The record ends with the ``make eco-signoff`` run of commit
``8ae3e3c``, whose figures the README gives.

Testbench
---------

The new case of the ``deadlock`` run, two pressed picks for the last hold entry, keeps one event of queue 3.11
at its consumer, holds one event of each of queues 3.25 to 3.31 for closed windows, fills queue 3.21 with 16
events, and then lets the kept event forward into the full ring, which presses queue 3.21. On the RTL before
the mend (commit ``07bae5d``) it failed in both simulators, and it was the run's only error:

.. code-block:: text

   ERROR deadlock cycle 64178: two pressed picks for the last hold entry: new event 28290 of queue 3.21,
   accepted in cycle 62964, never reached a consumer after the forward into its full ring in cycle 63077,
   while every other event was delivered by cycle 63178

A print in a scratch copy of the dispatch RTL showed the cause: queue 3.21 was picked in two consecutive
cycles with seven entries counted, the count went from 7 to 9, and the second event went to the hold buffer
with no free entry. After the mend the case passes (every event dispatched and answered by cycle 63182), and
the twelve runs pass in both simulators. The sign-off's bench item ran them in 26.4 s (partition) and 23.6 s
(top).

Two mends were tried on the bench:

.. list-table::
   :header-rows: 1

   * - mend
     - new case
     - reason
   * - both permits' bounds one lower
     - fails its own setup check: queue 3.25 is not picked (``queue_count`` 1), since a normal queue is
       refused with six entries held and no pick in flight; nothing is lost
     - a pressed queue is refused with seven entries counted and no pick in flight, although one entry is free
       for it; with those seven held for windows that only the pressed queue's drain opens, the later stage
       would stop
   * - both permits count the pick made in the same cycle (the design)
     - passes
     - the specification's bounds hold exactly, counting every pick in flight

The ``random`` run over seeds 1 to 40 lost no event on either RTL, so only the directed case catches the
fault; why its forwards into later bands never overran the hold buffer is not traced.

New run of both levels, stopped
-------------------------------

``make signoff``'s layout steps on the mended RTL (the layout inputs of commit ``920f45b``) ran in a clone of
its own. Synthesis gave 28,863 partition cells (R22 28,803), and the partition routed clean in R21's outline,
with +52.3 ps of setup and +8.9 ps of hold on the router's extraction. Its clock tree came out 16 ps longer (latency 202.8 to 218.3 ps, R22 185.8 to 202.2), and its timing views asked 11 ps more hold at
the inputs (``enq_event``, mean 67.3 ps against 55.8). The top, whose placement is driven by those views,
then changed throughout:

.. list-table::
   :header-rows: 1

   * - top figure
     - R22
     - new run
   * - gcell edges short, first route and after it
     - 36,018; 5,186
     - 39,506; 9,085
   * - edges short after the extra iterations
     - 45
     - 89 (the partitions' clock root gave up its non-default rule)
   * - hold buffers at global route
     - 4,201 (1,308 ends)
     - 11,463 (3,096 ends, worst at ``u_qgroup1/enq_event[503]``)
   * - tracks over 115% after repair
     - 13,090
     - 22,245
   * - detailed route
     - 13,057 violations after the first round, 66 at the end
     - 52,893 after the first round, 5,389 before round 17, where the run was stopped

R22's first attempt, at the partition's computed size, ended the same way at 3,047. The RTL change touches
two register inputs inside the partition, so the run went back to R22's routed databases.

ECO
---

``flow/qgroup/eco_hold_permits.tcl`` runs on R22's routed partition. With the pick register's D net as the pick
made in the cycle (the reset folded in, as in the permits) and r1 to r3 the counts' next values on the count
registers' D nets, it writes

.. code-block:: text

   permit         = permit_before & ~(pick & (r3 | r2 & r1))
   permit_pressed = permit_pressed_before & ~(pick & ~permit_before)

as one AO21 gate for the counts' upper bits and one AOI gate at each permit register (AOI21 and AOI211, in
LVT), fed from the inputs of the old permit's inverter and the old pressed permit's NOR, which it removes.
The three cells are legalized with every other cell locked, and the ten touched nets are routed again
incrementally. The first form, an AND after the old permit's inverter, missed setup by 9.7 ps on the late
count bits; the AOI form, in RVT, had +10.4 ps, and in LVT +22.1 ps into the pressed permit.

.. code-block:: text

   eco: added AO21x2_ASAP7_75t_L eco_hold_permits_full_gate at (49.518, 68.310)
   eco: added AOI21x1_ASAP7_75t_L eco_hold_permits_permit_gate at (49.896, 68.580)
   eco: added AOI211x1_ASAP7_75t_L eco_hold_permits_pressed_gate at (49.896, 68.040)
   eco: removed _49930_, _49931_
   eco: 3 cells added, 2 removed, 10 nets routed again
   worst slack max 22.1
   worst slack min 9.0

The router left no violation. The partition's abstract differs from R22's only in the obstruction rectangles
of the threshold layers (LVTN, LVTP, RVTN, RVTP) beside the changed cells, at y 68.0 to 68.9 um. Its timing
views differ by at most 0.07 ps on the port arcs, and the clock pin's minimum period rose by 22.5 ps at SS and
4.7 ps at FF, from the pressed permit's path. The top's routed database is R22's as it stands; its final
stage merged the new partition's GDS, and its DEF is R22's byte for byte.

``make eco-base`` builds the base in a work tree of commit ``41f2a67``. Run in a clone of its own, it gave
R22's databases bit for bit (the partition's routed database and views, and the top's synthesis, floorplan,
placement, tree, global route, detailed route and routed repair), so the ECO's inputs rebuild from committed
files.

Sign-off
--------

``make eco-signoff`` at commit ``8ae3e3c`` ran in a clone under ``/work`` with a build of its own, taking R22's
build as the base. Its status file reads ``evsched floorplan check failed`` and ``own checks failed``, as in R22.

.. code-block:: text

   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN evsched (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical

The partition's worst setup path is now the pressed permit's, from a hold entry's valid register; the
top's figures are R22's but for the drop and power, which follow the new partition's activity.

.. list-table::
   :header-rows: 1

   * - figure
     - R22
     - R23
   * - qgroup setup, hold
     - +38.7 ps (``enq_event[318]`` to a slot's clock gate), +8.5 ps
     - +30.0 ps (``hold_valid[7]`` to ``permit_pressed``), +8.5 ps
   * - qgroup power, static drop
     - 27.9 mW, 0.201%
     - 28.0 mW, 0.202%
   * - qgroup cells at synthesis, mutants caught
     - 28,803, 29 of 30
     - 28,863 (the layout keeps R22's 28,803, three in and two out), 29 of 30
   * - top setup (func, SS), output setup
     - -123.2 ps (92 ends), -21.0 ps (31 pins)
     - the same
   * - top hold (FF), router violations, LVS shorts
     - +8.3 ps, 66, 45
     - the same
   * - top power, drop VDD / VSS
     - 162.0 mW, 1.389% / 1.623%
     - 162.2 mW, 1.391% / 1.627%
   * - top slew pins over at SS, port registers' skew, clock-pin slew at TT
     - 28, 31.0 ps, 49.4 ps
     - the same
   * - top DRC
     - M4.W.3 3,978 markers, 4 M6 bends, 3 spacing markers
     - the same

The project's checks (in ``make eco-signoff``) give R22's results: scan shift passes through all chains of both
levels (957 to 958 and 992 to 993 cycles) and gate-level MBIST passes (1,800 and 2,500 cycles of ``clk``), the
four-state reset check passes, and flat timing of the partition passes (+29.5 ps, +8.5 ps). Flat timing of
the assembled block fails on the reset bound (-131.6 ps; hold +8.3 ps passes), the top's floorplan check on
the horizontal channels (56.1%, 63.9% and 54.4%), and the small-targets check on the partition's
utilization (59.0%). The chain order files equal R22's.

After the run, ``make handoff ECO_BASE=...`` on the same build collected the 30 hand-off files without
laying anything out again. The partition views' report (``make check-views-evsched``), last run in R20,
fails: in shift and capture the views read the inputs' setup lower than flat timing, 358.4 against 408.0 ps at
SS (49.6 ps, margin 10), 986.2 against 1032.6 ps at TT and 1347.7 against 1390.7 ps at FF, with 39,336 ends
inside the partitions by flat timing against the views' 2,272 pins. The views err on the safe side there, and
the functional and MBIST modes agree within 1.5 ps. The cause is not traced; scan_en has been timed in those
modes since R21. ``signoff run --release`` was not run on this layout.
