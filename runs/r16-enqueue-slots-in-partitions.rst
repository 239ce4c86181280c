R16 Enqueue slots in the partitions
===================================

The first design did not route at the top (R05 to R15). Its top held 52,330 cells and 13,525 flops after
synthesis, 3.3 times its planned 16,000 cells, and filled every 12 um channel to 71 to 78% after placement.
This run recounted the first design by unit, moved the enqueue head slots and the enqueue selection into the
partitions as the revised specification describes, and took the revised design through synthesis, the
partition's layout and the top's placement and global route, with the floorplan changes that those runs
called for.

Recount of the first design
---------------------------

Both levels of commit ``7259c0e`` were synthesized with the project's script and each cell was given to its
unit: flops, clock gates and macros by their hierarchical names, and the other cells, whose names synthesis
makes up, to the unit of the nearest named cell that reads them (logic between a unit and a partition pin
counts as the top's own). A second synthesis with every module's border kept gave the same picture at 8% more
cells.

.. list-table:: First design, top (synthesis of ``7259c0e``)
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flops
     - inverters
   * - ingress (virtual queues with their 64 head registers)
     - 8
     - 20,134
     - 8,347
     - 4,156
   * - enqueue allocator with its match
     - 1
     - 16,876
     - 1,224
     - 2,899
   * - consumer output buffers
     - 8
     - 6,735
     - 2,104
     - 864
   * - boundary registers (room bits of 128 queues per partition among them)
     - 1
     - 2,552
     - 1,201
     - 619
   * - egress allocator with its match
     - 1
     - 3,068
     - 293
     - 766
   * - release lane
     - 1
     - 1,221
     - 108
     - 165
   * - configuration unit, MBIST controller, TAP, synchronizers, reset
     - 
     - 1,744
     - 248
     - 351
   * - total
     - 
     - 52,330
     - 13,525
     - 9,820

.. list-table:: First design, partition (synthesis of ``7259c0e``)
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - dispatch
     - 7,656
     - 2,192
   * - queue state, rings, room outputs
     - 5,338
     - 1,241
   * - scheduler
     - 4,934
     - 649
   * - configuration registers
     - 3,114
     - 777
   * - flow table
     - 1,645
     - 502
   * - MBIST controller and boundary registers
     - 769
     - 150
   * - total
     - 23,456
     - 5,511

The ingress and the enqueue allocator held 71% of the top's cells, and the head registers alone 4,160 flops.

The revised design
------------------

The head slots and the enqueue selection moved into the partitions (commit ``a4d7de9``). Each partition
holds a new-event slot and a forward slot of two entries for each producer port, written straight from the
eight port buses, and selects one enqueue per cycle: a forward whose ring has room ahead of every new event
whose queue has room under its limit, round robin among the ports within each kind. Room is exact, from the
queue's count and the enqueue still in the enqueue register, so the partitions send no room bits and the top
keeps no grant history. The top keeps the virtual queues in the register files, reads one event per port per
cycle for a slot that has a credit (and, for a new event, a pool that is not empty), takes the pool's credit
at that read, and drives each port's bus to the partitions. Each port's release queue offers every partition
its oldest release for it. Atomic forwards' flow decrements use four entries of the partition's decrement
queue that the partition checks itself.

The layout runs below then called for five more RTL changes, none of which changes what the ports see except
where the specification was changed with it: the bus register is kept once for each row of partitions
(``0f89e28``); each port registers the partitions' busy bits, its slot frees and the configuration writes to
its pools beside itself, and configuration reads of the pools come from a register beside each port a cycle
later (``0f89e28``, ``322eb99``, ``a6abbf7``); the release lanes register their choice and take the entry a
cycle later (``a6abbf7``). A probe of the testbench's author then found that a consumer stalled with a full
buffer took all its partition's grants from the partition's other consumers, which the egress allocator's
pointer now prevents (``afab0fd``, design review row u).

.. list-table:: Synthesis, first and revised design
   :header-rows: 1

   * - level
     - cells, first design
     - flops
     - cells, revised
     - flops
   * - top
     - 52,330
     - 13,525
     - 34,901
     - 9,073
   * - partition
     - 23,456
     - 5,511
     - 27,619
     - 7,553

The unchanged testbench passed ten of its twelve runs on the first revised RTL. The two that failed
checked the old room rule (a queue of limit 2 took its second event one cycle after the first, where the old
rule spaced them six cycles apart) and the old number of events that a closed queue takes before its room
bit falls (ten, eight in the virtual queue and two in the slot, where the old design held eight). Both were
changed with the specification, by the testbench's author, with the new review's cases (runs ``deadlock``,
``atomic``, ``limits``, ``resets``) and a check for the stalled consumer (run ``egress``); every check that was
added was seen to fail on a one-line fault in a copy of the RTL. The capacity run dispatches 16,000 events in
4,000 cycles, every partition in every cycle; its enqueue figure, counted at the producer pins, moves with
the fill of the block's buffers between the window's ends (3.568 to 3.576 over the RTL changes above).

Register polarity
-----------------

Synthesis keeps every register's polarity, and about 4,958 of the first design's 9,820 inverters at the top
stand on a flop's inverted output (2,710 on outputs that only inverters read). Synthesis can store the
inverted value where that removes the inverter: on the first design that took the partition from 23,456 to
19,541 cells and the top from 52,330 to 50,493 (with equal registers merged as well), and the equivalence
check proved both netlists equal to the RTL with the inverted registers matched. The sign-off command's ``rtl`` check then failed on the partition,
"4564 of 5029 registers' next states differ from the RTL", since it compares each register's next state with
the RTL's. The mapping therefore keeps polarity, as ``tools/README.rst`` records.

Partition
---------

The partition holds 27,619 cells and 7,553 flops after synthesis, 4,669 um2 of cells with every flop at its
scan twin. Sized for 52% with 13% growth after the floorplan (10% left it at 53.1% after routing), it is
93.204 x 140.670 um (13,111 um2, was 84.186 x 126.900 um). Its 747 pins stand 0.177 um apart on the east
edge, the eight port buses and the slot frees in the group below configuration. It routes with no
violation. A first sign-off passed every item but ``record``, whose figures were still R15's; the recorded
run is given under Sign-off below. The partition was synthesized again later in the run, when the synthesis
script changed by a comment, and gave 27,509 cells, which is the netlist of the recorded sign-off.

Top floorplan and placement
---------------------------

The die follows from the partitions: 222.408 x 317.310 um (70,573 um2), with every channel 12 um. Each change
below was judged at placement (the floorplan check's channel fill) and at global route (overflow and the
router's timing on global-route parasitics at the slow corner). The setup figures are the flow's, on the
flow's merged constraints.

.. list-table::
   :header-rows: 1

   * - step
     - channel fill after placement (west, centre, east, south, middle, north)
     - global route overflow (gcell edges)
     - setup at global route
   * - first revised netlist, placement density 0.60
     - 55.8, 33.1, 48.8, 51.5, 42.9, 50.9%
     - 
     - 
   * - placement density 0.48
     - 53.3, 33.0, 49.0, 52.2, 41.4, 51.2%
     - 
     - 
   * - a partial blockage of 42% over each channel
     - 47.6, 49.0, 42.3, 47.8, 39.9, 40.5%
     - 64
     - -426.5 ps
   * - port buses kept once per partition row, blockages at 40%
     - 49.9, 49.6, 43.4, 47.1, 41.2, 40.8%
     - 27
     - -495.5 ps
   * - slot frees, busy bits and release pops registered beside the ports
     - 49.5, 48.1, 42.9, 45.5, 41.0, 40.8%
     - 5
     - -579.4 ps
   * - pool reads by register beside each port, consumer pins in the middle half of the east edge
     - 51.2, 49.4, 44.1, 48.8, 41.0, 41.3% (41%)
     - 3
     - -510.0 ps
   * - release lanes' choice registered, pool writes registered beside each port, egress pointer, densities
       by channel (west 39, centre 40, east 42, horizontal 44%)
     - 48.7, 47.9, 44.8, 46.0, 46.3, 43.2%
     - 0
     - -276.9 ps

The placer's own density target hardly moved the fill: the ingress logic, 17,900 cells of which 5,200 flops,
does not fit the 1,688 um2 that the register files leave of the west channel, and the producer pins' port
buffers come on top. The partial blockages spread the cells, but they also spread each port's read loop,
whose worst paths then ran from the slot credits and pools to the register file's read address. Reading the
placement showed why: the pools of ports 0, 3 and 7 stood in the north channel up to 300 um from their
register files, drawn there by the configuration unit's read of all 32 pools through one mux and its write of
all 32 from one register; the slot credit counters and busy copies were drawn to the partitions' pins. The
fixes made each of those signals a register beside the port, so that the long wire is a whole cycle of its
own. The remaining worst paths at global route are the port's read loop (pool to pool, -276.9 ps), the
configuration unit's read of the ports' registered pools (-270 ps) and the release lanes (-155 ps).

With no overflow, the route of the last row ran in 33 minutes and ended with 615 violations, against 21,079
for the first design (R15): "615 violations are left after 5 rounds; this call does not close the route".
After the clock tree, repair inserted 4,634 hold buffers (10,866 in R15); setup was -125.9 ps and hold
+5.8 ps on placement parasitics.

That database was not kept. The partition was synthesized again when the synthesis script changed (a
comment only), which gave the same cells in a new file, and its views were written again. The top then ran
again from its floorplan on inputs that differed only in those files' headers, and its detailed route ended
with 4,289 violations (10,187 after its first iteration, where the first run had 20,567). The top's route
still moves widely with inputs that do not change its logic. The sign-off run below is of this second
database, the one that the committed files rebuild.

Sign-off
--------

The partition's whole sign-off ran on its final layout (commit ``b9500f5``) and was recorded::

   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +61.7 ps (func, SS), hold +3.3 ps (FF), 26.1 mW at the workload and a static drop of 0.180%. The
project's checks on it: flat timing passes (+60.5 ps, +2.3 ps over eight mode-corners), the partition's MBIST
runs 1,800 cycles over its five macros, and the small-targets check fails on utilization (57.4% by its
core, the rows' extent, which leaves out the full column of ring register files; 51.5% over the floorplan's
core).

The top's scan outputs had two drivers each in the written netlist: the RTL's constant on ``scan_out`` had
become a tie cell behind buffers, which the stitch left driving a net of the port's name (sign-off
``structure``: "40 nets with drivers that can fight"). The stitch now removes the buffers with the tie cell,
and the chain order's tracer finds a muxed flop's scan input by its pin group, since repair may swap the
mux's equivalent inputs. The top was routed again with the fixed stitch (1,575 violations) and the sign-off
command's layout and timing items ran on it (``--only``, commit ``0b18220``; the test-port constraints that
changed with that commit are read by no layout stage)::

   FAIL  size         2 of 3 items passed (nothing fails under the pending row evsched:size: remove the row)
   PASS  placement, structure, grid, parasitics, corners, power, ir
   OPEN  clocks       28 of 32 items passed (clock-pin slew 64.3 ps at TT on one pin, at most 60)
   OPEN  electrical   13 of 25 items passed (slew over 320 ps on 42 pins at SS)
   OPEN  slack        68 of 84 items passed
   OPEN  lvs          6 of 7 items passed (290 shorts)
   OPEN  routing      4 of 39 items passed

