R05 The top through clock tree and routing
==========================================

The round-three netlist of the top (53,030 cells, 13,298 flops) with the routed qgroup of the same round as a
hard block, ``make -f flow/flow.mk evsched-route`` at four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - floorplan, scan swap, first placement, stitch
     - 40 chains of 888 and 889 flops, 33 lockup latches
     - 46 s
   * - placement
     - 24% of the die over detailed-route capacity, worst 146%
     - 62 s
   * - clock tree and repair
     - setup -83.3 ps (95 ends) and hold -58.2 ps (21 ends) at the slow corner, hold -37.3 ps at the fast
       corner, scan-mode hold -365.9 ps (3,396 ends); about 10,900 hold cells
     - 624 s
   * - global route
     - 881 overflowing edges with no layer adjustment
     - 150 s
   * - detailed route
     - stopped: 285,893 violations after the first pass, 337,443 after the second
     - 227 s

The clock tree holds the partitions' and ingress macros' clock pins off while the register tree is built.
The partitions then get a tree of their own from the clock port, delayed so that their registers (view
latency 202 ps at the slow corner) line up with the top's: top registers 300 to 447 ps, mean 373 ps;
partition clock pins 172 to 178 ps plus the view's 209 to 212 ps, so partition registers at 382 to 390 ps.
The ingress macros hang on the register tree 60 ps ahead of the registers (301 to 331 ps).

After the tree 33% of the die is over capacity, worst 310%, at the central channel beside the south partitions
(x 84 to 108 um, y 72 to 120 um). It is crossed by the 512 room bits, ``deq_event``, the allocator's event
registers and the ingress head traffic. The best trial (no wide rule on the clock nets, 5 ps hold margin)
brought the global-route overflow to 119 to 192 edges; detailed route then fell from 96,500 violations to
37,600 and stopped at its 12-minute limit with 54,076. That run was stopped too.

Scan-mode hold at the inputs is the second blocker. The locked port budgets of the scan modes count from the
pin with a minimum of 0 ns, so every input needs a full tree latency of padding (373 ps slow, 225 ps fast), and
in func the same inputs have about 550 ps for setup. The 3.4 um strip beside the ingress macros has no room
for that padding.

What would close it, not done in this pass: fewer wires across the central channel (the room bits could be
sent as a per-queue state of two bits, or only for the queues that change), a shallower hand-built tree at the
top, early-clocked input registers listed as timing offsets, and the top's cell count brought back towards its
estimate. The channels stay at 12 um.

Not run on the top: detailed routing to the end, the GDS, the sign-off command's layout, timing and deck
checks, the scan shift and gate-level MBIST checks on its final netlist.
