Runs
====

Each row is a run of the flow at full size that decided something, with its
record beside this file. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% derates and the specification's uncertainty, on wires estimated from the
placement unless the stage says otherwise. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC count
     - area (um2)
   * - 01_placement_repair, no setup repair
     - placement
     - -1049.4 ps
     - -18,173 ps
     - not repaired
     - not routed
     - not routed
     - 32,148
   * - 01_placement_repair, scan_out gated
     - placement
     - +46.8 ps
     - 0
     - not repaired
     - not routed
     - not routed
     - 32,148
   * - 02_clock_tree_hold, first tree
     - clock tree
     - -335.8 ps
     - -29,449 ps
     - -356.8 ps
     - not routed
     - not routed
     - not read
   * - 02_clock_tree_hold, as committed
     - clock tree
     - -2.2 ps
     - -2.2 ps
     - +5.3 ps
     - not routed
     - not routed
     - 32,089
   * - 03_floorplan_check_fault
     - floorplan (damaged copy)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - 04_routing_congestion
     - global routing (failed)
     - +52.5 ps at placement
     - 0
     - +5.7 ps after the tree
     - 39% of the die over 115%, 50,960 edges short
     - not routed
     - 32,048
   * - flow as it stands (RTL of 49,560 cells), clock tree
     - clock tree
     - +22.3 ps
     - 0
     - +4.7 ps (900 hold cells)
     - not routed
     - not routed
     - 33,258
