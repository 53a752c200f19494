C1: clock gates split by location, and the builder's settings
==============================================================

Scratch runs of flow/cts.tcl's first stage (trees, macro feeds, gate padding, root balance) on placed
databases, each on three or four cores, with the tree report of the stage (``trees_built.txt``, SS and FF,
placement parasitics with clock wires at M5's resistance). Variants C to G ran on run R3's placement, M1 on
run R4's (commit ae7372a).

Run R3's trees were measured stage by stage first. The latest core sink, ``dbg_rdata[84]``, sat ten stages
after the mux, whose output is already at 93 ps (75 um of port wire driven by the port's BUFx4, then the AO22
cell). Two of those stages took 115 and 91 ps on nets of long span, and the latest fab sink went through a
144 ps stage on a 13-load net. The tree builder saw each clock gate as one sink and hung a tree of its own
below it: the 57 gates drive 8 to 1,391 registers each, spread over up to 249 x 78 um (the request gate of a
jam engine), and the 49 registers of u_config's header gate span 230 x 87 um, which R3's sign-off showed as
313 ps of clock slew at TT.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Skew (ps), SS
     - Last sink (ps), SS
     - Mean (ps), SS
   * - R3
     - one gate per enable, branch buffers every 100 um
     - 140.1
     - 515.4
     - 425.3
   * - A
     - gates split into groups of 20 within 40 um, one copy at each group's centre
     - 171.3
     - 524.4
     - 390.5
   * - B
     - A, gated nets skipped by the builder (names with brackets were not matched)
     - 171.4
     - 524.4
     - 390.4
   * - C
     - B, branch buffers every 50 um, ``-repair_clock_nets``
     - 97.5
     - 459.9
     - 382.5
   * - D
     - C, groups of 24 within 50 um, every gated net skipped
     - 94.8
     - 436.4
     - 374.7
   * - E
     - D, ``-no_insertion_delay``
     - 172.8
     - 443.1
     - 358.3
   * - F
     - D, ``-sink_clustering_levels 2``
     - 220.5
     - 551.9
     - 383.2
   * - G
     - D, leaf clusters of 30 within 60 um, buffers every 40 um
     - 120.9
     - 455.8
     - 377.0
   * - R4
     - D as committed (46f60df), on R4's placement
     - 167.3
     - 474.9
     - 359.1
   * - M1
     - R4, with the builder's gate clusters held to 10 within 50 um
     - 121.8
     - 427.4
     - 374.1
   * - B1
     - M1, root pad chosen for the least common spread of core_clk and fab_clk, not equal means
     - 99.1
     - 430.4
     - 379.6
   * - VR
     - B1 without the extra root buffer at the core_clk and fab_clk muxes
     - 99.1
     - 433.2
     - 378.5
   * - VS
     - B1 with leaf clusters of 32 within 60 um
     - 134.5
     - 444.3
     - 361.7

D went into commit 46f60df and run R4. On R4's placement its skew came out at 167 ps, and the stage walk found
the latest core sink behind a gate copy 266 um from the leaf that fed it, through a ``max_length`` and a
``wire`` buffer: the builder takes the copies for macro sinks and groups them, by default, within 168 um.
M1 holds those groups to 50 um and brings the skew to 122 ps. It is in the commit that adds this record, and
no routed run has it yet.

B1 answers a fault that the review of the split found (CT-2 in the design review): matching the two trees'
means can leave their common spread wide. The pad now grows while the common skew falls. On M1's trees, four
BUFx4 pads took the common skew from 175.7 to 148.4, 122.7, 99.1 and back up to 112.8 ps, so the fourth was
removed and three were kept, with the fab_clk mean 17 ps after the core_clk mean. The change is in the commit
that adds this row, after run R4.

Three more variants on R4's placement (L1 to L3) replaced the gate padding with a balance of every leaf
driver, leaf buffer or gate copy, to its domain's mean: a late driver's input moved up its tree while the
parent's stage delay was under twice its lateness, and an early driver was padded one buffer a round. It ran
away. The 859 moves loaded the upper nets and slowed them, each round of padding raised the mean that the next
round aimed at, and six rounds left 4,409 padding buffers with 344 ps of skew and 757 ps of insertion (L1;
L2 without the root buffer and L3 with ``-no_insertion_delay`` came out the same way, 294 to 338 ps). It is not
used. P1 padded every early leaf driver, not only the gates, against means fixed before the first round, as the
gate padding does: 562 buffers (BUFx4, LVT) took the common skew to 237.8 ps with a last sink at 531.9 ps,
because a weak pad ahead of a BUFx16f leaf buffer slows that buffer's input edge as well. It is not used
either.

Neither limit is met at this stage. In M1 the earliest and latest fab sinks both hang from the fab register
tree, which serves about 620 ungated registers spread over the core: its level-1 net spans 184 um and its
``max_length`` buffer drives 144 um, 105 ps a stage. Two root balance buffers (BUFx4, LVT) add 66 ps to every
fab sink to match the core tree's mean, and 525 gate padding buffers lift the gated registers to it. The core
tree is 9 to 10 stages deep after the mux. These are the causes left for the next attempt.

Not checked here: setup and hold after the trees, the routed figures, and the shift mode's trees.
