R07 qgroup signed off
=====================

The whole sign-off run of ``qgroup`` on the layout with the denser macro grid (RTL ``4ad60d0``, flow
``7b53a3e``): ``signoff run signoff/qgroup.toml -j 8 --record``, out folder ``build/signoff/qgroup``, about
13 minutes. Its figures are in ``runs/signoff.csv``. Excerpt::

   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
         note: 22222 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS qgroup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, slow corner)
     - +48.5 ps
   * - hold slack (fast corner)
     - +9.6 ps
   * - static IR drop
     - 0.234% (limit 0.6%)
   * - power on the workload run
     - 46.7 mW
   * - clock latency, skew
     - 208 ps, 27.7 ps
   * - die, utilization
     - 81.3 x 122.6 um, 55.8%
   * - placed cells, cell area
     - 26,748, 3,977 um2
   * - router violations, DRC markers beyond a stock block's
     - 0, 0

Four mutants of this draw survive within the bars: the ring wrapper's same-cycle bypass data (never exercised
in the partition, since a pick reads its ring at least two cycles after the write), a retry flag set during
the flow-table clear (written over by the clear), and two that the directed checks added after the first draw
catch in hand-made scratch copies but not in the sign-off's own mutant (``hold_event`` queue compare in the
dispatch's blocking logic, bit 7 of a scheduler deficit). The last two stand as a known weakness of the bench.

Not judged here: the partition's utilization target of 52% (55.8%, a project target), and the flat timing and
scan shift of the assembled block, which wait for the top.
