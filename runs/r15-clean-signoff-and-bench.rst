R15 make signoff of the gated register files, and a stricter testbench
=====================================================================

R14 changed the RTL (the register files' clock gates) and the flow, and judged both levels by ``signoff run``
alone. This run rebuilt everything from a clean clone and ran the whole sign-off, added three checks to the
testbench, and read the top's placement, clock tree and route once more for a cause that a flow change could
reach.

make signoff
------------

``make signoff`` ran from a clean clone of commit ``7fb528d`` in 127 minutes (the top's layout flow took 19
of them, its DRC 81). Every stage came out as in R14: the partition's GDS has md5 ``4b741563``, and the top's
detailed route ends with 21,079 violations. Both levels' recorded figures equal R14's, so ``runs/signoff.csv``
did not change::

   SIGNOFF PASS qgroup: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN evsched (not signed off): 20 passed; open: size, routing, drc, lvs, slack, clocks, electrical,
   goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top is OPEN: every item that fails stands on the open list. The rule M4.W.3, listed as a fault of the
sign-off command, was run again and gave the same 2,976 markers on the partitions' register-file pins. The
sign-off command notes for rule V6.S.1-2-3 that markers in a supply grid's via arrays need a wider cut pitch.
None of the 279 markers lies within 50 nm of a supply via (61,517 V6 cuts of the grid, read from the routed
database), so they stay with the router's own markers.

The project's checks:

.. list-table::
   :header-rows: 1

   * - check
     - qgroup
     - evsched
   * - scan shift on the final netlist
     - pass, 8 of 8 chains
     - pass, 40 of 40 chains (32 partition chains behind them)
   * - MBIST through the TAP on the assembled netlists
     - 
     - pass, 2,500 core cycles, 28 macros
   * - flat timing, 8 mode-corners
     - pass, setup +84.3 ps, hold +9.0 ps
     - fail, setup -214.4 ps, hold -440.9 ps
   * - small targets
     - pass, SLVT 0.0%, utilization 51.9%
     - pass, SLVT 1.1%, widest channel 12.000 um
   * - four-state reset check
     - pass
     - pass

``make signoff`` ends with "own checks failed" on the top's flat timing, which is listed (``flat_timing``).

The testbench
-------------

One check was added to the ``egress`` run (commit ``d10bd7b``, its other two checks withdrawn by the next
commit, see below). It fills port 0's buffer with read responses while its consumer stalls, sends one more
read, and lets the consumer take the head at each offset from 0 to the idle read latency plus 2 cycles,
stall for one cycle and then take every cycle. A departure frees its entry in the cycle it happens, so the
last response must leave in the later of its idle latency and the cycle after the entries ahead of it. This
catches the top's surviving mutant of R12 (``egress_alloc.sv`` line 88), which delays that response by a
cycle: "read behind a full port 0 answered in 8 cycles, expected 7 (head left at 2, idle 7)", in both
simulators, on a copy of the RTL with the mutation made by hand. Every run passes in both simulators (the
twelve runs take 24 s in Verilator and 129 s in the four-state simulator under ``make sim``).

Two more checks watched the partitions' pins through a module bound into every ``qgroup`` instance: that
``out_grant`` sets at most one bit and grants a consumer only while its ``out_count`` of two cycles before,
less the grants since, is nonzero (``dispatch_grant_at_zero``), and that each queue's picks, told by the
producer named in each credit, fall in the exact range of weighted round robin for the window
(``schedule_check_slack``; for weights 130 and 1, 238 to 239 and 1 to 2 of 240). On copies of the RTL they
caught an egress allocator that forgot its older grant or granted at a count of 0, and a scheduler with
deficit bit 6 stuck at 0, which the old check passes at 236 of 240. The sign-off command's ``design`` check
then failed at the partition's level, since a bench may not reach inside the design under test::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/evsched_tb.sv:3356 bind qgroup

Both checks were withdrawn (commit ``9c818fe``). The grant item stays open, since the handshake does not
reach the block's ports. The scheduler's share is now judged at the ports instead: the ``config`` run records
the queue of every arrival of the group under test and, after a settling span, checks every window of 240 or
400 consecutive arrivals against the exact range of picks that weighted round robin gives, widened by the
reordering between pick and port. With consumers always ready, an arrival leads or trails its pick by at most
29 picks (an output queue entry behind the other entry of its queue, each behind two egress grants to each of
the other seven ports; the rest of the path takes a fixed number of cycles by the latency table). A queue of
weight 130 beside one of weight 1 is then held to 237 to 239 of 240, where the old check allowed 105 to 371; the
scheduler with deficit bit 6 stuck at 0 fails ("got 236 to 237 in windows of 240 arrivals, allowed 237 to
239"). The old check stays and is the tighter one for light queues. The bound rests on every queue of the
level staying eligible during the window, which the specification does not bound, so the item stays listed
with its residue.

The sign-off command's mutants gave the same counts with the ``egress`` check alone (``signoff run --only
mutants,bench``), with the two withdrawn checks (``--only bench,coverage,mutants --record``) and with the
window check (``--only design,bench,mutants``, which passes at both levels):

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all and control (limit 26 of 30, 14 of 20)
     - survivors
   * - evsched
     - 30 of 30, 19 of 20 (R14: 29 of 30, 19 of 20)
     - control 96, ``qgroup_dispatch.sv`` line 429
   * - qgroup
     - 29 of 30, 19 of 20
     - 8, ``sram_128x64.sv`` line 66; control 96, ``qgroup_flow_table.sv`` line 172

None of the three survivors changes what the ports show, by the reasoning below; the first two were also run
against all twelve runs with the mutation made by hand, which passed.

* Top control 96 forces ``push[5]`` to 1 in ``head_load_granted``: on a grant to consumer 5 with no push, the
  head register of output queue 5 is loaded although the queue is then empty or emptying. The next event into
  an empty queue always loads the head, and a dequeue reads the head only while the count is nonzero, so the
  extra load is never read. A difference could only show with two grant bits set at once, which the interface
  forbids.
* Partition control 96 inverts the reset value of ``stage_one_retry``: after a reset, flush or memory test it
  sends one retry to the flow table's last stage two cycles after the clear ends. The table is still being
  cleared then and writes zero to the clearing address, and the bypass history expires long before that
  address is read; in dispatch it rewrites a hold entry that is not valid, which every later use writes again.
* Partition 8 holds bit 35 of ring 3's write bypass at 0. The bypass cannot fire in the rings
  (``ring_write_bypass``): a copy of the RTL that counts bypass hits saw none in any ring over all twelve runs,
  against about 1,600 in the flow table's wrapper in the atomic run.

The top's layout read again
---------------------------

Of the route's 21,079 violations, 11,615 lie in the central channel, 4,397 in the horizontal channels, 3,544
over the partitions (where the top's wires reach the M6 bands and M7) and 1,523 in the east and west
channels. By the router's own report the count fell too slowly to reach zero (from 27,236 to 24,678 over
16 passes), and it stopped after one start. Three causes that a flow change could reach were looked for and not
found.

* Supply metal. The channels' grid is denser than the platform's (M5 straps every 2.16 um, M6 every 2.88 um).
  Counted on the floorplan, the supply's wires and vias take 1.6% of the central channel's M3 tracks, 19.6% of
  its M5 and 10.9% of its M7, against 1.5%, 21.0% and 0% inside the partition, which routes clean. Halving the
  M5 straps would give the channel about 24 of its 683 free vertical tracks, and the static drop has 0.27
  points left, so the grid was kept.
* Clock gates. The 10,866 hold buffers of the layout pad 307 event inputs (2,375 buffers, the scan-mode hold of
  design review row l), about 5,000 scan hops with one buffer each, most inside the ingress units, and about
  1,300 data inputs of ingress registers. The 7,816 registers behind the 146 clock gates that do not feed a
  register file reach their clock, gate by gate, within 20 ps of the mean of all registers (slow corner, after
  the tree), so the hops are not padded for an offset between gated and free branches. Two such hops read
  after global route had 28 and 40 ps of hold slack with their buffer, which gives about 21 ps; without it
  they would meet hold but not the flow's margin of 15 ps (R13's run E6, with no margin, placed as many
  buffers).
* Clock nets. The router was told to route the 1,516 clock nets first and let them give way last, so that the
  port registers behind detoured clock nets would meet their skew limit. The first five iterations counted
  exactly as before (83,768, 124,858, 71,820, 44,122 and 30,807 violations); the run was stopped and the
  change not kept. The late port registers (``u_egress_alloc.cons_ready_q[0]`` at 540 ps against a mean of 457
  ps) sit behind ten levels of the tree at the die's east edge, one level's wire taking 60 to 67 ps.

The cause stays the top's size in its 12 um channels, as in R12 and R13.

Outcome
-------

The end-to-end build and sign-off of R14's design and flow is confirmed: the partition is signed off, and the
top is OPEN with every miss listed. The testbench now catches every mutant of the top's draw that changes
its ports. No layout change was made.
