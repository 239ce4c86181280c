R14 Register files clocked only when accessed, and a cap on the top's placement density
======================================================================================

R13 left the top's static IR drop at 2.80% (VDD) and 2.94% (VSS) against 1.8%. This run found that the
register files' clock pins drew most of the block's power, gated them (design review row n), and rebuilt both
levels. The top's first layout of the new netlist routed far worse than R12's; its cause was found in the
placement, and a cap on the placer's density was added. The figures below come from layouts built with the
flow of commit ``e37260c`` and from ``signoff run`` on them; no ``make signoff`` from a clean clone was run
after the change.

Where the power went
--------------------

R13's power report at the workload gave the block 267.7 mW, of which 250.0 mW lay in the macros: each
partition 46.6 mW (39.7 mW of it in its five register files), and each of the eight ingress register files
7.9 mW. A register file's timing model takes 1.345 pJ on each edge of each of its two clock pins, 4.8 mW
at 893 MHz when clocked on every cycle, on top of the 3 mW that the specification counts for each active
macro. The macros' own enables were set on few cycles. Counted in the workload's window of the testbench
(4,000 cycles, RTL simulation):

.. list-table::
   :header-rows: 1

   * - register files
     - reads and writes, each
     - share of cycles
   * - ingress, eight
     - 84 to 130
     - 2 to 3%
   * - queue rings, sixteen
     - 449 to 559
     - 11 to 14%
   * - flow tables, four
     - 1,995 to 2,120
     - 50 to 53%

Each wrapper now passes the clock to the macro's read and write clock pins through clock gates enabled by
its registered read and write enables (test enable on ``scan_en``). The macro does nothing on an edge whose
enable is low, so its behaviour is unchanged: every testbench run passes in both simulators, and sign-off's
``rtl`` and ``equiv`` checks pass at both levels.

Before the top was rebuilt, the drop was estimated by running the sign-off command's own analysis script
again on R12's layout with the powers that the gates would give (the partitions' 25.8 mW from the run
below, the ingress register files at their access rates); this is an estimate, not sign-off:

.. list-table::
   :header-rows: 1

   * - register files gated
     - VDD
     - VSS
   * - none (R13, sign-off)
     - 2.800%
     - 2.937%
   * - the partitions' only
     - 2.597%
     - 2.675%
   * - all 28
     - 1.532%
     - 1.430%

The ingress register files sit at the die's west corners, where the drop is worst, so both levels take the
gates.

The gates in the clock tree
---------------------------

The clock tree script holds the register files' clock pins off the tree and hangs each on a buffer that
puts it 60 ps ahead of the registers (``CTS_MACRO_LEAD``). It now does the same with the clock pins of the
gates in front of a register file, and aims the lead at the register file's own pin. The wrapper's gate, an
``ICGx1``, drove the 25 fF pin with 290 ps of slew and 190 ps of delay at the slow corner: the first
partition run put its register files 120 ps behind its registers and placed 3,205 hold buffers. The gates
in front of register files now take the size ``CTS_MACRO_GATE`` (``ICGx8DC``, 35 ps of slew and 37 ps of
delay); the partition then placed 960 hold buffers, with its register files 28 ps ahead of the registers'
mean after routing.

The partition
-------------

``signoff run signoff/qgroup.toml --record`` on the rebuilt partition::

   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Power at the workload fell from 46.6 to 25.8 mW (register files 39.7 to 18.8 mW), the partition's drop from
0.258% to 0.137%; setup slack +84.4 ps, hold +9.1 ps (R08: +87.4, +9.8). ``runs/signoff.csv`` holds the new
figures. The project's checks of the partition (scan shift, flat timing, small targets) pass.

The top's first layout
----------------------

The top's netlist with the gates has 51,986 logic cells (R12: 52,564). Its first layout (flow of commit
``0a22ae0``) ended the detailed route with 109,553 violations, 900 shorts and four open nets. Placement had
ended at -463 ps where R12's ended at -113 ps: the ingress head registers lay up to 220 um from their
register file (those of ingress 1, whose register file is at y = 224 um, at y = 6.5 um), and the repair
after the clock tree rebuilt 3,752 cones of logic. The placer had raised its target density to 0.99, and the
global route after the tree left 78,698 tracks over 115%, with a hot spot at 414% of what detailed routing
can fill at (93.5, 73.0) um. An open net left an empty connection section in the sign-off command's
parasitics, which its timer could not read, so slack, clocks, electrical, power and IR drop could not be
judged on that layout. The layout was not kept.

The cap on placement density
----------------------------

The placer swells cells where routes are crowded and may then pack a region up to a density of 0.99. The
flow now caps that density for the top (``PLACE_MAX_DENSITY = 0.85``, the placer's
``-routability_max_density``); the channels hold 71 to 78% of cells on average, so a cap of 0.85 leaves
the placer room while barring the piles. A run of R12's top netlist on the new partition, without the cap,
was made beside it for comparison:

