make-signoff-1: `make signoff` from a clean checkout of commit f3058f6 (stopped at the top's tree)
=================================================================================================

``make signoff`` was run as one command in a fresh clone of commit f3058f6
with an empty build folder, an empty HOME and a PATH of
/usr/local/bin:/usr/bin:/bin, started at 09:35 UTC.

Tile
----

The tile was built from synthesis to its GDS and views. Its final DEF,
its LEF abstract and its slow timing view are byte for byte those of
tile-signoff-4 (the same SHA-256), so the tile's flow repeats exactly at
its 8 threads. Its stage times were synthesis 73 s, floorplan 6 s, power
grid 6 s, placement 74 s, tree 106 s, global route 201 s, detailed route
5,829 s (of which about 47 minutes with the run paused by hand while a
trial took its cores), routed repair 39 s, fill 57 s, views 42 s, GDS 5 s.

Top
---

The top's tree stage stopped with RSZ-3009 (``insert_buffer failed on
drvr_pin 'u_tile_s0/scan_out[2]'``) in hold repair, which had found 3,698
endpoints with a worst hold of -288.9 ps at
``u_collector.g_tile[5].u_fifo.word[9]``. The log shows the cause: the top
took the tile's abstract from its power grid and its timing views from its
placement (``top: tile timing views from build/svb_tile/3_place.odb``),
although the routed tile's views had been written by then.
``flow/top.mk`` chooses between the routed and the placed tile's views by
whether the routed views exist, and make evaluates that once, when it
starts, so in one make from an empty build folder the placed views always
won. Every earlier top run had started with the tile already built.

What it decided
---------------

``make signoff`` and ``make views`` now build the tile in a make of their
own and then the top in a second make, which is told to stop unless the
routed tile's four views exist (commit d4a6764). A make with
``TOP_REQUIRE_ROUTED_VIEWS=1`` and an empty tile folder stops with "the
top needs the routed tile's four views". No run of ``make signoff`` has yet
gone from an empty build folder to the end.

make-signoff-2: a second run on commit d4a6764
----------------------------------------------

The same clone was moved to commit d4a6764, whose tile flow is unchanged,
and ``make signoff`` was started again with the routed tile in place. Its
first make found every tile stage current; its second took the routed
tile's views and built the top: synthesis 27 s, floorplan 4 s, power grid
4 s, placement 204 s, tree 171 s, global route 391 s. Placement and the
tree gave the figures of top-route-4 exactly (setup -38.7 ps at SS and
hold -4.3 ps at FF after the tree), and global route those of the trial on
the same flow (one later clock before ``in_first`` and ``in_last``; setup
-32.7 ps at SS, hold +7.7 ps at FF). It was stopped in the top's detailed
route, to give its cores to the sign-off of top-eco-2, and it is not a
sign-off run.
