R02 qgroup from placement to GDS
================================

The round-two netlist of qgroup (22,980 cells) through the whole layout flow, ``make -f flow/flow.mk
qgroup-final qgroup-timing qgroup-abstract`` at four threads, about 1 min 50 s of wall time. Timing is the
router's own report on extracted parasitics (``build/qgroup/reports/route_timing.rpt``).

The first pass counted the partition's scan-mode port budgets from the pin. The clock tree puts the registers
about 250 ps after the pin, so every input needed about 250 ps of hold padding. On ``out_grant``, which the
partition uses in the cycle it arrives, that padding cost the functional setup check its last picoseconds::

   corner slow  setup: worst -1.4 ps (16 ends, all port paths)   hold: worst -165.8 ps (88 ends)
   corner fast  setup: worst 201.0 ps                             hold: worst -94.4 ps (176 ends)

A partial sign-off run on that layout (placement, macros, grid, routing, antenna, slack, clocks) passed all
but slack, which failed on hold in shift and capture (-161 ps, ``out_grant`` to ``out_count``).

The top registers every boundary signal on the same clock tree, so the scan-mode budgets now count from the
registers' mean clock arrival as the functional ones do, and the new ``flush`` input got its budget. The rerun
on the same netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - budgets from the mean arrival
   * - setup, slow corner
     - -1.4 ps
     - +73.3 ps
   * - hold, slow corner
     - -165.8 ps
     - +25.9 ps
   * - setup, fast corner
     - +201.0 ps
     - +237.9 ps
   * - hold, fast corner
     - -94.4 ps
     - +10.4 ps
   * - hold at the register files' inputs, fast corner
     - +12.1 ps
     - +17.3 ps
   * - hold buffers
     - 1,956
     - 1,325
   * - register clock skew, slow corner
     - 17.7 ps
     - 24.1 ps
   * - utilization of the core
     - 56.3%
     - 55.6%
   * - router violations, global-route overflow
     - 0, 0
     - 0, 0

The die is 80.892 x 122.040 um, larger than the plan's 70 x 106 um because the partition's cells take
3,967 um2 (with taps) against the 2,400 um2 of the plan's 0.1 um2 per cell. The five register files stand in
two columns on the west side, mirrored so their pins face the logic. Their columns were snapped so that the
pin edge lies on an M5 track, which took the router from 694 violations, all at the first column's pins, to
none. Scan chains: 8 chains of 683 and 684 flops.
