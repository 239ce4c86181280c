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

The project's checks on the final netlists (``make -f tools/checks.mk`` targets, the same as ``make signoff``
runs after the sign-off command):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, top with the partitions' chains
     - PASS: 40 of 40 chains shift exactly their length (889 and 890 cycles, 13,525 scan flops, 32 partition
       chains)
   * - MBIST through the TAP on the assembled final netlists
     - PASS: 2,500 core cycles, 28 macros, fail flags 00000
   * - flat timing of the assembled block, 8 mode-corners
     - FAIL: worst setup -138.0 ps (func, slow), worst hold -493.4 ps (shift and capture, slow)
   * - small targets
     - PASS: SLVT 1.3% of 178,174 cells, partition utilization 51.7%, widest channel 12.000 um; clock
       skew over all registers 134.5 ps at the slow corner (top registers 432 to 537 ps, partitions' 402 to
       421 ps)

``make signoff`` (started on commit ``d9b1076``, layouts as above) ran end to end in 105 minutes: the
partition gave SIGNOFF PASS again (27 groups, 19 minutes at eight jobs), the top SIGNOFF FAIL (18 passed;
failed: equiv, rtl, routing, ir, drc, lvs, slack, clocks, electrical; open: size, goals), and the project's
checks passed but the top's flat timing. Three of the top's failures were of its configuration: ``equiv``
and ``rtl`` stopped because the partitions' scan inputs, listed as rewired, match no port of the final
netlist (the listing is taken back), and ``ir`` stopped because the committed bump points were those of
R10's straps (the file is now generated from this layout). Excerpt::

   OPEN  size         1 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  lvs          6 of 7 items passed
         fail shorts: 701 shorts
   FAIL  electrical   13 of 25 items passed
         fail slew/func/SS: 36 pins over; worst u_tap_ctrl.tdo$_DFF_NN0_/RESETN 0.7203 ns (at most 0.32)
   FAIL  slack        67 of 84 items passed
         fail setup/func/SS: -0.13733 ns, g_ingress[0].u_ingress.head[312] to u_enq_alloc.new_request[24]
         fail hold/func/SS: -0.4692 ns, scan_in[11] to g_ingress[2].u_ingress.head[236]$_DFF_P_/SI
         fail hold/capture/SS: -0.4933 ns, prod_event[247] to g_ingress[3].u_ingress.input_event[55]
         fail removal/capture/SS: -0.39286 ns, rst_n to u_reset_sync.meta$_DFF_PN0_/RESETN
   PASS  power        4 of 4 items passed
   FAIL  routing      4 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          3 of 13 items passed
         note: the deck ran on 122 of the die's 609 windows
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   FAIL  clocks       28 of 32 items passed
         fail slew/func/TT: 83.473 ps (at most 60), g_ingress[5].u_ingress.head[508]$_DFF_P_/CLK; 4 of 13558
   PASS  sdc          39 of 39 items passed
   SIGNOFF FAIL evsched (not signed off): 18 passed; failed: equiv, rtl, routing, ir, drc, lvs, slack, clocks,
   electrical; open: size, goals

The crossings and structure groups pass since R10's fixes. Of the ``drc`` markers, 2,808 of rule M4.W.3 lie
at the corner of the north-west partition's macro column (13.3, 273.3 um); the partition's own sign-off ran
the deck on 36 of its 117 windows and did not cover that corner, so the partition's layout has to be checked
there with other windows before it is taken as clean.
