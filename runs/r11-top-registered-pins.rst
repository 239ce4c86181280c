R11 The top with registered event pins
======================================

The final RTL of this pass: the ingress and egress take the event pins into plain registers (commits
``b858c1d`` and ``0c1a84f``), and the reset synchronizer's select is built of kit cells (``f5760a1``). The top
went through the whole flow with the flow of commit ``cfa46b9`` (eight threads), then ``make signoff`` ran
both levels' sign-off and the project's checks (its verdicts are at the end).

Synthesis gave 52,878 cells (52,564 without buffers and ties) and 13,525 flops. Its layout estimate missed
the clock by 341 ps, on the enqueue allocator's match loop and on the consumer outputs, which are now a
select after registers; synthesis then optimizes every path only as far as the worst, so the ideal-clock
slack came out at -352 ps (-88 ps before). Placement and its repair took it back to -135 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - R11
   * - global route overflow (tracks)
     - 461
     - 31
   * - detailed route violations, first pass / end
     - 113,131 / 42,637
     - 63,928 / 8,213
   * - setup after the tree, flow constraints
     - -14.9 ps
     - -0.2 ps
   * - setup after routing, slow corner (router's extraction)
     - -275.8 ps, 851 ends
     - -158.2 ps, 268 ends
   * - hold after routing, fast corner (router's extraction)
     - -63.7 ps, 2,676 ends
     - -305.5 ps, 4,956 ends
   * - top registers' clock at the slow corner after routing
     - 400 to 560 ps
     - 238 to 540 ps
   * - ports without a buffer of their own
     - 905
     - 593

The routed violations fell to a fifth, since the logic that decoded the pins left the strip beside the ingress
macros, where the router's hot spots had been. The hold figures now include the scan-mode hold of the event
pins, which R10's flow constraints left out. Even with plain registers behind the pins that hold stays out of
reach at many of them: at ``g_ingress[2].u_ingress.input_event[59]`` the register's clock arrives at 243 ps
at the fast corner, hold misses by 44 ps there, and the same path has 27 ps of functional setup slack at the
slow corner, less than half of what 44 ps of padding costs there. The repair padded with RVT buffers.

Not closed in this pass and left for the next: the flow's own report counts 593 ports without a buffer of
their own although the floorplan stores the setting that keeps them (the sign-off's check of a buffer at each
switching port passes); the clock spreads over 300 ps after routing; the hand-off stage writes no SPEF of the
top, since extraction stops on the router's shorts.
