R10 The top's first pass to GDS and sign-off
============================================

The round-three netlist of the top with the ``qgroup`` views of R08 and the fixes of R09, through detailed
route, GDS and views (``make -f flow/flow.mk evsched-final evsched-timing evsched-abstract``, eight threads,
``ROUTE_ALLOW_CONGESTION=1`` on the command line, since global route left overflow), then the whole sign-off
run ``signoff run signoff/evsched.toml -j 4`` (out folder ``build/signoff/evsched``). Flow of commit
``b585cde``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - placement
     - 10,844 um2 of cells in 14,326 um2 of channels (76%); 13,400 buffers from timing-driven placement
     - 1.5 min
   * - clock tree and repair
     - top registers at 383 ps (slow), partitions' registers balanced to them; setup -14.9 ps, hold +0.4 ps
       (flow constraints); 3,576 hold buffers
     - 6 min
   * - global route
     - 461 tracks of overflow, 47% of the tracks in use; setup -310 ps on the route's wires, not repaired
       since the route overflowed
     - 0.6 min
   * - detailed route
     - 113,131 violations after the first pass, 42,637 at the end, where the passes stopped gaining
     - 15 min

After routing the top's registers see the clock between 400 and 560 ps at the slow corner (383 ps mean after
the tree): the clock nets detour round the crowded channels. The partitions' registers stand at 385 to
409 ps. Router hot spots lie in the central channel at the south end (x 95 to 110 um, y 5 to 20 um) and all
along it, where every partition's pins meet the allocators and the test logic.

Sign-off, failing groups (excerpt)::

   OPEN  size         1 of 2 items passed
   FAIL  structure    5 of 6 items passed
         fail latch: 33 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
   FAIL  crossings    7 of 11 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry: u_mbist.done (core_clk) to
              u_tap_mbist_dr.g_sync[4].u_done_sync.meta (tck), u_mbist.fail ...
         fail reset/rst_n: rst_n to busy_q[0]: stage 1 of 2 (busy_q[0]) must feed one flip-flop of its own
              clock and nothing else ...
   FAIL  lvs          6 of 7 items passed
         fail shorts: 861 shorts ...
   FAIL  equiv        5 of 6 items passed
         fail macros: 32 of 1748 macro inputs differ from the synthesised netlist: u_qgroup1/scan_in[7], ...
   FAIL  electrical   12 of 25 items passed
         fail slew/func/SS: 124 pins over; worst scan_en_buffer_1_1076/A 1.352 ns (at most 0.32)
   FAIL  slack        66 of 84 items passed
         fail setup/func/SS: -0.75498 ns, rst_n to u_enq_alloc.new_request[0]$_SDFF_PP0_/D; 2196 of 27779
              endpoints miss
         fail hold/func/FF: -0.064633 ns, g_ingress[3].u_ingress.head[84]$_DFF_P_/QN to
              g_ingress[3].u_ingress.head[340]$_DFF_P_/SI; 1390 of 27801 endpoints miss
         fail hold/capture/SS: -0.44913 ns, prod_event[444] to g_ingress[6].u_ingress.event_q[60]$_DFF_P_/D
   FAIL  routing      4 of 44 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 7.4989 % (at most 1.8), 52.5 mV at g_ingress[0].u_ingress.u_sram.u_macro
         fail drop/VSS: 11.318 % (at most 1.8), 79.2 mV at g_ingress[7].u_ingress.u_sram.u_macro
   FAIL  rtl          3 of 6 items passed

Diagnosis and what followed:

* Latches, the top controller's MBIST flags and the partitions' rewired scan inputs were missing from the
  sign-off configuration; they are listed now.
* The reset crossing and the func setup from ``rst_n``: synthesis mapped the reset synchronizer's test-mode
  select to an ``OA222`` with a consensus term, so the reset pin reached 1,769 registers past the
  synchronizer in func. The select is now built of two kit cells in the wrapper.
* The ``scan_en`` tree kept all its nets from repair; over the top's die its upper nets cross the die. The
  top now lets repair put repeaters on them.
* Func hold on shift paths at the fast corner comes from the routed clock's spread (400 to 560 ps), which
  the congestion causes.
* Capture hold at the event inputs is row l of the design review (R09); the RTL now puts the event pins into
  plain registers (R11).
* Static IR drop: the drop is high over the whole die (VSS 32 to 65 mV on average by column), not only at
  the macros. The workload draws 267 mW, 4.5 W/mm2, and the M8 and M9 straps (1.6 um every 10 um for each
  net) spread the bump currents poorly. The straps go to the layers' widest, 2 um every 6 um.
* ``rtl`` compared the layout with the working tree's RTL, which already held the changes of R11.

A taller partition outline was tried on the same netlist in a scratch build (partitions of 52 x 205 um,
die 140 x 447 um, 20% more channel area, 66% cell density in the channels). Global route overflowed more
(1,177 tracks), the clock tree was 60 ps deeper, hold repair took 7,168 cells, and the detailed route stood
at 74,939 violations after five passes against 71,568 here. It was not kept.
