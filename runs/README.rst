Runs
====

Each run that decided something has a record of its own in this folder. The
table keeps the figures of every run. Synthesis figures are by the synthesis
timing report (ideal clocks, no repair), and areas include the ten register
files (2,660.2 um²). Figures that rest on the register files' typical-only
timing view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um²)
     - record
   * - 001a, CMAC_COUNT = 1
     - synthesis
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 8,974.0
     - 001_trial_synthesis
   * - 001b, CMAC_COUNT = 2
     - synthesis
     - -138.8
     - -3,227.8
     - not run
     - not run
     - not run
     - 9,473.3
     - 001_trial_synthesis
   * - 001c, CMAC_COUNT = 3
     - synthesis
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 9,946.6
     - 001_trial_synthesis
   * - 002, early constraint check
     - placement (constraints only)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not measured
     - 002_early_constraints
