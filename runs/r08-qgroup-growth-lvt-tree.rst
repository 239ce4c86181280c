R08 qgroup at the target utilization, with an LVT clock tree
============================================================

Two flow changes on the round-three netlist of ``qgroup``, then the whole sign-off run
``signoff run signoff/qgroup.toml -j 4 --record`` (out folder ``build/signoff/qgroup``, 29 minutes at four
jobs). Flow of commit ``05b2cb0``, RTL unchanged since ``4ad60d0``.

The floorplan sized the core for 52% of the synthesized cells with their scan growth, and the clock tree, hold
and port buffers then added 3.8 points (R06, R07: 55.8%). The floorplan now allows a tenth more cell area
for them (``CELL_GROWTH``), which gives 48.5% at the floorplan and 51.7% routed.

The tree was built of RVT buffers, 269 ps deep at the slow corner. The top balances its registers against
the partition's tree, and each top input needs about the top's latency of delay in the scan modes (R09), so a
deeper partition tree costs the top. LVT buffers took the tree to 201 ps, which also gained setup.

.. list-table::
   :header-rows: 1

   * - figure
     - R07
     - R08
   * - die
     - 81.3 x 122.6 um
     - 84.2 x 126.9 um
   * - utilization (cells, taps and macros over the core)
     - 55.8%
     - 51.7%
   * - setup slack, slow corner (sign-off)
     - +48.5 ps
     - +87.4 ps
   * - hold slack, fast corner (sign-off)
     - +9.6 ps
     - +9.8 ps
   * - clock latency at the slow corner (router's report), skew (sign-off)
     - 269 ps, 27.7 ps
     - 201 ps, 15.5 ps
   * - static IR drop (limit 0.6%)
     - 0.234%
     - 0.258%
   * - power on the workload run
     - 46.7 mW
     - 46.6 mW
   * - router violations
     - 0
     - 0

Excerpt::

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: 23087 markers lie in 12 rules that stock blocks break too, and are not judged
   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant survivors are those of R07. The partition's utilization target is met, so it leaves the open items.
