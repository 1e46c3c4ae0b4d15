Run 15: release 1.2 from a clean checkout (not finished)
========================================================

Run 15 is the first run of release 1.2 from a clean clone with an empty build folder. It rebuilt release 1.0 and synthesized the release 1.1 RTL, and its spare stage failed at commit 92a608e, so there is no release 1.2 database, sign-off run or trial result from it.

Base and synthesis
------------------

``make base-1.0`` ran in the clone of commit ca329b6 and exported release 1.0's tree from commit 28bff7b.
Its detailed route was stopped once by the kernel's out-of-memory killer, while a scratch session of run 14 took 28 GB beside it. The same commands were run again from the stages that had finished (``make -C build/release-1.0 eco``, then ``make base-1.0``), and the rebuilt base matched both checksums:

.. code-block:: text

   6_final.def: OK
   6_final.v: OK

``make synth`` ran at commit 4168dd7. Its inputs (the RTL and the flow SDC) are the same at every later commit of this run.

Spare stage
-----------

The spare stage was started four times, each from an empty spare folder, as faults were found:

========= =============================================================================================
Commit    Outcome
========= =============================================================================================
4168dd7   stopped, to take the window merge of 1828c3f
1828c3f   stopped, once run 14 showed the wire copy's faults
45aa010   failed: a short with ``VSS`` released the supply net, whose window took the whole die (GRT-0253)
92a608e   failed: ``confined route: spares still has shorts after 4 attempts``
========= =============================================================================================

At 92a608e the placement matched run 14's with the blocked spares kept: 62 clusters, 992 spares, 113.9 um2. The access passes left 127, 60, 39, 33, 9 and 15 pins blocked, and eight pins of three spare flip-flops (``spare_c17_sdfh1``, ``spare_c43_sdfh1``, ``spare_c46_sdfh1``) were still blocked after the sixth pass.
The confined route copied 77 wires in four attempts of 29 sessions. The last attempt's one session, 11 nets in 48 x 52 um at (197, 26) um, ended on one marker after the router's four iterations:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VSS net:spare_c46_tielo

The supply net cannot be released, and the same marker stood in the third attempt. In run 14, with five router iterations and before blocked spares were kept, the stage routed clean.

Next
----

``spare_c46_sdfh1`` has three pins blocked by seven held nets, and its tie net is the one that fails. The next run should give a session whose markers involve a supply net the router's full iterations, or move such a spare again and check its reach, before the stage is run from a clean checkout again.