.. list-table::
   :header-rows: 1

   * - top layout
     - tracks over 115% after the tree
     - hot spot
     - router violations
     - hold buffers
   * - R12 (R12's partition)
     - 47,583
     - 194%
     - 36,174
     - 6,315
   * - gated netlist, no cap (first layout)
     - 78,698
     - 414%
     - 109,553
     - 795 (taken back)
   * - R12's top netlist, new partition, no cap (comparison)
     - 32,048
     - 184%
     - 9,792
     - 
   * - gated netlist, cap 0.85 (R14)
     - 32,605
     - 185%
     - 21,079
     - 10,866

The comparison run shows again how widely the top's layout swings with its inputs (R12's top netlist routed
to 36,174 violations on R08's partition and to 9,792 on this one). It is not a candidate: its ingress
register files stay ungated, and the estimate above leaves its drop at 2.6 to 2.7%.

Sign-off of the top (R14)
-------------------------

``signoff run signoff/evsched.toml`` on the capped layout:

::

   PASS  power        4 of 4 items passed
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row evsched:ir: remove the row
   FAIL  electrical   13 of 25 items passed
         fail slew/func/SS: 20 pins over; worst _057892_/A 0.4477 ns (at most 0.32), rebuffer327/A 0.4474 ns
   OPEN  slack        67 of 84 items passed
         fail setup/func/SS: -0.21412 ns (at least 0) ... 1451 of 28241 endpoints miss
   OPEN  clocks       26 of 32 items passed
         fail port_skew/func/SS/core_clk: 0.08275 ns (at most 0.05599) ... 51 of 2814 port registers over
   SIGNOFF FAIL evsched (not signed off): 19 passed; failed: ir, drc, electrical, record; open: size, routing,
   lvs, slack, clocks, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The static drop passes on both nets, 1.530% (10.7 mV, VDD, at ``u_qgroup0``) and 1.441% (VSS), against
1.8%; the ``ir`` item that fails is the open-list row that had nothing left to hold, and is removed. The
block's power at the workload is 146.8 mW (R13: 267.7), the macros 129.0 mW of it with the partitions; the
planned figure was about 140 mW. The other figures against R12's:

.. list-table::
   :header-rows: 1

   * - item
     - R12
     - R14
   * - setup, func SS
     - -217.6 ps, 625 ends
     - -214.1 ps, 1,451 ends
   * - hold, func (scan inputs to chain heads)
     - -222 ps
     - -228.7 ps
   * - hold, shift and capture (event pins, design review row l)
     - -398.7 ps
     - -440.8 ps
   * - removal, capture FF (``rst_n``)
     - -17.3 ps
     - -1.2 ps
   * - clocks
     - slew 87.4 ps on 3 pins
     - slew 50.1 ps (passes); port skew 82.8 ps (at most 56.0) on 51 of 2,814 port registers
   * - electrical
     - passes
     - slew over 320 ps on 20 pins at SS, worst 448 ps on a net that the router led over 308 um between cells
       65 um apart
   * - router violations (sign-off count)
     - 36,174
     - 24,883 (the flow's route: 21,079)
   * - LVS shorts
     - 983
     - 956
   * - DRC markers outside the stock rules
     - M4.W.3 2,776 and the router's spacing markers
     - M4.W.3 2,976, M4.S.2 588, M5.S.2 517, V6 279, M6.S.2 220, V5 136, M7.S.2 84, V4 79, M2.S.6 9,
       M3.S.6 3, M7.AUX.3 2

The rule M4.W.3, listed as a fault of the sign-off command, was run again on both of R14's top layouts
(3,088 and 2,976 markers), with the same note as in R12 and R13. The two markers of M7.AUX.3 ('M7 may not
bend') are a jog of the router's in the north-east corner, and join the open list with the other router
markers and the slew item. The moved figures are recorded (``--record`` with the checks that give them:
bench, size, placement, routing, power, slack, constrained, exceptions and sdc). A whole run of the top with
the updated open list and record has not been made.

Mutants: 29 of 30 and 19 of 20 at both levels, with new survivors in the new draws: the top's control
mutant 96 (``qgroup_dispatch.sv`` line 429) and the partition's control mutant 96 (``qgroup_flow_table.sv``
line 172), neither analysed yet, listed in ``signoff/pending``; the partition's survivor 8 lies in the ring
wrapper's bypass word, which cannot fire (``ring_write_bypass``). Coverage 99.7% of lines and 99.4% of
branches at the top, 99.7% and 99.6% in the partition.

The project's checks on the final netlists of both levels: scan shift through all 40 top chains (and the 32
partition chains behind them) and MBIST of all 28 macros through the TAP (2,500 core cycles) pass, as do the
small targets (SLVT 1.1%, partition utilization 51.9%, widest channel 12.000 um) and the four-state reset
check; the flat timing of the assembled block fails with the top's slack (setup -214.4 ps, hold -440.9 ps
over the 8 mode-corners).

Outcome
-------

Landed: the register files' clock gates (design review row n), the clock tree's handling of them, and the
cap on the top's placement density. The partition is signed off at 25.8 mW; the top's static IR drop, open
since R10, passes at 1.53% and 1.44%. The top stays open on its size, routing (21,079 violations, the
second best after R11's 8,213), DRC and LVS markers of the router, slack, slew and port skew, and the
capacity goals. A ``make signoff`` from a clean clone of the landed commit is the next run; the top's
layout, which swings widely with its inputs, is where the work goes on, and the new mutant survivors need
tests.
