Partition setup ECO by threshold-voltage swaps
==============================================

The repair of run part_eco_1 had needed only two swaps from RVT to SLVT, and ASAP7's RVT and SLVT cells share
their layout, so the ECO was made without any routing (``make part-eco``):

.. code-block:: text

   u_issue.u_queue/place3236   BUFx3_ASAP7_75t_R   BUFx3_ASAP7_75t_SL
   place3260                   BUFx6f_ASAP7_75t_R  BUFx6f_ASAP7_75t_SL

A first version swapped the cells in the session that found them, with the global router's bookkeeping open,
since the swap crashes in its callback otherwise (``grt::GlobalRouter::addDirtyNet``). Sign-off of that database
found four nets open (``net419``, ``u_issue.u_queue/net3235``, ``net3240`` and ``net3259``), whose wires the
session had dropped. Now ``flow/eco_part.tcl`` only finds the swaps and writes them to swaps.tsv, the two master
names are changed in the final DEF, and ``flow/eco_apply.tcl`` reads that DEF into a new database, writes the
netlist, extracts the SPEF and reports timing. The GDS is streamed from the same DEF.

The session that found the swaps predicted +10.3 ps of setup, and the rebuilt database reports +19.2 ps of
setup and +12.6 ps of hold at SS with its own extraction.

``signoff run signoff/zls_part.toml --record`` on this database passed 27 checks and failed only on the pending
row of the setup miss, which no longer failed, so the row was removed:

.. code-block:: text

   FAIL  slack   fail pending/*: nothing fails under the pending row zls_part:slack: remove the row
   figures: ... setup_slack_ns=0.005704 hold_slack_ns=0.003616 ...

Sign-off reads +5.7 ps of setup at SS and +3.6 ps of hold at FF.

A last ``signoff run signoff/zls_part.toml``, with the row removed and without ``--record``, ended with
``SIGNOFF PASS zls_part: 29 passed``. Its check lines are in runs/zls_part_signoff.txt.
