R13 The top's supply model, scan order by clock gate, and a partition run kept apart
===================================================================================

This run retried the fault of the sign-off command listed for rule M4.W.3, measured
the top's static IR drop with each bump feeding its straps over the whole pad, looked for where the rest of
the drop lies, and tried changes to the top's layout aimed at the hold buffers that crowd its channels and at its router
(experiments E3 to E9). All top runs below start from R12's synthesized netlist and the partition of R08,
whose GDS came out bit-identical again in every run.

A partition run that took the top's settings
--------------------------------------------

A first run of the top alone (``make -f flow/flow.mk LEVEL=evsched place``) rebuilt the partition with the
top's exported settings in its environment: its repair after global route was skipped, as the top's
``ROUTE_ALLOW_CONGESTION`` asks, and its GDS differed from R08's. ``make signoff`` never ran this way, since it
builds the partition first on its own. The flow now takes a level's exported settings out of the environment
before it starts another level's run; the partition then came out identical to R08 (GDS md5 ``b05602d2``).

The M4.W.3 markers, run again
-----------------------------

``signoff run --only drc`` on R12's routed top, run again once the sign-off command's notes on hardened
blocks had been revised (the command is version 1.6d, as in R12), gave the same 2,776 markers of rule M4.W.3
on the partitions' register-file pins, beside the router's own spacing markers (3,343 s on six cores). Its
note names the top's own register file as a black box taken as its LEF pins, and not the partition's. The row
stays a fault of the sign-off command.

Static IR drop fed over the whole pad
-------------------------------------

The supply sources stood at one point a strap under each bump, at the pad's centre, so that each bump fed its
three straps through 2 um squares. A bump's 16 um pad touches each strap under it over the pad's whole width:
``flow/evsched/power_sources.py`` now writes a point every 2 um along each strap under the pad (264 points for
each net). ``signoff run --only ir`` on R12's layout::

   fail drop/VDD: 2.8001 % (at most 1.8), 19.6 mV at u_qgroup0 (54.093, 213.262)
   fail drop/VSS: 2.9373 % (at most 1.8), 20.6 mV at g_ingress[7].u_ingress.u_sram.u_macro (4.472, 14.208)

against 3.50% and 4.15% with the single points. The average drop fell from 8.7 to 5.0 mV (VDD).

Where the rest of the drop lies was read from the sign-off command's own analysis script, run again with one
group of layers at half its resistance each time (VSS, worst 20.6 mV; these are experiments, not sign-off):

.. list-table::
   :header-rows: 1

   * - layers at half resistance
     - worst VSS drop (mV)
     - gain (mV)
   * - M1, V1, M2 (rails)
     - 20.4
     - 0.2
   * - V2 to V4, M3, M4
     - 19.8
     - 0.8
   * - M5, V5, M6
     - 18.7
     - 1.9
   * - V6
     - 20.5
     - 0.1
   * - M7
     - 19.6
     - 1.0
   * - V7
     - 20.4
     - 0.2
   * - M8
     - 15.4
     - 5.2
   * - V8
     - 20.0
     - 0.6
   * - M9
     - 17.0
     - 3.6

M8 and M9 carry most of it. Their straps are 2 um wide with 1 um between them, a third of each layer to each
net: 2 um is the layers' largest width, and the deck asks 1 um of space beside any edge over 1 um long (rules
M8.S.8 and M9.S.8), so neither layer can carry more supply metal. The sheet of each net is then 1.2 ohm a
square in each direction, and a bump of a net every 70 um (the 50 um chessboard) feeds about 33 mA at the
top's 4.6 W/mm2 (the partitions' own power included, 211 of 268 mW). The worst points lie at the die's west
corners, which are furthest from their net's bumps and sit beside the eight ingress register files (39 mW in
the west channel). Halving the resistance of every layer from M1 to M7 together would gain about 6 mV, not
the 8 mV that 1.8% needs. The drop stays open at 2.80% and 2.94%.

Scan order by clock gate
------------------------

Of R12's 6,438 hold buffers, 1,361 padded scan hops into the ingress head registers and 1,238 stood in front
of the event inputs' registers (read from R12's database after the clock tree, each chain of hold buffers
followed to the pin it feeds). A hop between flops whose clock pins hang on different nets, such as two head
registers behind two clock gates, sees the skew between two branches; after routing those differ by up to
100 ps. The scan stitch's order by place gave 7,238 such hops.

``flow/scan_stitch.tcl`` can now keep the flops behind one clock gate together (``SCAN_GATE_BIN``): each
strip of the serpentine is cut into bins of that length, and within a bin the flops of one gate follow each
other. The stitch counts the hops between clock nets and the scan wire between consecutive flops on the same
placement:

.. list-table::
   :header-rows: 1

   * - order
     - hops between clock nets
     - scan wire (um)
   * - by place, as in R12
     - 7,238
     - 33,688
   * - bins of 4 um (E4, E7)
     - 3,953
     - 37,677
   * - bins of 8 um (E5)
     - 3,042
     - 42,417
   * - bins of 12 um
     - 2,476
     - 46,085
   * - bins of 40 um
     - 1,940
     - 54,438
   * - each gate's flops together over the die (E3)
     - 191
     - about 2.5 times R12's

