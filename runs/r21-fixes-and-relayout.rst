R21: four design faults mended, scan_en timed, both levels laid out again
=========================================================================

Release 1.0 had four design faults (design review rows v to y) and three weak sign-off items: the top's
static drop was measured on the bump map of an older, smaller die, the workload run offered three quarters
of the rated traffic, and ``scan_en`` was timed in no mode (row z). The RTL of both levels changed, so both
were laid out again from synthesis. The record ends with the ``make signoff`` run of commit ``0e4e138``, whose
figures the README gives.

Testbench
---------

Each new check was run on the RTL before its mend, where it failed, and after it:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - before the mend
     - after
   * - ``deadlock``
     - two-stage flow under the configuration rules, six seeds of 8,000 cycles and a drain
     - seeds 5 and 6 stop for good (both rings full, every window held)
     - pass
   * - ``resets``
     - MBIST start whose Update-DR edge meets the release of ``rst_n``
     - the four releases at the edge hang ``prod_ready`` past 2,070 cycles
     - pass
   * - ``config``
     - every register read one to four cycles after its write
     - 64 failures (pool reads one and two cycles after the write)
     - pass
   * - ``workload``
     - dispatched rate at the rated offer, 2.38 G/s within 2%
     - 1.779 G/s with the old producer
     - 2.385 G/s
   * - ``capacity``
     - 3.57 G/s each way at the reset windows, targets rotating over the groups
     - 3.572, does not fail (pending row ``capacity_tie_order``)
     - 3.572

The capacity run shows no loss on the earlier design. A probe of that design in the same run found two or
more partitions picking the same consumer in 87% of cycles, as the fault's cause says, but the egress
allocator still granted every partition in every cycle and no hold buffer filled. About 160 readings of the
recipe (producer order, answer delay, one answer order across partitions, start phase, events queued) gave
3.567 to 3.572. One of them, with a consumer that answers in one order across all partitions, deadlocked the
earlier design at 2.47 G/s; the mended design drains it at 3.572. The atomic run's forward-in-slot case now
puts both stages at level 0, since a held event of a higher priority stops every pick of a lower one.

All twelve runs pass in both simulators; the twelve take 32.6 s together in the sign-off's simulator.

Partition
---------

