R17 hand-off views and the test checks on bad inputs
====================================================

Both levels were built again from commit ``7259c0e`` with the changes of this run, the top once and on four
threads in place of its usual eight. The layouts came out as in R15: the partition's GDS has md5
``4b741563``, the top's DEF is the same file byte for byte, and its detailed route ends with 21,079
violations. ``make handoff`` then collected the views of both levels from their routed databases. Each of the
project's test checks ran on the final netlists and then once on a copy with one fault, made by a ``fault-``
target from the committed files, and failed there.

Hand-off
--------

``make handoff`` collected 30 files, 15 a level, and wrote the manifest at commit ``252db23`` with a clean
tree. The hand-off stage's 18 files were written at that commit. The GDS, DEF, LEF and Liberty files of both
levels had been written earlier in the run, while the tree held its uncommitted changes, and the manifest says
so::

   # qgroup: every view from qgroup/route.odb (sha256 73a3bf16...), netlist and DEF agree on 26546 instances
   # evsched: every view from evsched/route.odb (sha256 e3b85a16...), netlist and DEF agree on 81235 instances
   85684f73...  qgroup/qgroup.gds  final  7259c0e2... modified
   e5838604...  qgroup/qgroup_slow.spef  handoff  252db23c... clean

Each of these files has the same sha256 as the one that the checks below read, which were written earlier in
the run by the same stage.

The extraction refused the top's routed layout at first, since it counts 5,729 faults of the layout there
(shorts and opens that the router left). The hand-off stage now extracts such a layout again with the faults
kept and says so in its log, so the top's SPEF at each corner carries those nets as routed. The three corner
files of a level are identical, since the kit has one set of extraction rules.

The constraints of each mode were read back into the flat timing check (``checks/flat_timing.py``) on the
hand-off netlists and parasitics, once with the project's own constraints and once with the hand-off's. The
hand-off's choose the register that the port budgets refer to at the slow corner, and the top's are resolved
on the top's own database, where the partitions are views whose registers do not count toward the mean clock
arrival, whereas the flat run counts them.

.. list-table:: Worst slack, project constraints against hand-off constraints (ps)
   :header-rows: 1

   * - level
     - modes
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - qgroup
     - func, mbist
     - 85.1, 85.1
     - 25.6, 25.6
     - 242.3, 243.0
     - 7.6, 6.9
   * - qgroup
     - shift, capture
     - 2135.5, 2135.5
     - 25.6, 25.6
     - 2292.5, 2293.2
     - 7.6, 6.9
   * - evsched
     - func, mbist
     - -229.9, -229.9
     - -230.6, -230.6
     - 180.4, 195.4
     - -185.1, -185.1
   * - evsched
     - shift
     - 200.6, 200.6
     - -444.3, -444.3
     - 125.8, 125.8
     - -302.3, -302.3
   * - evsched
     - capture
     - 1192.3, 1192.3
     - -444.3, -444.3
     - 1792.2, 1792.2
     - -302.3, -302.3

The failing endpoints of the top in func at the slow corner were 2,185 with the project's constraints and
2,156 with the hand-off's. A choice of the reference register over all three corners was tried and not
kept: it moved the partition's slow-corner slack by 2.4 ps and left the top's fast-corner setup 14.0 ps
apart.

The manifest's own check was run once on a copy of the partition's build in which one flop (``busy``) was
taken out of the netlist (``python3 scripts/manifest.py --build COPY --out COPY/handoff --level qgroup``), and
failed::

   handoff: FAIL .../qgroup/final/qgroup.v and .../qgroup/final/qgroup.def differ: 0 instances only in the
   netlist, 1 logic cells only in the DEF (first busy$_SDFF_PP1_)

The chain order traced in each routed database holds the same elements in the same order as the chain file
that the scan stitch wrote:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - length (cycles)
     - members
     - polarity at scan_out
   * - qgroup
     - 8
     - 688 to 689
     - 5,511 flops, no lockup latch (one clock)
     - inverted on 7, true on 1
   * - evsched
     - 40
     - 889 to 890
     - 13,525 flops (86 on ``tck``), 32 partition chains, 33 lockup latches
     - inverted on 31, true on 9

Checks on the final netlists
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - qgroup
     - evsched
   * - scan shift, with the chain order traced in the netlist
     - pass, 8 of 8 chains, order as in the netlist
     - pass, 40 of 40 chains, order as in the netlist
   * - MBIST, the partition through its pins, the top through the TAP
     - pass, 1,800 core cycles, 5 macros
     - pass, 2,500 core cycles, 6 polls, 28 macros
   * - four-state reset check (RTL)
     - pass
     - pass (the same run)
   * - partition views against flat timing
     - 
     - pass, largest difference 1.3 ps over 48 comparisons

Bad inputs
----------

Every run below was made with ``make -f tools/checks.mk TARGET`` and the netlists of this run
(``QGROUP_NETLIST=build/qgroup/final/qgroup.v``, ``EVSCHED_NETLIST=build/evsched/final/evsched.v``), and each
failed with exit 2 from make.

