R06 qgroup sign-off on the round-three layout
=============================================

The round-three netlist of qgroup (23,584 cells) through the layout flow with buffered ports, then
``signoff run signoff/qgroup.toml --only logic,timing,layout,decks`` (out folder ``build/signoff/qgroup``) and,
separately, ``--only lock,design,bench,coverage,mutants`` (out folder ``build/signoff/qgroup-fn``). The layout
of these runs is that of RTL commit ``4ad60d0`` with the flow of commit ``0af3b08``, before the macro grid
change below.

All groups pass but the static IR drop::

   FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.64843 % (at most 0.6), 4.54 mV at u_queues.g_ring[1].u_ring.u_macro (4.76, 61.44)
        fail drop/VSS: 0.63329 % (at most 0.6), 4.43 mV at u_queues.g_ring[1].u_ring.u_macro (4.76, 61.056)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +47.4 / +163.2 / +224.7 ps
   * - hold slack, every mode, fast / slow
     - +10.0 / +35.4 ps
   * - clock latency, skew, slew (typical)
     - 208 ps (slow), 27.4 ps, 26.7 ps
   * - power on the workload run
     - 46.7 mW, of which 39.7 mW in the five macros
   * - utilization (cells, taps and macros over the core)
     - 55.8%
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - mutants, coverage
     - bars passed (26 of 30, 15 of 20); lines and branches over 99%
   * - scan shift through the 8 chains (project check)
     - pass, 688 and 689 flops a chain
   * - flat timing, every mode at both corners (project check)
     - worst setup +47.6 ps, worst hold +10.0 ps

The same drop was read with M6 bands over a third and over half of the height, so the bands are not the
limit. The drop sits at the macro's own supply pins on M4, which reach the grid only where M5 straps cross
them. The macro grid's M5 straps were made twice as wide (0.216 um) and twice as dense (1.08 um pitch). The
rerun (``--only ir,power,routing,drc,grid``, out folder ``build/signoff/qgroup-ir``) passes::

   PASS  ir           drop/VDD: 0.20657 % (at most 0.6), 1.45 mV at clock_macro_buffer_0 (28.242, 47.79)
                      drop/VSS: 0.23443 % (at most 0.6), 1.64 mV at u_queues.g_ring[1].u_ring.u_macro
   PASS  drc, routing, grid, power

With the denser grid the router's timing is +50.9 ps setup at the slow corner and +10.5 ps hold at the fast
corner, with no router violations. A whole sign-off run of this layout follows in R07.

The utilization target of 52% is missed: the floorplan is sized at 52% from the netlist and the scan swap, and
clock buffers, 1,100 hold buffers and port buffers add 3.8 points. The nine mutants that survived the
partition's draw got directed checks (seven now caught in scratch copies, two not visible at the ports).
