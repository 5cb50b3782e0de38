ECO routing of the changed nets only
====================================

This trial asked whether the ECO round can route only the nets that it changed, as an ECO router would, instead of taking the wires off every signal net and routing them all again (about 80 minutes at 14 threads in run eco-release). It ran the round of run eco-release in a flow variant of its own (``eco_exp``) on the repaired base database of run routed-release (``5_4_route_repair.odb``), with two edits to the ECO scripts. The wires came off the changed nets only, and the extraction ran in a session of its own before the repair, so that the routing session started from the database as saved. The edits were not landed, and the run's logs were lost with its build folder. The figures below are the ones read off the logs while it ran.

An earlier form of the same trial, with extraction and routing in one session, had counted about a million violations in the router's first pass and had not converged. The cause found then was that extraction in that session had rewritten the wires of the unchanged nets before the router read them, so their shapes no longer matched the access points that the router computed.

.. list-table::
   :header-rows: 1

   * - Step
     - Changed nets only (eco_exp)
     - Every signal net (eco-release)
   * - Repair
     - 32 new or resized cells, 61 nets changed
     - 32 new or resized cells
   * - Wires taken off
     - 30 nets (31 of the changed nets were new and had none)
     - 71,177 nets
   * - Nets for the router
     - 62
     - 71,177
   * - Pin access
     - 5.6 min
     - part of the 85.8 min below
   * - First pass
     - 36 min at 6 threads over the whole die, 2,048 violations, about 24 GB
     - 25,376 violations
   * - Second pass
     - still about 1,900 violations at 70% of the die; stopped
     - 0 violations after 6 passes, 85.8 min at 14 threads, 28.2 GB

The installed ``detailed_route`` has no option that limits it to named nets or to a region, and given a database in which most nets keep their wires, it still ran pin access and its first pass over the whole die. Its memory was that of a full routing. The repair changes a few dozen nets spread over the die, so the router's workers cover the die in any case. The second pass was on course to take as long as the first, and had brought the violations down by only about 7%, so the trial was stopped. The violation types were not read, because the diagnosis run that was to write them was lost with the build folder.

The ECO round therefore still routes every signal net from its guides, which converges in six passes. Routing only what changed stays an open item in the README, with the two causes seen here: the router's time is set by the die and not by the changed nets, and the first pass beside the kept wires left 2,048 violations for 62 routed nets, which the later passes cleared only slowly.
