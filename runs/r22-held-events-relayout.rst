R22: held events and freed windows, both levels laid out again
===============================================================

The partition's scheduler and dispatch changed so that the later stage of the configuration rules always
drains and a held event holds back only the consumers it can use (design review rows aa to ac, and row v's
fix). Both levels were laid out again from synthesis, the partition in R21's outline. The record ends with
the ``make signoff`` run of commit ``41f2a67`` and the top's sign-off again at commit ``2c18092``, whose
figures the README gives.

Testbench
---------

Each new check was run on the RTL before the mend (commit ``626d6d1``), where it failed, and after it:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - before the mend
     - after
   * - ``deadlock``
     - an atomic event held for consumer 4 (window 31, then 20 with the later stage first filled by 16 new
       events) beside a later stage at level 3 fed by forwards
     - deliveries stop for good: the later stage's ring full and never picked beside seven empty windows
     - every event dispatched and answered
   * - ``deadlock``
     - a third queue at level 0 above a later stage at level 3, every window 16
     - deliveries stop for good with queues 0 and 14 full and every window full; release 1.0 (``6579cb4``)
       stops the same way
     - every event dispatched and answered
   * - ``latency``
     - a lone event into an empty queue at level 5 beside an atomic event held for one full consumer
     - not valid at any consumer pin within 400 cycles (420 cycles, once the held event's consumer answered)
     - 16 cycles
   * - ``atomic``
     - the forward-in-slot case with its first stage at level 1 again
     - the later event of the flow leaves for another consumer while its forward waits
     - pass

The partition's mutant check then failed (25 of 30 caught, at least 85% needed): four survivors sat in the
new logic or beside it, each in one unrolled term of the netlist (the claim of hold entry 3 on consumer 4,
the pressed rank of hold entries 2 and 4 for queues 8 and 4, and queue 11 counted at level 3). Three more
checks, each seen to fail on its mutant rebuilt by hand, took it to 29 of 30 (the ring wrapper's bypass,
listed, stays): a held bound event takes its consumer's next window ahead of a lower priority that reaches
dispatch as the window opens (``latency``), a lone event at level 6 waits while a queue at level 4 stays
backlogged (``config``), and held events of a pressed queue take an opened window ahead of held events of a
higher priority (``deadlock``). The twelve runs pass in both simulators and take about 33 to 38 s together
in the sign-off's simulator.

Partition
---------

Synthesis gives 28,803 cells (27,860 in R21): 75 more flops, and timing-driven sizing around the new stage-one
and dispatch logic (LVT cells 1,191 to 1,416; area 5,534 to 5,661 um2). At the computed size the partition
grew to 94.554 x 142.560 um (R21 93.528 x 141.210), every pin moved, and the top's detailed route stopped at
3,047 violations in the central channel (x 100 to 125 um), where R21 ended at 91; the router rested after
three starts at 3,047. The partition's floorplan now takes its core from the settings (R21's 92.448 x
140.130 um, 48.2% utilized at the floorplan against the target of 52%), so that the top keeps R21's pin
places; the top's global route then had 2 gcell edges short (R21 0) and setup -293.7 ps (R21 -321.3).

.. list-table::
   :header-rows: 1

   * - layout
     - global route (top)
     - detailed route (top)
   * - partition at its computed size, 94.554 x 142.560 um
     - 3 edges short after repair, 19,146 tracks over 115%; setup -322.4 ps
     - 3,047 violations, all but a dozen in the central channel (x 100 to 125 um); the router rested after three
       starts
   * - partition in R21's core, 93.528 x 141.210 um
     - 2 edges short after repair, 13,090 tracks over 115%; setup -293.7 ps
     - 102 violations after 15 rounds, 66 after the routed repair

In R21's core the partition's abstract keeps R21's pins, but its obstructions near the pin edge follow its
own wires, so the top's route differs from R21's all the same. It ends close to R21's (91 violations).

Sign-off
--------

``make signoff`` at commit ``41f2a67`` ran in a clone under ``/work`` whose build had every stage built from
identical inputs. Its status file reads ``evsched signoff exit 1``, ``evsched floorplan check failed`` and
``own checks failed``.

.. code-block:: text

   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL evsched (not signed off): 24 passed; failed: drc; open: routing, lvs, slack, electrical
   fail pending/rule/V6.S.1-2-3: nothing fails under the pending row evsched:drc:rule/V6.S.1-2-3: remove the row

The top's one failure was that pending row, whose spacing markers R22's route no longer has. With the row
removed and the others given R22's figures (commit ``2c18092``), the top's sign-off ran again on the same
build:

.. code-block:: text

   SIGNOFF OPEN evsched (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical
   fail setup/func/SS: -0.12322 ns, g_ingress[7].u_ingress.u_sram.bypass_q$_DFF_P_/QN to g_ingress[7].u_ingress.bus_event[22]$_DFF_P_/D; 92 of 21030 endpoints miss, by 2.334 ns in all
   fail output_setup/func/SS: -0.021044 ns, u_egress_alloc.cons_ready_q[3]$_DFF_P_/QN to cons_event[212]; 31 of 602 endpoints miss, by 0.2277 ns in all
   fail slew/func/SS: 28 pins over; worst g_ingress[4].u_ingress.bus_event[52]$_DFF_P_/D 0.586 ns (at most 0.32)
   fail shorts: 45 shorts (lvs); Short/M6: 45 (routing)

Both sign-offs of the top gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - R21
     - R22
   * - qgroup setup, hold
     - +69.5 ps, +6.1 ps
     - +38.7 ps, +8.5 ps
   * - qgroup power, static drop
     - 27.8 mW, 0.201%
     - 27.9 mW, 0.201%
   * - qgroup mutants caught
     - pass
     - 29 of 30
   * - top setup (func, SS), output setup
     - -127.6 ps (198 ends), -83.3 ps (171 pins)
     - -123.2 ps (92 ends), -21.0 ps (31 pins)
   * - top reset bound from ``rst_n``
     - -22.1 ps
     - met
   * - top hold (FF)
     - +2.3 ps
     - +8.3 ps
   * - top router violations, LVS shorts
     - 91, 52
     - 66, 45
   * - top power, drop VDD / VSS
     - 160.9 mW, 1.380% / 1.614%
     - 162.0 mW, 1.389% / 1.623%
   * - top slew pins over at SS, capacitance pins
     - 27, 1
     - 28, 0
   * - port registers' skew, clock-pin slew at TT
     - 27.0 ps, 51.6 ps
     - 31.0 ps, 49.4 ps
   * - workload dispatched
     - 2.384 G/s
     - 2.387 G/s

The project's checks (in ``make signoff``): scan shift passes through all chains of both levels (957 to 958
and 992 to 993 cycles), gate-level MBIST passes (2,500 cycles of ``clk`` at the top), the four-state reset
check passes, flat timing of the partition passes (+38.7 ps, +8.5 ps). Flat timing of the assembled block
fails on the reset bound (-131.6 ps, which the sign-off reads as met; not traced) and in ``core_clk``
(-123.8 ps, the sign-off -123.2 ps); its hold passes (+8.3 ps). The top's floorplan check fails on the
horizontal channels (56.1%, 63.9% and 54.4%) and the small-targets check on the partition's utilization
(59.0%). Neither the partition views' report, ``make handoff`` nor ``signoff run --release`` was run on this
layout.
