Runs
====

One row a run that decided something. Slack is setup at SS with ideal clocks
unless the stage says otherwise; hold is at FF. Area is standard-cell area
without macros, from the run's own report. A dash means the stage did not
produce the figure. Records of the runs are in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth-depth
     - 0422d3b
     - d2d_module
     - synthesis, DESKEW_DEPTH 2 to 6
     - \+7 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 33,160 at depth 2 (c7859cd)
     - `synthesis and DESKEW_DEPTH <synth_depth.rst>`_
   * - place-1
     - 1a34e11
     - d2d_module
     - detailed placement
     - \+31
     - 0
     - \-
     - \-
     - \-
     - 35,989
     - `first placement <place_first.rst>`_
   * - place-1
     - 1a34e11
     - d2d_adapter
     - detailed placement
     - \-1045 (mission -822)
     - \-1,484,461
     - \-
     - \-
     - \-
     - 32,232
     - `first placement <place_first.rst>`_
   * - place-2
     - e7ec131
     - d2d_adapter
     - detailed placement
     - mission -398
     - mission -9,856
     - \-
     - \-
     - \-
     - \-
     - `first placement <place_first.rst>`_
   * - place-3
     - 65b3787
     - d2d_module
     - detailed placement
     - \+42.7
     - 0
     - \-
     - \-
     - \-
     - 34,635
     - `first placement <place_first.rst>`_
   * - place-3
     - 65b3787
     - d2d_adapter
     - detailed placement
     - 0.0
     - 0
     - \-
     - \-
     - \-
     - 32,841
     - `first placement <place_first.rst>`_
