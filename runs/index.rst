Runs
====

Each run that decided something has a record beside this file. The table
gives the stage each run reached and its main figures, at the slow corner for
setup and the fast corner for hold, from the flow's own reports.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Pictures of the placed tile (run t7), the tile as signed off (run t17), the routed tile (runs t9 and t16,
the release run's route stage) and the placed top (runs r5 and r33), the top as signed off (runs r35, r36 and r40, and run r34 before its late ECO ran again), the region that the release 1.1 ECO changed (run r38), the
routed top (runs r23, r24, r28 to r32) and the top's draft route (run r27)
are in ``images/``. ``signoff.csv`` holds the main figures
of the last recorded sign-off run of each level.
