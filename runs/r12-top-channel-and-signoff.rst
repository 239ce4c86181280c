R12 The central channel, and make signoff with the configuration faults fixed
=============================================================================

R11's ``make signoff`` stopped three of the top's checks on configuration faults. Their fixes were first run
on R11's layout with ``signoff run --only``, two layout experiments (E1 and E2) looked for the cause of the
routing violations, and ``make signoff`` ran again from a clean clone of commit ``e72031a``, whose only change
to the layout's inputs since R11 is the ``trst_n`` constraint below.

Sign-off on R11's layout
------------------------

``equiv`` and ``rtl`` now hold the partitions' scan inputs low, as they hold ``scan_en``: with ``scan_en`` low
no partition register reads them, and the top's chains drive them after the stitch. Both checks pass on R11's
netlists (6 of 6 and 6 of 6 items). ``ir`` measured the widened M8 and M9 straps on the bump points
generated from R11's DEF::

   fail drop/VDD: 3.4777 % (at most 1.8), 24.3 mV at g_ingress[0].u_ingress.u_sram.u_macro (4.472, 275.376)
   fail drop/VSS: 4.1997 % (at most 1.8), 29.4 mV at clock_macro_buffer_0 (10.692, 26.19)

The drop is not spread evenly. Read from the check's voltage files in 25 um squares, the west channel, which
holds the eight ingress register files (3 mW each) and the densest ingress logic, drops 16 to 29 mV along
its whole height, against 4 to 10 mV in the east channel and 6 to 10 mV in the central one. The next grid
change belongs there: straps over the ingress column denser than the M7 pitch of 10 um.

Where the routing violations are
--------------------------------

Of R11's 8,213 routing violations, 7,500 lie in the central channel (x from 92 to 116 um). Read from R11's
DEF, the channel's vertical layers carry wire on 75% (M3), 62% (M5) and 76% (M7) of their tracks over its
whole height, while M7 over the partitions carries 17 to 21%; the horizontal layers in the channel carry
under 35%. Half of the channel's vertical wire (77,000 of 158,000 um) is in 1,304 nets that run 40 to
100 um along it, most of them repeater chains from the central logic to the ingress head registers and their
clock gates, which placement spreads over every channel. Every channel is filled to 71 to 78% of its area
with cells, so the central channel cannot shed its cells to another.

The router's own routability check (``check_routability``, a first detailed route of a copy) agrees:

.. list-table::
   :header-rows: 1

   * - layout
     - violations foretold
     - in the central channel
     - share of the die over 100%
   * - R11, placed
     - 76,313
     - 42,655
     - 24%
   * - R11, after the clock tree
     - 103,399
     - 65,594
     - 27%
   * - E1, placed
     - 78,139
     - 45,027
     - 24%

E1 gave the global route and the placer's congestion estimate a quarter less vertical capacity (M3, M5, M7)
in the central channel and made both placements routability-driven, so that north-south wires would take M7
over the partitions and the placer would make room. The placer raised its target density from 0.69 to 0.99
as it swelled the crowded cells, and the foretold violations did not fall; the settings were taken back.

E2 ran R11's detailed route again from its global route, letting the router move wires off the tracks and
add tracks on the upper layers. It ended with 7,974 violations against 8,213 (17 rounds, router rests), too
little to take the risk of off-track wires to the sign-off deck; it was not taken either.

These are the fourth and fifth attempts on the top's routing after R05, R10 (taller partitions) and R11
(registered pins). The cause is the top's size: 52,564 logic cells and 13,525 flops against a plan of 16,000
cells and 5,000 flops, in channels that the specification holds to 12 um. The routing stays open with its
best figure.

The partitions' register files in the top's DRC
-----------------------------------------------

R11's 2,808 markers of rule M4.W.3 lie in the partitions' register-file columns (x from 10 to 20 um and from
180 to 196 um), not only at one corner. The partition's own DRC takes its register files, which have no
layout, as their LEF pins, and a run with another draw of windows (``--seed 7``) passed again. The top's DRC
takes only its own ingress register files so; inside the partition's GDS the register files are empty
cells, and the partition's vias onto their M4 pins stand alone. Naming the partition's register file with
its LEF and Liberty in the top's configuration (commit ``c6be33e``, in force for the top's sign-off below)
changed nothing, 2,776 markers against 2,808, and was taken back. The rule stays open as a fault of the
sign-off command, with the partition's own DRC standing in.

Other fixes in this run
-----------------------

The layout constraints held ``trst_n`` high by case analysis, which hid its net from slew repair: the TAP's
reset reached its flops with 0.72 ns of slew in R11. A false path now leaves its paths out instead.

make signoff
------------

