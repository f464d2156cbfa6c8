Run 24: the A0 layout built again on a new machine
==================================================

The build folder of runs 21 to 23 did not carry over to a new machine of
the same kind, so run 23's final A0 database, its repairs and its sign-off
outputs were gone, and B0 had still not been built from them. ``make
final`` was started on a clean build folder with the flow of commit
1eef4ab (the flow of run 23, commit b6ab4a5, with only documents and
records changed since) at the pinned thread counts: eight threads for the
stages up to global routing, twelve for detailed routing and the repairs.

The new machine
---------------

15 cores (Intel Xeon at 2.00 GHz) and 47 GB, as before. The stages up to
the repair with the global routes ran 1.6 to 2.3 times as long as in run
20; detailed routing, at twelve threads, 1.07 times as long as in run 22:

=====================================  ==============  ===================
Stage                                  Run 24          Earlier run
=====================================  ==============  ===================
Synthesis                              5 min 08 s      about 3 min (20)
Floorplan to scan swap                 205 s           2.1 min (20, four
                                                       threads)
Global placement                       152 s           1.4 min (20)
Legalization and repair                400 s           3.8 min (20)
Repair after the tree                  767 s           5.6 min (20)
Global routing                         922 s           7.5 min (20)
Repair with the global routes          518 s           4.7 min (20)
Detailed route                         10,593 s        9,938 s (22)
Extraction                             129 s           1.4 min (20)
=====================================  ==============  ===================

The database figures are the same as those of runs 21 and 22 at every
stage that was compared:

* synthesis: 143,009 cells, 29,561.7 um2 (run 21);
* legalization and repair (``reports/placed_timing.rpt``): area
  34,890 um2, setup WNS -85.05 ps, TNS -806.07 ps, hold +33.25 ps
  (run 21b);
* repair after the tree: area 36,747 um2, TNS -584.90 ps (run 21c);
* global routing: TNS -4.92 ps (run 21d, -0.005 ns);
* repair with the global routes: area 36,810 um2, TNS -2.81 ps (run 21e,
  -0.003 ns);
* detailed routing: 14 passes with 73,835, 20,401, 17,765, 1,621, 424,
  178, 111, 89, 38, 23, 17, 12, 12 and 0 violations, router peak
  28,386 MB (run 22: the same counts, 28,034 MB);
* the extraction, as the first repair reads it: SS setup -8.3 ps, SS
  hold +22.0 ps, FF hold +6.4 ps, 300 pins over the slew limit (run 22a);
* the first repair on the routed layout (``5_4_eco``, 5,998 s at twelve
  threads, 5,055.7 s of it in the detailed route): 83 kept nets taken
  up, 1,391 cells added, 154 resized, 82 moved, 2,725 nets rerouted, 9
  router passes (13,925 violations after the first, 0 after the last),
  router peak 34,916 MB; on its extraction SS setup -36.5 ps, FF hold
  +8.5 ps and 85 pins over 90 ps (run 23a; run 23's route took
  5,477.6 s and peaked at 34,494 MB).

So the stages repeat at the pinned thread counts on this machine, and the
second and third repairs are expected to give run 23's layout again; each
is to be compared with run 23's figures as it ends.

Memory
------

The machine has no swap. A swap file of 24 GB under ``/var/cache``
(outside the project; ``fallocate``, ``mkswap``, ``swapon``) was added for
this run, so that a second process beside a repair's router is slowed
rather than ended by the out-of-memory killer. No run of this record
used it: each stage ran alone.

Not run or not met
------------------

* The second and third repairs (``5_5_eco``, ``5_6_eco``), the final
  stage, B0 with ``make b0-checks``, and the sign-off runs of both
  revisions have not run in this build folder; ``5_4_eco.odb`` is the
  last database written.
* ``make test`` (CI) was not run on this machine in this run.
