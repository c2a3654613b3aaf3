Floorplan check on a damaged floorplan
======================================

The floorplan check must fail on a layout that breaks the floorplan targets.
We took the saved floorplan, turned the macro ``u_bank[2].u_slice[0]`` to R0
in place of MY and removed the pin of ``host_req_valid``, and ran the check on
that copy. It failed on all three faults and exited with 1:

.. code-block:: text

   check: bank 2 in 3 columns
   check: FAIL  macros: 37 placed, arrangement and orientation (1 faults)
   check: cell PHY_EDGE_ROW_535_11_Right_1415 inside the halo of u_bank\[2\].u_slice\[0\].u_macro
   check: FAIL  keep-outs: 320 cells inside macro halos
   check: port host_req_valid is not on the east edge on M2 to M7
   check: FAIL  pins: 1 ports off their interface's edge
   check: 3 failed

Turning the macro in the database also moved it, so the check saw a third
column in bank 2 and end caps inside the moved macro's halo, rather than a
wrong orientation in the right place. The same check passes on the flow's own
floorplan and placement.