Each order went through placement and the clock tree; the repair behind the tree is the step that adds the
hold buffers:

.. list-table::
   :header-rows: 1

   * - run
     - change from R12
     - hold endpoints, buffers
     - after the tree: setup, hold (ps)
     - global route: tracks over 115%, gcell edges short
     - first detailed pass
   * - R11
     - 
     - 6,212, 979
     - 
     - 29,050, 31
     - 63,928
   * - R12
     - 
     - 6,314, 6,315
     - +1.8, -301.6
     - 47,583, 80
     - 103,879
   * - E3
     - each gate's flops together
     - 1,363, 1,615
     - -16.7, -359.0
     - 69,660, 277
     - 129,283, stopped
   * - E4
     - bins of 4 um
     - 4,092, 928
     - -15.2, -353.1
     - 71,716, 904
     - 140,955, stopped
   * - E5
     - bins of 8 um
     - 3,246, 396
     - -452.9, -384.6
     - not routed
     - 
   * - E6
     - hold margin 0 ps instead of 15
     - 2,463, 6,417
     - 
     - not routed
     - 
   * - E7
     - bins of 4 um, and layout leaves the scan-mode hold of the event inputs alone
     - 3,975, 1,411
     - 
     - 70,134, 401
     - 
   * - E8
     - layout leaves the scan-mode hold of the event inputs alone
     - 6,210, 8,959
     - 
     - not routed
     - 

Keeping the gates' flops together cut the hold work as intended, from 6,314 endpoints to 1,363 with the
whole gate together, but every such placement routed worse than R12's: the global route left 70,000 tracks
over what detailed routing fills against 47,583, and the first detailed pass 129,000 to 141,000 violations
against 103,879. With bins of 4 um the extra scan wire is 4 mm beside the top's 1.1 m, yet E4 routed no
better than E3, whose gates' flops added 55 mm: the placement that follows from the changed scan nets counts
more than the wire itself. With channels 71 to 78% full, the top's placement and route swing widely on small
changes (R11 and R12 differed only in one constraint). The hold margin alone (E6) left the repair's buffer count where R12's was.

E7 and E8 kept the repair off the hold of the event inputs in the scan modes, which no padding can meet
without breaking their functional budget (design review row l): R12's repair had put 1,238 buffers in front
of those inputs' registers. Layout then spent the room on other ends: E8 placed 8,959 hold buffers against
R12's 6,315. How many buffers the repair places depends on where the full rows stop it, not on the number of
ends that need padding.

None of these was taken. The top keeps R12's scan order (``SCAN_GATE_BIN = 0``) and constraints, and the stitch
keeps the option and its counts. Three more attempts on the top's routing thus fail: scan order by gate in
bins (E4), over the whole die (E3), and the repair kept off hopeless ends (E8); the cause stays the top's
size in its 12 um channels, where any added cell finds no room.

The router's effort
-------------------

The router rests once a start leaves as many violations as the last, and names the effort among what can
change that. E9 ran the detailed route alone, with ``set_effort high``, from R11's and R12's global routes
(seven threads each). On R12's it passed through the same counts to the same end, 36,174 after one start; on
R11's its first start ended at 7,974 against 8,213, as E2's off-track routing did, and its second start rose
again to over 9,000. It was not taken.

make signoff
------------

``make signoff`` ran from a clean clone of commit ``8fc48fe`` in 131 minutes, with the top back on R12's scan
order. Every stage of both levels came out as in R12 (the partition's GDS md5 ``b05602d2``, the top's route
with 36,174 violations), so the two runs differ only where the configuration did::

   SIGNOFF PASS qgroup: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.8001 % (at most 1.8), 19.6 mV at u_qgroup0 (54.093, 213.262)
         fail drop/VSS: 2.9373 % (at most 1.8), 20.6 mV at g_ingress[7].u_ingress.u_sram.u_macro (4.472, 14.208)
   PASS  electrical   25 of 25 items passed
   SIGNOFF OPEN evsched (not signed off): 20 passed; open: size, routing, ir, drc, lvs, slack, clocks, goals;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's verdict is OPEN where R12's was FAIL: every item that fails stands on the open list. Slack, clocks,
routing, LVS and DRC repeat R12's figures (setup -217.6 ps, hold -398.7 ps, removal -17.3 ps, clock slew
87.4 ps, 983 shorts, 2,776 markers of M4.W.3). The project's checks passed but the top's flat timing (setup
-217.0 ps, hold -398.9 ps), so ``make signoff`` ended with "own checks failed", as it did in R12. The lock
check is not applicable in a clone outside the project's folder.

Outcome
-------

Landed: the supply sources over the whole pad (the top's drop now reads 2.80% and 2.94%), the partition's run
kept apart from the top's settings, and the stitch's option and counts, off at both levels; ``make signoff``
gives SIGNOFF PASS for the partition and SIGNOFF OPEN for the top. The top's layout is
R12's; its routing, timing, IR drop and the M4.W.3 row stay open with the figures above. The next step for the
routing is the top's size: 52,564 logic cells and the hold buffers behind them in channels that the
specification holds to 12 um.
