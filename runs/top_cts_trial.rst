Top clock tree, first trials
============================

The top's clock tree was first built by the flow's tree builder alone, on the placed top of run place_3 and the
placed partition's abstract, with the register files hung on the register tree. The builder put the four
partition clock pins and the clock gates on a macro tree, and balanced it against the register tree with 423
delay buffers:

.. code-block:: text

   [INFO CTS-0036]  inserted 423 delay buffers
    810.56         network latency u_part3/clk
           2495.68 network latency u_state_regs.u_core.g_context[5].state[10]$_SDFF_PN0_/CLK
           1489.45 skew
     2200* | ... | -1307.788 |  -339849.4 | ... |   1124 | u_part3/scan_in[1]

Timing repair after the tree was still at -1,308 ps on 1,124 endpoints after 2,200 iterations, and the run was
stopped. The placed abstract also gives the partition a clock tree path of 196 to 1,360 ps, since the placed
partition has no tree, so no top tree can be balanced to it.

In a scratch session on the same database, the builder was given only the center's sinks (the partitions'
clock pins taken off the net), which gave 409 to 582 ps at the center's registers.

From this the top's tree is our own above the center's: a central driver on the spine ahead of the builder's
root buffer, and one buffered branch along the spine to each partition's clock pin, each padded until the
partition's mean insertion delay (from its routed slow view) lands on the center's mean register arrival
(``flow/cts_branches_top.tcl``). The top's tree is only built once the partition's routed views exist.
