R20: the release run of 1.0
===========================

Both levels were built from a clean clone by ``make signoff``: the partition and the top from synthesis to
GDS, the sign-off command on each, and the project's own checks. The layouts are those of the flow of commit
``066708d`` (the R19 flow: the ingress read loops' regions and the channels' M5 straps every 4.32 um), built
once in that clone; the later commits change no input of a layout stage, so every later ``make signoff``
found each stage up to date and ran the sign-off command and the checks again on the same databases.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it gave
   * - 1
     - ``066708d``
     - both layouts; ``qgroup`` SIGNOFF PASS; the top's floorplan check failed on the channels' fill and
       ``make`` stopped before the top's sign-off
   * - 2
     - ``89f311b``
     - a failed floorplan check is written to the status and the run goes on: SIGNOFF PASS ``qgroup``,
       SIGNOFF FAIL ``evsched`` (failed: crossings, ir, drc, sdc; open: routing, lvs, slack, clocks,
       electrical)
   * - 3
     - ``8d24c01``
     - the release verdicts, with the crossing entry and pending rows of ``2b7028c``: SIGNOFF PASS
       ``qgroup`` (27 items), SIGNOFF OPEN ``evsched`` (21 passed; open: routing, ir, drc, lvs, slack, clocks,
       electrical, sdc); recorded in ``runs/signoff.csv``

The figures below are those of runs 2 and 3, which read the same databases; where run 3 differs, it is said.

Partition
---------

The partition's layout took about 11 minutes at four threads. SIGNOFF PASS ``qgroup`` (27 items): setup
+59.4 ps (func, SS), hold +9.2 ps (FF), 26.2 mW at the workload, static drop 0.180% (limit 0.6%), 27,402
cells at synthesis. Its mutants leave two survivors (10, the ring wrapper's bypass data, and 99, the flow
table's retry reset), as before.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global placement, scan stitch, placement, clock tree, global route
     - under 70 s together at eight threads
   * - global route
     - setup -248.2 ps, hold -122.4 ps on global-route parasitics before repair; the route goes on with 2
       gcell edges short of tracks (``ROUTE_ALLOW_CONGESTION``), so its repair is skipped
   * - detailed route
     - 19,555 violations after the first pass, 84 at the end, in 1,249 s at eight threads (R19's four-thread
       route of the same layout: 1,937)
   * - ECO on the routed database
     - 893 s; the router's estimate of the routed layout read setup -126.7 ps and hold -69.9 ps; every
       round of repair was undone, since its new wires added violations, and the route kept its 84
   * - floorplan check
     - fails: the south, middle and north channels 56.3%, 63.9% and 53.3% filled at placement (at most 50%),
       the west, centre and east ones 39.9%, 37.6% and 41.8%
   * - scan
     - 40 chains of 982 to 983 cycles; the partition's 8 chains of 944 to 945

The regions of R19 hold each port's read loop in the horizontal channel nearest its register file, about
1,300 um2 of cells in all, which R16's placement spread over every channel. The channels together are 47.9%
filled, so the fill target asks for nearly even channels; R16 met it and routed with 1,575 violations.

Top sign-off
------------

Run 2 (``signoff run signoff/evsched.toml``, 1,949 s at eight cores) ended SIGNOFF FAIL evsched, 20 passed:

.. code-block:: text

   FAIL  crossings  unlisted/func: 2 crossings with no [[crossing]] entry: scan_lockup_0 (tck) to u_qgroup3.scan_in[0] (core_clk), scan_lockup_1 (tck) to u_qgroup3.scan_in[1] (core_clk)
   OPEN  electrical slew/func/SS: 11 pins over; worst rebuffer15963/A 0.3962 ns (at most 0.32)
   OPEN  slack      setup/func/SS: -0.12419 ns, g_ingress[1].u_ingress.release_entry_group[3]$_DFF_P_/QN to u_release_lane.credits[6]$_SDFFE_PP0P_/D; 60 of 21031 endpoints miss, by 1.622 ns in all
                    output_setup/func/SS: -0.015582 ns, u_egress_alloc.g_buffer[2].u_buffer.filled[0]$_SDFF_PP0_/QN to cons_event[159]; 24 of 602 endpoints miss
                    hold/func/FF: -0.069162 ns, credit_return[3]$_SDFF_PP0_/QN to g_ingress[0].u_ingress.bus_event[25]$_DFF_P_/SI; 347 of 21049 endpoints miss, by 5.307 ns in all
   OPEN  lvs        shorts: 66 shorts
   FAIL  ir         drop/VSS: 1.8136 % (at most 1.8), 12.7 mV at u_qgroup0 (58.575, 232.998); drop/VDD 1.7853 % passes
   OPEN  routing    shorts: 72 shorts; 71 of them on M6 between x 104.9 and 117.2 um
   OPEN  clocks     port_skew/func/SS/core_clk: 0.058073 ns (at most 0.05599); 192 of 2810 port registers over
                    slew/func/TT: 72.351 ps (at most 60), g_partition[2].deq_register[52]$_DFF_P_/CLK; 1 of 9106 pins over
   FAIL  sdc        input_delay/shift: cons_ready[0] ... and 525 more: [0.4351, 2.935] ns against the pin edge at SS (min at most 0, max at least 2.5)
                    output_delay/shift, input_delay/capture, output_delay/capture alike
   FAIL  drc        rule/M4.W.3: 4558 markers; pending rows rule/M*.S.*, rule/V*.S.1-2-3 and rule/M7.AUX.3: nothing fails under them
   PASS  levels, goals (3.572 G events/s each way, idle latency 16 cycles, MBIST 2,679 cycles), size (34,713 cells against 48,000), power (150.6 mW)

What each failure was, and what followed:

* crossings: the two chains of TAP flops end in lockup latches on ``tck`` that feed chain 0 and 1 of
  ``u_qgroup3``. The partition is a timing view at the top, so the case analysis of ``scan_en`` cannot reach
  the scan mux inside it, and the search takes the scan input for data. It carries data only in shift and
  capture, where ``clk`` and ``tck`` carry one scan clock. Commit ``2b7028c`` lists it as a crossing of
  scheme ``other`` in func and mbist, with that reason.
* drc: the three DRC rows of the first design's router violations no longer fail and are removed. M4.W.3
  was run again on this new layout, as the tool's row asks: its 4,558 markers lie at x 10 to 21 um and 200
  to 210 um, the register-file columns of the west and the mirrored east partitions, and the check's note
  names only the top's own register file as a black box taken as its LEF pins, so the ``tool:`` row stands
  with the new figure.
* sdc: the locked limits' entry for ``prod_*`` and ``cons_*`` in shift and capture gives the budget without
  ``against``, and the sign-off command binds each key from the first entry that sets it, so the later
  ``"*"`` entry's ``against = "pin"`` holds the event ports to the pin edge. The specification (design review
  row l) counts them from the mean clock arrival in the scan modes as in func, and the constraints do so:
  [0, 2.5] ns from the mean arrival of 0.435 ns reads [0.435, 2.935] ns at the pin. The limit misstates the
  specification; the four items are pending rows.
