R18 two surviving mutants that sit in one copy of replicated logic
==================================================================

Two mutants survived the sign-off command's mutant check although the same change, made by hand in a copy of
the RTL, fails the ``atomic`` run: the top's mutant 18 on the lane credits and the partition's mutant 25 on a
hold entry's retry flag. In both cases the sign-off command mutates the RTL after Yosys has unrolled generate
blocks and loops, so its mutant sits in one copy of the line, whereas the change by hand edits every copy. The
testbench reached neither copy. The RTL was not changed, and only the ``atomic`` run of the testbench was.

Causes
------

The mutant check's own description of each survivor, from its report (``signoff run ... --only mutants``)::

   survivor 18 (all): rtl/top/release_lane.sv:105: u_egress_alloc.g_buffer[0].u_buffer.rst_n stuck at 0 in
   '!rst_n', in the logic of u_release_lane.credits
   survivor 25 (all): rtl/qgroup/qgroup_dispatch.sv:350: 'result_entry == 3'(entry)' stuck at 1 in
   'result_retry && result_entry == 3'(entry)', in the logic of u_dispatch.hold_retrying

Mutant 18 holds the reset term of one of the four credit counters. The reset net carries the name of one of
its aliases after flattening (an egress buffer's ``rst_n``), and in the mutated netlist the stuck term feeds
only the counter that ``partition_clear[0]`` also clears, so partition 0 never runs out of lane credits. The
release burst, the test that exhausts the credits, ran in partition 1 alone. A copy of the RTL with the
term held for ``g == 0`` only passes the old ``atomic`` run.

Mutant 25 clears the retry flag of hold entry 6 alone on any retry result. Once the flag is cleared while
the entry's own retry is still in flight, the entry asks again in the cycle its first result lands, and the
second retry binds its flow a second time, so the flow stays pinned after its one event is released. That
request wins only when no lower entry is waiting unbound in that cycle. The parked-flows test fills entries 0
to 5, so entry 6 was never used there. A trace of a copy of the RTL with the comparison held for entry 6,
with eight flows parked and one consumer opening, showed why filling all entries is not enough by itself. The
consumer's two-entry output queue fills, its room comes and goes, and a lower entry's unbound result always
stands ahead of the extra request.

Testbench change
----------------

The ``atomic`` run now ends with the release burst in each of the four partitions, and with a second pass of
the parked flows in partition 0 that parks eight flows, one in each hold entry, and then opens every
consumer at once. The retries of entries 5, 6 and 7 then bind on consecutive cycles, and in a trace with the
mutant, entry 6's extra request found no lower entry waiting and was granted. The first pass, with six flows
and one consumer opening, is kept as it was. The run takes 35,325 cycles, against 29,710 before.

Both mutants were first made by hand, each in a copy of the RTL that changes only that one copy of the line.
The old ``atomic`` run passes on both, and the new one fails::

   flows after a burst of releases and forwards, consumers 0 to 3 closed: 112 of 161 events arrived in 1500
   cycles
   parked flows after their release, consumers 0 to 3 closed: 52 of 54 events arrived in 1500 cycles

On the unchanged RTL every run passes in both simulators (``make sim``), and the sign-off command's design and
bench checks pass (``--only design,bench``, 14 and 16 items). The twelve runs took 36.2 s together in
Verilator.

Results
-------

.. list-table:: The sign-off command's mutant check, ``--only mutants -j 4``
   :header-rows: 1

   * - level
     - before, all and control (limit 26 of 30, 14 of 20)
     - after
     - survivors after
   * - evsched
     - 29 of 30, 19 of 20 (survivors 18 and control 94)
     - 30 of 30, 19 of 20
     - control 94, ``qgroup_dispatch.sv`` line 429
   * - qgroup
     - 27 of 30, 19 of 20 (survivors 10, 25, 28 and control 99)
     - 28 of 30, 19 of 20
     - 10, ``sram_128x64.sv`` line 66; 28, ``qgroup_dispatch.sv`` line 521; control 99,
       ``qgroup_flow_table.sv`` line 211

Both mutants are now caught by the ``atomic`` run. The top's coverage passes (``--only coverage``,
1,293 of 1,295 lines and 551 of 552 branches). The partition's survivor 28 (bit 2 of the consumer difference
in the dispatch's tie-break stuck at 0) was not looked into. The partition's coverage and the gate-level runs
were not run again, and the gate-level runs of ``atomic`` will take about 19% more cycles.