.. list-table:: Top, sign-off items
   :header-rows: 1

   * - figure
     - R15 (first design)
     - R16
   * - logic cells (size check, limit 48,000)
     - 51,986
     - passes
   * - setup, func SS
     - -214.1 ps, 1,451 ends
     - -180.1 ps, 395 ends
   * - hold, worst mode and corner
     - -440.8 ps (shift and capture, event pins)
     - -41.2 ps (FF, scan inputs to chain heads)
   * - router violations at the end
     - 21,079
     - 1,575
   * - LVS shorts
     - 956
     - 290
   * - pins over the slew limit at SS
     - 20
     - 42
   * - static drop VDD, VSS (limit 1.8%)
     - 1.53%, 1.44%
     - 1.38%, 1.24%
   * - port registers' clock skew in func (limit 56 ps)
     - 82.8 ps
     - passes

The event ports now count from the registers' mean clock arrival in shift and capture, as the revised limits
state, and no event port is among the hold misses (design review row l). The top's DRC, bench, mutants and
the rest of its whole sign-off, and the assembled block's flat timing, did not run on this layout in this
session.

The RTL freeze's last change came after these runs: the flow table's decrement queue now selects its head
over its twelve entries, where it had indexed them by the read pointer. The project's equivalence check of
the placed partition (CI) had ended without an answer on the indexed form, since the netlist and the RTL
differed for pointer values of 12 to 15, which never occur; with the explicit select it proves equal in about
a minute. All twelve testbench runs pass on it. The partition was laid out again on the frozen RTL (27,402
cells at synthesis) and its whole sign-off passed and was recorded (commit ``6865213``)::

   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +61.7 ps, hold +9.0 ps, 26.2 mW and a static drop of 0.180%. The top was not laid out again.
CI passed on commit ``cb9bac1`` (ten steps, 21 minutes).

The revised limits budget the scan ports in shift and capture only. In func and mbist the early sign-off then
flagged the 2.5 ns input delay on the scan inputs whose chains begin at a flop with an asynchronous reset,
whose scan mux of plain cells stays timed under the case analysis on ``scan_en``, while it requires a delay on
the other scan inputs. The func constraints now find those chain heads by query and leave their inputs
without a delay; the early sign-off passes on two builds whose chains begin differently.