``make signoff`` ran in 132 minutes on a clean clone (eight jobs). The partition's GDS came out
bit-identical to R08's, and its sign-off passed again (SIGNOFF PASS, 26 checks). The top::

   OPEN  size         1 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   25 of 26 items passed
         fail pending/*: nothing fails under the pending row evsched:electrical: remove the row
   OPEN  slack        67 of 84 items passed
         fail setup/func/SS: -0.21756 ns, u_reset_sync.released$_DFF_PN0_/QN to u_mbist.fail$_SDFFE_PP0P_/D;
              625 of 28225 endpoints miss
         fail hold/shift/SS: -0.39871 ns, prod_event[67] to g_ingress[1].u_ingress.input_event[3]$_DFF_P_/D
         fail removal/capture/FF: -0.017263 ns, rst_n to u_reset_sync.meta$_DFF_PN0_/RESETN
   OPEN  lvs          6 of 7 items passed
         fail shorts: 983 shorts
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4969 % (at most 1.8), 24.5 mV at clock_macro_buffer_6 (10.53, 266.76)
         fail drop/VSS: 4.146 % (at most 1.8), 29 mV at g_ingress[7].u_ingress.u_sram.u_macro (4.472, 14.208)
   OPEN  routing      4 of 44 items passed
   OPEN  drc          3 of 13 items passed
   OPEN  clocks       28 of 32 items passed
         fail slew/func/TT: 87.38 ps (at most 60), g_ingress[5].u_ingress.spare_word[16]$_DFF_P_/CLK
   SIGNOFF FAIL evsched (not signed off): 19 passed; failed: electrical; open: size, routing, ir, drc, lvs,
   slack, clocks, goals

The top's only failure outside the open items is that ``electrical`` now passes: the TAP's reset net was
repaired once its case analysis was gone, and the ``scan_en`` tree's leaves met the slew limit too. The row
is removed. The project's checks passed but the flat timing (setup -217.0 ps, hold -398.9 ps), as the top's
own slack predicts: scan shift 8 of 8 and 40 of 40 chains, gate-level MBIST in 2,500 core cycles, the
four-state reset check, and the small targets (SLVT 1.1%, utilization 51.7%, widest channel 12.000 um).

The route itself came out far worse than R11's, from the same floorplan and settings:

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - hold buffers added after the clock tree
     - 979
     - 6,315
   * - hold endpoints the repair started from
     - 6,212
     - 6,314
   * - global route overflow (tracks), and tracks over 115% of what detailed routing fills
     - 31, 29,050
     - 80, 47,583
   * - detailed route violations, first pass / end
     - 63,928 / 8,213
     - 103,879 / 36,174
   * - sign-off setup, hold (ps)
     - -137.3, -493.3
     - -217.6, -398.7
   * - cells' area (um2)
     - 10,951
     - 11,429

Both repairs after the tree started from about 6,300 endpoints that missed hold or its 15 ps margin. Of the
2,998 that still missed after R11's repair (the router's estimate), 1,992 were paths between the top's
registers, mostly the ingress head registers, short by under 30 ps, and 1,000 the port paths of design
review row l. In R11 the
repair found the rows packed where 532 of its fixes wanted cells and undid pass after pass; in R12 only 114
such places stopped it, and it placed 6,315 buffers, 480 um2 more in channels that were full already. Read from
R12's final DEF, 2,032 of its 6,438 hold buffers pad 999 scan hops between registers, two a hop, and 1,293
stand in front of 172 register data inputs. Hold came out better and routing far worse. R11 stays the best routed database. The next step is to cut the
hold work at its cause: sort the register-to-register misses into scan hops, which a chain order under
common clock leaves would avoid, and functional paths, and keep the repair's margin from padding paths that
already meet hold.

Surviving mutants
-----------------

R12's sign-off drew eight mutants that the testbench did not catch, four at each level, while the mutants
group passed. Four of them now fail the testbench, shown on a hand-mutated copy of the RTL and on the sign-off
command's own mutated netlists, and a rerun of ``mutants`` and ``bench`` at each level (``signoff run
--only``) found the remaining four only:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - now
   * - qgroup 1
     - a held event of queue 28 blocks queue 24 (one bit of the queue compare)
     - caught: ``atomic`` holds an event of queue 28 beside traffic of queue 24
   * - qgroup 92
     - bit 7 of a queue's deficit stuck at 0
     - caught: ``config`` schedules weight 130 against weight 1
   * - top 5
     - a refilled hold entry ignores an older entry of its queue
     - caught: ``atomic`` frees an entry between two events of one queue, at six spacings
   * - top 29
     - ``room_forward_one`` high only when the ring is full
     - caught: ``limits`` forwards into a full ring in every partition
   * - qgroup 8
     - bit 35 of ring 3's write bypass stuck at 0
     - equivalent: the rings' write bypass cannot fire
   * - qgroup 96, top 96
     - a retry flag set by reset; a load flag forced on a grant with no push
     - equivalent: neither reaches the ports (the first is cleared while the flow table clears, the second
       meets a count of 0, which is never granted)
   * - top 18
     - consumer port 0's booked count read one too high for a cycle
     - survives: it delays a grant by a cycle without losing or reordering events, listed in ``signoff/pending``

mutants now catch 29 of 30 and 19 of 20 at both levels. ``coverage`` and ``gatesim`` were not rerun with the
new tests in this record; CI runs coverage. The reasoning behind the survivors and three weaknesses seen on the
way (a partition's dispatch relies on the top never granting an empty output queue; the testbench's scheduler
check is loose for heavy queues; the rings' write bypass is logic that cannot act) stand in ``signoff/pending``.
