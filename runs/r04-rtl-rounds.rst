R04 Testbench figures over the RTL rounds
=========================================

The capacity run saturates all eight producers with targets that rotate over the groups, one forward hop
into higher-priority parallel queues, and consumers always ready. Its target is 3.57 G events/s (4
partitions x 893 MHz x 0.9994). Each row is the testbench on the RTL of that round, in the simulator that the
sign-off command uses; synthesis slack is at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - RTL
     - enqueue / dequeue (G events/s)
     - idle latency (cycles)
     - top cells, slack
     - qgroup cells, slack
   * - first version (``a9dfd2c``)
     - 2.477 / 2.475
     - 14
     - 47,581, -88 ps
     - 23,987, -8 ps
   * - round two (``ee41e41``)
     - 3.021 / 3.040
     - 14
     - 43,866, -144 ps
     - 22,980, -41 ps
   * - round three (``4ad60d0``)
     - 3.503 / 3.504
     - 16
     - 53,030, -88 ps
     - 23,584, +33 ps

What moved the figure, measured step by step in round two and three:

.. list-table::
   :header-rows: 1

   * - change
     - enqueue / dequeue
   * - consumer output buffers of four entries instead of two
     - 2.491 / 2.490
   * - maximal matching in the enqueue allocator (separable allocator before)
     - 3.034 / 3.025
   * - round-robin pointer fix, tie rotation, maximal egress matching
     - 3.021 / 3.040
   * - three-stage allocator (ROOM_LAG 6) and the scheduler's level fix
     - 3.383 / 3.388
   * - requests registered with the current grant removed
     - 3.409 / 3.414
   * - new events step aside for other partitions' forwards
     - 3.524 / 3.519
   * - spare read-ahead word per port, egress occupancy register
     - 3.503 / 3.504

The two-entry consumer buffer held each port to two events per four-cycle grant loop. The separable
allocator lost a grant whenever two partitions picked one producer. The scheduler chose its priority level a
cycle ahead, so a level whose last queue emptied left one cycle without a pick. The remaining 2% is lost in
the enqueue match: in about 4.5% of cycles a partition holds forward requests whose producers were all taken
by other partitions' forwards, while new requests wait behind them. A scratch prototype that matches forwards
first and then lets new events fill the remaining producers reached 3.570, but it needs two match passes in
one cycle, which does not fit the clock. The capacity target stays open.

The top's cell count rose in round three with the ranked match choices (about 2,400 cells), the spare words
and the occupancy registers. Of its 53,030 cells about 10,400 are single inverters beside the 13,150 flops:
the kit's scan-compatible flops have only an inverted output, and the netlist keeps every register's polarity
for the register-level checks.
