Runs
====

Each run that decided something has a record beside this file. The table
gives the stage each run reached and its main figures, at the slow corner for
setup and the fast corner for hold, from the flow's own reports.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Pictures of the placed tile (run t7), the routed tile (run t9) and the
placed top (run r5), the routed top (runs r23, r24, r28 and r29) and the
top's draft route (run r27) are in ``images/``. ``signoff.csv`` holds the main figures
of the last recorded sign-off run of each level.