* ir: the VSS drop of 1.81% exceeds the top's 1.8% inside the north-west partition; R16 dropped 1.38% and
  1.24%, with the channels' M5 straps twice as dense and without the read loops' regions. Which of the two
  changes raised it was not measured; pending with both named.

Run 3 on commit ``8d24c01`` gave the verdicts of the release, with every figure as in run 2: the crossings
pass with the new entry, and the items above stand open under their pending rows. Its figures are in
``runs/signoff.csv`` and the README. The project's checks below gave the same lines in runs 2 and 3.

Project checks
--------------

.. code-block:: text

   scan shift qgroup: PASS 8/8 chains shift exactly their length, order as in the netlist (944..945 cycles, 7553 scan flops)
   mbist qgroup: PASS 1800 core cycles (under 50000), done 1, fail 0, 5 macros
   flat timing qgroup: PASS worst setup 59.5 ps, worst hold 9.2 ps over 8 mode-corners
   small targets qgroup: FAIL SLVT 0.0%, partition utilization 58.2%, clock skew over all registers 28.4 ps
   scan shift evsched: PASS 40/40 chains shift exactly their length, order as in the netlist (982..983 cycles, 9073 scan flops, 32 partition chains)
   mbist evsched: PASS 2500 core cycles (under 50000), done 11111, fail 00000, 28 macros
   flat timing evsched: FAIL worst setup -124.9 ps, worst hold -69.0 ps over 8 mode-corners, 4 x qgroup flat
   small targets evsched: FAIL SLVT 0.7%, partition utilization 58.2%, widest channel 12.000 um, clock skew over all registers 143.0 ps
   run reset_check: PASS
   view timing evsched: PASS largest difference 3.3 ps over 48 comparisons (margin 10 ps)

The view check (``make check-views-evsched``) ran separately on the same databases after run 2; its report, written
by ``checks/view_timing.py``, is committed unchanged as ``runs/r20-view-timing.rpt``.

Trials after the release layout
-------------------------------

Two repairs were tried on the release layout's databases and not kept:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - ECO stage without the routed repair's slew and load step (its crosstalk buffering had added 6,312
       buffers in the release run's first round)
     - five rounds at four threads on a copy, each undone: with up to 1,740 new hold buffers a round the
       route rose from 84 to between 89 and 99 violations; hold stayed at -69.9 ps, setup improved to
       -108.3 ps only in rounds that were undone
   * - global route's repair of slew, load and hold kept on the congested route, setup repair left out
       (commit ``846d465``, taken out again in ``8d24c01``)
     - 5,310 hold buffers at 967 failing ends, and the global route after them detoured so far that setup
       fell to -6,288 ps (TNS -3,054 ns) with hold at -228 ps; not routed further

Both say the same: the channels have no room for the hold buffers once the route is drawn. The worst hold
path runs from ``credit_return[3]`` through two hold buffers to the scan input of port 0's event bus register
``bus_event[25]``, whose clock passes the bus row's clock gate and arrives 129 ps after the launching flop's
(0.348 against 0.219 ns at FF); most of the 347 ends are scan inputs, the rest the same bus registers' data
inputs from the register file's bypass. The tree builder balances the gated branches coarsely, so the cause
lies in the clock tree of the gated bus rows and in chain neighbours on ungated clocks; balancing those
branches, or stitching each gated row's registers next to each other, would address it before the channels
fill.

Hand-off views
--------------

``make handoff`` ran in the same clone after run 3 began, on the same databases, and collected 30 files; its
manifest, written by ``scripts/manifest.py``, is committed unchanged as ``runs/r20-handoff-manifest.txt``. It
names ``066708d`` for every stage that wrote a view and ``8d24c01`` for the top's LEF and Liberty, which
``make signoff`` does not build. Eleven of the top's views are marked as written from a modified tree: the
top's stages of run 1 ran after the partition's sign-off had written its figures to ``runs/signoff.csv`` in
that clone, which no layout stage reads.

Release bars
------------

After run 3, ``signoff run --release`` ran on each level in the same clone, each with its own output folder,
one after the other:

.. code-block:: text

   SIGNOFF PASS qgroup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL evsched (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, faults

The release bars also compare the recorded figures (the ``record`` item), which passed at both levels.
