Scan chain order
================

``qgroup_chains.txt`` and ``evsched_chains.txt`` are generated files: ``flow/chain_order.tcl`` wrote them in the
hand-off stage (``make handoff``) from the routed databases of run R22 at commit ``41f2a67``,
and they are committed unchanged, as the test floor's reference. Rebuild them with ``make handoff``; do not edit
them. Their format is described in the integration notes, section Scan test. The gate-level scan shift check
(``make checks-qgroup checks-evsched``) reads the copies that the build writes, not these.
