Partition setup ECO, first try
==============================

To close the 9.0 ps setup miss of run part_route_4, ``flow/eco_part.tcl`` (``make part-eco``) was run on the
routed partition: the routed database with its extracted SPEF, repair by sizing and pin swaps only, detailed
placement, the wires of every net on a touched cell removed, incremental global routing, and detailed routing.

Timing before the repair matched sign-off exactly, and the repair needed only two threshold-voltage swaps:

.. code-block:: text

   worst slack max -9.02
   tns max -22.86
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
       final | ... |   10.209 | ... | passed$_SDFF_PN0_/D
   ECO: 4 nets rerouted

Detailed routing did not keep the other nets' wires: it reported 321 violations after its first pass and 244
after its second, and then stopped on a pin of a net that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_issue.u_queue/g_entry\[12\].word\[139\]$_DFF_P_/SI does not have access point

Nothing of this run was used. Since both swaps were between threshold voltages, whose cells share their
layout in ASAP7, the next tries kept every wire instead (run record part_eco_2).
