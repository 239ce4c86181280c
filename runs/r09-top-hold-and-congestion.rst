R09 The top's hold repair and global route
==========================================

Three runs of the top through the clock tree and global route on the round-three netlist, with the ``qgroup``
views of R08, at eight threads, each from the floorplan, since each changed the flow's constraints. The run
that decided each change is named with its lines.

Flow-only paths that steered the repair
---------------------------------------

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that the shift paths get hold repair. Timed
from the pins, their own paths fail by a tree's latency: ``scan_en`` to the falling-edge ``tdo`` flop had
-297 ps of setup and 2,104 ends missed hold by up to 135 ps. Every sign-off mode holds both pins by case
analysis. Hold repair holds the worst setup slack and takes the rest, so it spent the setup slack of the event
inputs down to -297 ps while padding them::

   [INFO RSZ-0046] Found 16542 endpoints with hold violations.
   [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from -296.957 to -305.373.
   [INFO RSZ-0032] Inserted 8834 hold buffers.
   worst slack max -305.4, tns max -154443.6

Setup paths after the tree, by start and end (slow corner)::

   248  -306.0  prod_event -> g_ingress.u_ingress.count
   193  -288.0  prod_event -> g_ingress.u_ingress.g_release_entry.word
   125  -297.9  prod_event -> g_ingress.u_ingress.event_q

Fix: the flow's constraints leave the paths from ``scan_en`` and ``test_mode`` out (``sdc/evsched/flow.sdc``).
The next run closed setup after the tree to -9.6 ps (TNS -117 ps).

Scan-mode hold at the event inputs
----------------------------------

That run still left 1,304 ends of ``prod_event``, 213 of ``prod_valid`` and 184 of ``cons_ready`` short of hold
in the scan modes, by up to 417 ps, after 8,677 hold buffers. One of them, ``prod_event[187]`` into
``g_ingress[2].u_ingress.event_q[59]``, a plain register behind the pin:

.. list-table::
   :header-rows: 1

   * - check
     - slack
   * - hold, capture, fast corner (clock at the register 259 ps)
     - -253.7 ps
   * - setup, func, slow corner (500 ps after the registers' mean arrival)
     - +469.4 ps

Closing the hold takes 254 ps of delay at the fast corner. Hold cells are 1.8 to 2.0 times slower at the slow
corner, and with the 5% derates on both sides that is about 510 ps there, more than the 469 ps of setup
slack. The clock tree grows only 1.3 to 1.6 times between the corners, since much of it is wire. Paths with
logic between the pin and the register fare worse. This is row l of the design review. The fix is in the
RTL: the event pins go into plain registers and every decision on them moves behind these, and the layout
pads these paths with the cells of the lowest slow-to-fast ratio.

Until then the flow leaves the scan-mode hold of the event inputs out of its repair, so that no cells go into
padding that cannot close; the sign-off modes still time it.

Global route
------------

With a quarter of every layer held back, global route overflowed on 33,994 gcell edges (48,101 tracks) in the
first run and on 62,646 in the second. The trial route at placement, with nothing held back, had 19 tracks of
overflow at 42.7% of the tracks in use. Two trials on the same clock-tree database:

.. list-table::
   :header-rows: 1

   * - layers held back
     - tracks in use
     - overflow (tracks)
   * - 10%
     - 55.6%
     - 12,300
   * - none
     - 47.4%
     - 304

The top's flow now holds nothing back. The run with all three fixes (R10) had 3,576 hold buffers after the
tree (setup -14.9 ps, hold +0.4 ps in the flow's constraints) and 461 tracks of overflow at global route.
