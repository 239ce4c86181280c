R24: make signoff and the layout of record
==========================================

The layout of record is R22's routed levels of commit ``41f2a67`` with the partition's ECO of the hold
buffer's permits (R23). This run holds three builds, each ``make`` in a clean clone under ``/work`` with a
build folder of its own, on a machine of 15 cores and 47 GB, with the thread counts that the flow pins (4 for
the partition's layout steps, 8 for the top's, ``-j 8`` for the sign-off command):

* A: ``make signoff`` at commit ``fb75e18``, whose chain is ``make signoff-new``'s today: both levels laid out
  again from synthesis of the checked-out RTL;
* B: ``make eco-base`` and ``make eco-signoff`` at commit ``fb75e18``;
* C: ``make signoff`` at commit ``a611fb8``, which builds the layout of record as B did, with the placement
  DEFs that the floorplan check reads.

The README's figures come from C. The sign-off command is version 1.6d in all three.

A: a new layout from synthesis
------------------------------

The partition signs off: SIGNOFF PASS, 27 items, setup +51.7 ps and hold +8.5 ps, 28.0 mW, static drop
0.202%. Its clock latency is 210.1 ps at SS, against 192.1 ps in the layout of record. The top fails:

.. code-block:: text

   SIGNOFF FAIL evsched (not signed off): 23 passed; failed: drc, clocks; open: routing, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - A's figure
   * - detailed route
     - the global route came to 0 gcell edges short in its extra passes (89 before them); hold repair at
       global route then added 11,463 buffers (hold -86.5 ps on the estimate before it), after which 13% of
       the die asked more than the detailed route can fill, up to 165% near (101.5, 148.2) um; the
       detailed route ended its 18 rounds at 4,918 violations (the route stage's own count)
   * - routing (sign-off)
     - 5,850 markers, all but 76 of them at x 101 to 124 um, in and beside the central channel; 1,197
       shorts
   * - lvs
     - 486 shorts
   * - drc, failed
     - M2.S.6 1 marker, M3.S.6 4, M4.S.2 108, M5.S.2 388, M6.S.2 68, M7.S.2 66, V4.S.1-2-3 38,
       V5.S.1-2-3 55, V6.S.1-2-3 104, with M4.W.3 3,516 and M6.AUX.3 4; only the last two and M6.S.2 and
       V5.S.1-2-3 have pending rows
   * - clocks, failed
     - clock pin slew 61.037 ps at TT in func, shift, capture and mbist (at most 60 ps), at
       ``g_partition[1].deq_register[5]$_DFF_P_/CLK``, one of 9,106 pins, placed in the central channel at
       (115.6, 263.3) um on the leaf net ``clknet_leaf_0__10173_``
   * - slack
     - setup -244.0 ps at SS in func and mbist on 223 ends (8.86 ns in all), worst from the reset
       synchronizer's output to ``credit_return[7]``; output setup -95.1 ps on 175 pins; hold +7.8 ps
   * - electrical
     - 23 pins over the slew limit at SS, worst 508 ps
   * - floorplan check
     - fails on the horizontal channels' fill: 54.6, 64.5 and 52.5%
   * - own checks
     - scan shift, gate-level MBIST and the reset check pass; the partition's flat timing passes (+51.7,
       +8.5 ps); the assembled block's flat timing fails (-243.7 ps setup, -19.1 ps hold; the sign-off
       reads hold +7.8 ps, a difference not traced); small targets fail on the partition's utilization
       (58.7%)

These are the items of the report that this run answers: the same clock pin, the same figure and the same
first DRC markers. The new partition's clock tree and views move the top's placement, global route and hold
repair (R23), and the top's route then does not converge within its rounds. ``make signoff`` builds the layout
of record; ``make signoff-new`` keeps this chain, and the ``new_layout`` row of ``signoff/pending`` lists its
misses.

B: the layout of record at fb75e18
----------------------------------

``make eco-base`` built commit ``41f2a67``'s routed levels in a work tree of that commit, and ``make
eco-signoff`` ran the partition's ECO script on them and the sign-off steps. The sign-off command's verdicts
and every failing item's figure are R23's:

.. code-block:: text

   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN evsched (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not
   applicable: frozen, antenna, rebuilt, faults, record

The status file read ``qgroup floorplan check failed`` as well, which R23 did not: ``make eco-base`` ran the
levels' layout to their routed databases only, so no placement DEF was written, the ECO stage's copy of
``place.def`` failed without stopping it, and the floorplan check of each level found its input missing. R23's
base was R22's whole build, which held the DEFs. With the two levels' ``report`` stages run in the same work
tree, the partition's floorplan check passed (44 checks) and the top's failed on the horizontal channels'
fill (56.1, 63.9 and 54.4%), as in R23. Commit ``a611fb8`` runs the ``report`` stages in ``make eco-base`` and
copies the ECO's files in one command, which stops on a missing file.

C: make signoff at a611fb8
--------------------------

``make signoff`` ran ``make eco-base`` (the work tree of ``41f2a67``, with its levels' ``report`` stages) and
``make eco-signoff``. The routed databases and final DEFs of both levels are byte for byte B's, and the sign-off
command's verdicts and failing items are B's, item for item:

.. code-block:: text

   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN evsched (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not
   applicable: frozen, antenna, rebuilt, faults, record

   evsched:slack:setup/func/SS: -0.12322 ns, 92 of 21030 endpoints miss, by 2.334 ns in all
   evsched:slack:output_setup/func/SS: -0.021044 ns, 31 of 602 endpoints miss
   evsched:routing:shorts: 47 shorts; evsched:lvs:shorts: 45 shorts
   evsched:drc:rule/M4.W.3: 3978 markers; M6.AUX.3: 4; M6.S.2: 2; V5.S.1-2-3: 1
   evsched:electrical:slew/func/SS: 28 pins over; worst g_ingress[4].u_ingress.bus_event[52]$_DFF_P_/D 0.586 ns

The partition: setup +30.0 ps, hold +8.5 ps, 28.0 mW, static drop 0.202%. The top: hold +8.3 ps, clock pin slew
49.4 ps at most, 162.2 mW, static drop VSS 1.627%. ``runs/signoff.csv``, which the run's ``--record`` wrote, is
byte for byte the committed one. The chain order files that the hand-off stage traced are those in
``doc/chains``. The ``tool:`` row M4.W.3 was run again with the others and reads the same 3,978 markers.

The status file reads ``evsched floorplan check failed`` (the horizontal channels at 56.1, 63.9 and 54.4%; the
partition's check passes its 44 checks) and ``own checks failed``: scan shift, gate-level MBIST and the reset
check pass at both levels, the partition's flat timing passes (+29.5 / +8.5 ps), the assembled block's fails
(setup -131.6 ps on the reset bound), and small targets fail on the partition's utilization (59.0%), all as in
R23.
