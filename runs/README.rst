====
Runs
====

Each run that decided something has a record beside this file. The table
below gives the figures that each run reached. Figures that rest on the
fakeram abstracts are estimates, because those views are typical-only and
the macros have no drawn layout.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
