Runs
====

One line for each run that decided something. The record beside it gives the
paths or report lines, the diagnosis and the fix. Slack is at the slow corner
unless a column says otherwise; area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first_synthesis
     - dfc056f
     - tile, top
     - synthesis
     - +0.003, +0.04 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 220,704 (tile)
