Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Commit
   * - trial58
     - placement
     - +0.05 (ideal clocks)
     - 0
     - not judged
     - not routed
     - not routed
     - outline 5.99 mm2
     - before 3bbe5c8
   * - placement_62
     - placement
     - +0.21 (ideal clocks)
     - 0
     - not judged
     - not routed
     - not routed
     - outline 5.57 mm2
     - b7bfd4d
