top-cts-2: leaf trims on the strip's register trees
===================================================

The top was rebuilt from synthesis after the feeder's input clock gate took
its enable from registers alone, on 8 threads (25,114 cells at synthesis,
placed at +11.7 ps with ideal clocks). The first clock tree of this netlist
stopped in hold repair:

.. code-block:: text

   cts: 0 trim stages before clock gates, gated registers now -51.8 to 7.8 ps ahead of the mean
   cts: tiles lead the top's registers by 21.5 ps at slow and 22.9 ps at fast after 6 trim stages
   cts-tree: slow hold -108.9 ps
   [INFO RSZ-0032] Inserted 7053 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

The arrivals were read register by register, grouped by the clock gate that
drives them, on the tree saved before repair (``4_1_tree.odb``). The top's
registers spread from 739.6 to 840.2 ps at SS, and most of the spread lies
inside single gated nets, not between them:

.. code-block:: text

   group u_feeder.u_mid_gate.u_gate   n 148  min 739.6  mean 780.5  max 832.8
   group u_feeder.u_in_gate.u_gate    n 148  min 752.4  mean 782.0  max 821.7
   group u_loader.u_data_gate.u_gate  n 256  min 766.5  mean 793.4  max 812.0
   group ungated                      n 2506 min 770.0  mean 788.3  max 816.9

The feeder's middle registers are placed in two clusters about 130 um apart
(x = 55 um and x = 135 to 186 um). The tree builder balances each gated net
by levels, so both halves have four buffers, but the far half's wires make it
93 ps later. Port inputs then met late registers with no delay outside, and
the worst hold path ran from ``act_tdata[3]`` into a loader register 114 ps
after the port budgets' reference register.

Fix
---

After the gate trims, every leaf net of the register trees whose registers
arrive more than half a stage (10 ps) before a target gets one buffer between
its driver and its loads, and the arrivals are read again, round after round.
The target is the 90th percentile of the registers' arrivals, so that a few
late gated groups of up to 15 registers do not set it for all. The gate trims
now round to the nearest stage, and the tiles' trim is added one stage at a
time until less than half a stage is left.

.. code-block:: text

   cts: registers 792.0 to 892.7 ps before leaf trims, target 868.2 ps
   cts: leaf trim round 0 added 455 stages, registers 816.3 to 908.7 ps
   cts: leaf trim round 1 added 311 stages, registers 839.1 to 908.7 ps
   cts: leaf trim round 2 added 59 stages, registers 858.1 to 908.7 ps
   cts: 825 leaf trim stages, registers now 858.1 to 908.7 ps

.. list-table::
   :header-rows: 1

   * - figure at SS
     - before leaf trims
     - after
   * - spread of the top's registers
     - 100.7 ps
     - 50.6 ps
   * - worst hold before repair
     - -108.9 ps
     - -128.0 ps (port inputs, before the tiles' last trim)
   * - hold repair
     - stopped at 7,053 buffers (RSZ-0060)
     - finished, +11.3 ps SS and +5.9 ps FF
   * - worst setup after repair
     - not reached
     - -4.6 ps (``weight_tlast`` to ``u_feeder.in_flight[1]``)

The stage took 243 s. The tiles were left 26.3 ps ahead of the top's
registers by the old rule of one extra stage, which the new loop removes in
the next run.
