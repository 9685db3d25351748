Runs
====

Each run that decided something has a record beside this file. The table
gives the stage each run reached and its main figures, at the slow corner for
setup and the fast corner for hold, from the flow's own reports.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Pictures of the placed tile (run t7) and top (run r5) are in ``images/``.