``group_index`` first took a place at the head of the pin order, which moved every other pin by up to 0.2 um.
The top's global route then had 25 gcell edges short where it had had 1, and the detailed route ended with
12,312 violations (the hot spots at the partitions' M6 band edges, x 105 and 117 um). The two pins now take
two slots of the gap below the first pin group, so that every other pin keeps its place, and the top's route
came back to 1 edge short. Synthesis gives 27,860 cells (27,402 before); the floorplan sizes the partition
at 93.528 x 141.210 um (93.204 x 140.670) and the die follows at 223.056 x 318.378 um.

Top layout
----------

Timing ``scan_en`` from its pin asks for a clock latency of padding at every scan flop. Placement parasitics
put the clock of the gated bus rows at 247 ps at the fast corner where global route put it at 432 ps,
because the clock nets' global-route wires carry twice the capacitance of the estimate::

   clkbuf_1_0_0_clk/Y   placement  41.1 fF  44.4 ps    global route  90.2 fF  60.6 ps
   clkbuf_2_1_0_clk/Y   placement  17.2 fF  30.0 ps    global route  25.1 fF  73.8 ps
   bus_event[82]/CLK    placement 246.6 ps             global route 431.9 ps

So ``scan_en`` passed hold after the clock tree stage and missed it by 62.7 ps on 574 flops at global route,
and the scan inputs behind the gated rows missed it by up to 104 ps. Three changes followed:

* the clock tree stage delays the root of the ``scan_en`` tree until its hold slack at the fast corner is
  130 ps on placement parasitics (7 buffers);
* the congested global route, which skipped every repair, now gets hold repair alone: 1,492 ends short of
  hold, 6,065 hold buffers, no gcell edge short afterwards. A trial with the whole repair there buffered
  59,349 nets (``repair_design``) and was stopped;
* the routed repair leaves out slew and load on the top. Its targets there count edges sharpened for
  coupling over the partitions (15,900 pins, against 11 over the sign-off's slew limit in R20), and one
  kept round had traded setup from -166 to -303 ps for them.

.. list-table::
   :header-rows: 1

   * - layout
     - global route
     - detailed route
     - routed (router's estimate)
   * - first, group_index at the head of the pins
     - 25 edges short
     - 12,312 violations
     - not routable
   * - pins kept, no ``scan_en`` root delay
     - 1 edge short; hold -101.0 ps
     - 126 violations
     - setup -170.3 ps, hold -68.2 ps
   * - ``scan_en`` root delay
     - 0 edges short; hold -90.8 ps
     - 161 violations
     - setup -166.0 ps, hold -48.8 ps
   * - hold repair at global route, routed repair without slew and load
     - 0 edges short; hold +5.2 ps after repair
     - 91 violations in 827 s
     - setup -160.0 ps, hold +2.2 ps; the routed repair found setup too far off to pay for new wires

Reset bound
-----------

The first sign-off of that layout read setup -554.6 ps in func from ``rst_n`` to the test-mode select of the
reset synchronizer (``u_reset_sync.u_select/A2``). The layout's constraints time ``rst_n`` only in the scan
modes, where the test-mode reset needs padding, and the func bound of one period applied to every path from
the pin, the select's test input too, which carries nothing while ``test_mode`` is 0. The bound now reaches
the synchronizer's flops, as its reason says. The same run's capture hold from ``rst_n`` through the select
had 379 ps to spare at the fast corner. The bound to the synchronizer's flops is still missed by 22.1 ps at
SS, on padding that the scan modes' hold repair put ahead of the synchronizer's branch.

Supply sources
--------------

``make signoff`` now writes the top's supply sources from the final DEF into ``signoff/evsched.power.toml``
and holds them to the bump grid of the outline. The check was seen to fail on the earlier file::

   power_sources: /dev/fd/63 holds 24 bumps (4 x 6), the outline gives 35 (5 x 7)

With the 35 bumps and the rated workload, the first sign-off read VDD 1.380% and VSS 1.614% (limit 1.8%) at
160.9 mW, where R20 read 1.785% and 1.814% at 150.6 mW on 24 bumps.

Sign-off
--------

``make signoff`` at commit ``0e4e138`` ran in a clone under ``/work`` whose build reran the stages whose
inputs had changed: the top from its floorplan on, the constraints being inputs of every stage, with the
same result as before at eight threads (91 router violations). Its status file reads ``evsched floorplan
check failed`` and ``own checks failed``.

.. code-block:: text

   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN evsched (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical
   fail setup/func/SS: -0.12756 ns, g_ingress[3].u_ingress.u_sram.bypass_q$_DFF_P_/QN to u_mbist.mismatch[3]$_SDFF_PP0_/D; 198 of 21030 endpoints miss, by 9.578 ns in all
   fail output_setup/func/SS: -0.083339 ns, u_egress_alloc.g_buffer[6].u_buffer.filled[1]$_SDFF_PP0_/QN to cons_event[427]; 171 of 602 endpoints miss
   fail recovery/func/SS: -0.022065 ns, rst_n to u_reset_sync.released$_DFF_PN0_/RESETN; 2 of 88 endpoints miss
   fail slew/func/SS: 27 pins over; worst load_slew23821/A 0.777 ns (at most 0.32)
   fail shorts: 52 shorts (lvs); Short/M6: 59 (routing)

.. list-table::
   :header-rows: 1

   * - figure
     - R20
     - R21
   * - qgroup setup, hold
     - +59.4 ps, +9.2 ps
     - +69.5 ps, +6.1 ps
   * - qgroup power, static drop
     - 26.2 mW, 0.180%
     - 27.8 mW, 0.201%
   * - top setup (func, SS), output setup
     - -124.2 ps, -15.6 ps
     - -127.6 ps, -83.3 ps
   * - top hold (FF)
     - -69.2 ps (347 ends)
     - +2.3 ps
   * - top router violations, LVS shorts
     - 84, 66
     - 91, 52
   * - top power, drop VDD / VSS
     - 150.6 mW, 1.785% / 1.814% (24 bumps)
     - 160.9 mW, 1.380% / 1.614% (35 bumps)
   * - top slew pins over at SS
     - 11
     - 27
   * - port registers' skew, clock-pin slew at TT
     - 58.1 ps, 72.4 ps
     - 27.0 ps, 51.6 ps
   * - workload dispatched
     - 1.779 G/s
     - 2.384 G/s

Most of the 198 setup ends lie in the egress allocator, from the registered consumer ready to the match and
the output buffers, and the consumer event pins; a hold repair resized the output buffers
there to hold cells (``output22697``, an ``HB1xp67``, 66 ps on ``cons_event[427]``). That trade, the reset
bound's 22.1 ps and the slew pins, which the routed repair no longer takes on, are the next work.

The project's checks: scan shift passes through all chains of both levels (947 to 948 and 985 to 986
cycles), gate-level MBIST passes (2,500 cycles of ``clk`` at the top), the four-state reset check passes,
flat timing of the partition passes (+66.5 ps, +6.2 ps). Flat timing of the assembled block fails: setup
-282.1 ps on the reset bound, which it reads 237 ps longer than the sign-off does, -178.2 ps at the consumer
event pins, and hold -15.6 ps on 135 ends at FF, where the sign-off with the partition's views reads +2.3 ps.
Why the two disagree by that much was not traced. The top's floorplan check fails on the horizontal
channels (56.1%, 63.1% and 52.8%) and the small-targets check on the partition's utilization (57.5%).
Neither the partition views' report nor ``signoff run --release`` was run on this layout.
