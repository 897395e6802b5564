Runs
====

Each row is a run that decided something. Its record is the ``.rst`` file of the
same name, with the tool's own lines, the diagnosis and the fix that followed.
Figures are at the slow corner unless a column says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `slice-place-1 <slice-place-1.rst>`_
     - slice
     - placed
     - +0.07
     - 0
     - -0.63 (ideal clocks)
     - not routed
     - not run
     - 277,444
