Runs
====

One line per layout run that decided something. Timing is at SS in the func
mode; WNS and TNS are setup, hold is the worst hold slack at FF. Area is the
placed standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``SPLITS = 4``, first grid
     - detailed placement
     - +13.4
     - 0
     - not run
     - not run
     - not run
     - 10,983 (synthesized)
     - ``trial_netlist.rst``
   * - ``SPLITS = 4``, ties split, denser M5 and M7 straps
     - detailed placement
     - +15.8
     - 0
     - not run
     - not run
     - not run
     - 11,317
     - ``trial_netlist.rst``
   * - ``SPLITS = 3``
     - detailed placement
     - -25.9
     - -51.9
     - not run
     - not run
     - not run
     - 11,838
     - ``trial_netlist.rst``