``fault-scan-qgroup`` tied the scan input of the middle flop of chain 1
(``u_queues.g_ring[3].u_ring.macro_wdata[40]$_SDFF_PP0_``) to 0 in a copy of the netlist. The simulation
fails on that chain alone, and the trace of the netlist stops at the cut::

   chain 1: length 689, 371 of 819 bits wrong (0 unknown), first driven in cycle 0; best match 3 cycles after
   scan_in, inverted
   chain order: the netlist's chains can't be traced: chain 1: 0 scan inputs on net _03561_ after 344 members
   scan shift qgroup: FAIL 7/8 chains shift exactly their length, order differs from the netlist (688..689
   cycles, 5511 scan flops, 1508 cycles in 1 s)

``fault-chain-order-qgroup`` swapped two neighbouring flops of chain 1 in a copy of the chain file. Every
chain still shifts its length, and the comparison with the netlist fails::

   chain order: chain 1 differs from the netlist at member 343: file ('flop',
   'u_queues.g_ring[3].u_ring.macro_wdata[40]$_SDFF_PP0_', False), netlist ('flop',
   'u_queues.g_ring[3].u_ring.macro_wdata[41]$_DFF_P_', True)
   scan shift qgroup: FAIL 8/8 chains shift exactly their length, order differs from the netlist (...)

The comparison also holds the polarity that the file gives each member. A copy of the chain file with the
polarity of one flop turned (chain 0, member 7) failed in the same way, run by hand with ``QGROUP_CHAINS``
pointing at the copy.

``fault-mbist-qgroup-stuck`` and ``fault-mbist-qgroup-coupling`` put a faulty copy of the
``fakeregfile_128x64`` model on one instance (``u_flow_table.u_table.u_macro``) in a copy of the netlist: bit
21 of word 37 read as 1, and, separately, a rising write of bit 5 of word 12 that sets bit 5 of word 13. Both
runs fail on the partition's fail pin::

   reset cleared after 150 cycles; start 1, done 1, fail 1 after 0 polls
   fail raised by controller 0 of 0 to 0
   mbist qgroup: FAIL 1800 core cycles (under 50000), done 1, fail 1, 5 macros, 2 s

The same copies without the fault line pass, so the fail comes from the fault and not from the copying.

``fault-scan-evsched`` cut chain 1 of the top in the same way, at
``g_ingress[5].u_ingress.head[192]$_DFF_P_``::

   chain 1: length 890, 471 of 1020 bits wrong (0 unknown), first driven in cycle 0; best match 15 cycles
   after scan_in, not inverted
   chain order: the netlist's chains can't be traced: chain 1: 0 scan inputs on net _005168_ after 100 members
   scan shift evsched: FAIL 39/40 chains shift exactly their length, order differs from the netlist (889..890
   cycles, 13525 scan flops, 32 partition chains, 1910 cycles in 4 s)

``fault-mbist-evsched-KIND-PLACE`` put the same two faults, each in a run of its own, into one macro of the
partition instance ``u_qgroup2`` (``u_flow_table.u_table.u_macro``, in a faulty copy of the partition's module
used by that instance alone) and into one top macro (``g_ingress[0].u_ingress.u_sram.u_macro``, a
``fakeregfile_64x64``). Each run failed with the fail bit of that controller alone, read from the MBIST data
register:

.. list-table::
   :header-rows: 1

   * - fault
     - place
     - done
     - fail
     - controller
   * - stuck at 1
     - ``u_qgroup2``
     - 11111
     - 00100
     - 2
   * - coupling
     - ``u_qgroup2``
     - 11111
     - 00100
     - 2
   * - stuck at 1
     - top
     - 11111
     - 10000
     - 4
   * - coupling
     - top
     - 11111
     - 10000
     - 4

::

   reset cleared after 155 cycles; start 11111, done 11111, fail 00100 after 6 polls
   fail raised by controller 2 of 0 to 4
   mbist evsched: FAIL 2500 core cycles (under 50000), done 11111, fail 00100, 28 macros, 5 s

``fault-views-evsched`` timed the top at the slow corner with the partition's fast-corner view in place of its
slow one. Twelve of 16 comparisons went beyond the margin::

   func slow outputs setup: view 597.9 ps against flat 394.6 ps, +203.3 ps beyond 10 ps
   shift slow outputs setup: view 1617.3 ps against flat 1392.8 ps, +224.6 ps beyond 10 ps
   view timing evsched: FAIL largest difference 224.6 ps over 16 comparisons (margin 10 ps), report ...

``fault-reset-check`` removed the reset value of ``clear_address`` in a copy of
``rtl/qgroup/qgroup_flow_table.sv`` (line 283) and ran the four-state reset check on the RTL with that copy in
its place::

   run reset_check: FAIL (1.40 s): ERROR reset check cycle 405 (456.2 ns): prod_ready still low 400 cycles
   after reset

With the clear address unknown, ``prod_ready`` stayed low through the 400 cycles watched. The check failed on
the missing rise, and no output was unknown in the cycles it watched.

Not run
-------

- The sign-off command did not run in this session. The checks above read the hand-off netlists and
  parasitics (``build/LEVEL/final``), not the sign-off run's, to which ``tools/checks.mk`` still points by
  default, and ``checks-qgroup`` and ``checks-evsched`` as a whole (flat timing and small targets among them)
  were not run.
- No chip-level run used the Liberty, LEF or SPEF views beyond the partition views check above.
- The partition MBIST bench and the scan shift bench list the partition's ports by name, so both need the
  new port list once the partition's pins change.
- The new partition MBIST bench ran in the four-state simulator only, not in Verilator.
- The reset check caught the removed reset by ``prod_ready`` not rising, not by an unknown output.
