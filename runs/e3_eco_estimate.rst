E3: the timing ECO's estimate of the nets it makes
=================================================

Scratch sessions on run R4's databases (commit 704b56f's flow), four to six threads on cores 0 to 6, and run
R5, a ``make signoff`` of commit 99dd35a that was stopped in its first detailed route so that run R6 could
start from the commit that carries the fixes below.

Cause
-----

R4's worst path, read in an OpenROAD session on R4's final database with sign-off's SS parasitics, gives
sign-off's figure, -141.6 ps. The same endpoint read in R4's ECO session (the ECO's database and its own
extraction of the first route) gives +49.6 ps:

::

  final database, sign-off's SS.spef                        ECO session, first route's extraction
  place12550/Y  BUFx6f   18 loads  45.4 fF    23.2 ps       (path went through place12563, 72.6 ps)
  clone27290/Y  BUFx4     4 loads   4.0 fF   245.9 ps       Net net27288  Wire capacitance: 0.000
  slack                                     -141.6 ps       slack                               +49.6 ps

``clone27290`` is a clone that the ECO's setup repair made 80 um from its driver's buffer. Its net, like
every net that a repair makes or changes, had no parasitics in the ECO session, so its wire counted as zero.
The same holds for the ECO's electrical repair: of the 92 pins over the 320 ps slew limit at SS in R4, 8 are
on the tie-high net and the others, up to 417 ps, are on nets that the electrical repair buffered with BUFx2
cells (wire27xxx, load_slew27xxx) over 95 to 129 um, and on the clone's net. The R4 record first said that
all 92 were on the tie-high net; it is corrected.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 4aea81d
     - setup repair in the ECO by cell size and threshold voltage alone (no buffers, clones, pin swaps or
       buffer removal), so that every net keeps its pins and its extraction; hold repair keeps 20 ps of
       setup (it kept none, and R4's evt_tready path took eight ECO hold buffers and missed by 37.9 ps)
   * - 7249824
     - every clock net with more than 60 ps of slew at SS is split in two: the driver (leaf buffer or gate
       copy) is copied onto its input nets and takes the sinks beyond the median along the net's longer
       side (R4 missed the 60 ps limit at TT on 21 pins; every net over 55 ps at TT was over 60 ps at SS)
   * - e6df85f
     - a placement estimate of every net before the extraction is read, so that the repair estimates each
       net that it makes or changes; the split estimates and reads the extraction again (the repair stopped
       with EST-0104 on the split nets otherwise)

Each was run as the ECO's func session on R4's first route (``6_2_route.odb``); the shift session was run on
the last result.

.. list-table::
   :header-rows: 1

   * - ECO session on R4's first route
     - Before (extracted)
     - Setup repair
     - Hold repair
     - Electrical repair
   * - R4's flow (run R4)
     - setup -63.6 ps on 124, hold -45.3 ps at FF on 926
     - met with 40 ps on the estimate
     - met with 15 ps
     - new nets bare
   * - 4aea81d
     - the same
     - +40.3 ps, 337 cells resized (81 larger, 256 to a faster flavour)
     - +15.0 ps
     - new nets bare
   * - 7249824
     - the same; 52 clock nets split
     - +40.3 ps, 304 resized (72 larger, 232 faster flavour)
     - +15.0 ps
     - new nets bare
   * - e6df85f
     - the same; 52 clock nets split
     - +40.1 ps, 198 resized (46 larger, 152 faster flavour)
     - +15.0 ps; shift session met at SS and FF
     - 385 buffers; on a separate session 14 pins left over the limit against 40 with bare nets (the
       tie-high net's 8 aside)

The func session added 7,745, 8,248 and 7,671 cells in the three variants, most of them hold buffers at FF.

Run R5
------

R5 (``make signoff`` in a clean clone of 99dd35a, into which 4aea81d and 7249824 were pulled for its ECO stage,
which it did not reach) was stopped at its first detailed route once e6df85f had passed the tests above, so that one clean clone of one
commit could run the whole flow (run R6). R6's stages up to the first route have the same inputs, but its placement
came out one cell different (112,725 placed cells against 112,726, with the same thread count), and its tree
report is the same to the tenth of a picosecond. R5's figures:

::

  4_place        112,726 placed cells, utilization 49.83%, 376 + 16 tie cells
  5_1_cts        core_clk+fab_clk ss: skew 106.8 ps, last sink 446.8 ps (tree estimate)
  6_1_grt        before repair: setup -109.9 ps, hold -27.5 ps at FF; the repair met setup on its estimate
  route_first    new global route of the repaired design: setup -100.4 ps at SS on u_context.victim_restore[1]

The setup repair on the global-route estimate met setup (+0.02 ps), and the same design routed globally afresh
came out at -100.4 ps, all of it in the context engine's victim load (victim_restore, victim_busy,
record_data). A scratch session repaired that estimate by size and flavour alone with a 40 ps margin: +40.2 ps
after 216 cells (50 larger, 166 to a faster flavour), so the ECO on the routed layout has room to work without
new nets.

Not checked here: the routed figures. Run R6 then showed that the ECO's estimate after sizing is still too
kind, by 128 ps on its worst endpoint, because the repair estimates the nets of each resized cell again from
placement once e6df85f makes that estimate its source.
