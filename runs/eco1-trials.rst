eco1-trials: the ECO's patch, placement and route on release 1.0's top
=======================================================================

Trials of the ECO stage (``flow/svb_eco1/eco.tcl``) at 14 threads in the
working tree's build folder, on a copy of make-signoff-6's databases
(release 1.0, commit 549dd4a), between commits 4cbfebb and 9393373. None
reached sign-off. They decided how the patch is found and how its cells
are placed.

Patch by structure
------------------

The first script took the 27 changed registers' cones from the patched
synthesis and reused a layout net only where the release's synthesis had
a gate of the same structure. Synthesis of the patched RTL is not stable
in structure: with the same settings, 2,117 register inputs of the whole
top and 294 of the accept-prefix unit came out with other gates, although
the RTL check proves all but ``step_accepted`` equal. So the patch copied
1,203 cells and swept 1,133.

.. list-table::
   :header-rows: 1

   * - trial
     - placement of the new cells
     - setup SS after repair (estimate)
     - router markers after passes 0, 1, 2
   * - 1
     - mean of the connected cells, legalised tight; 707 new cells in one
       20 um square
     - +5.7 ps (the release's weight inputs)
     - 31,159, 13,539, 12,169 (stopped)
   * - 2
     - each new cell in the place of the nearest swept cell, in order of x
     - -48.9 ps (cones spread over 120 um)
     - not routed
   * - 3
     - mean, legalised with two sites of room; 649 in one square; every
       net of a start cell that the repair resized, swapped or cloned
       routed again, widened start cells put back to their own size
     - +5.7 ps
     - 27,627, 9,904, 8,000 (stopped in pass 3 after 25 minutes)

Release 1.0's own routed repair, which routed 363 nets again, started at
14,145 markers and was at 2,215 after its second pass. Trial 3 routed
2,343 nets again, and the total wire length after its third pass was
457,420 um against 431,281 um in release 1.0: the copied cones run to the
same registers as the old ones, but without the old cones' buffering and
placement, across the strip's busiest rows. The 10 um bins around the new
cells were at most 75% full, against 73% before, so the markers come from
the number and length of the nets, not from the cells' density.

Trial 1 also showed that the synthesised cones are unbuffered (up to 107
loads on one mux select, -258.6 ps at SS after placement), and trial 3
that the repair widens locked start cells on the new paths (nine overlaps
at legalisation); both are handled in the stage.

Patch by function
-----------------

The patch script now finds each net of the patched synthesis in the layout
by its values over random cycles, as the same function or its complement
(an inverter is added for a complement). With uniform random words it
found every changed register's new input already in the layout, since the
new term differs only where two 20-bit buses are both all ones; the words
now make each register bus all ones, all zeros or uniform together. The
patch adds 287 cells (261 copied, 26 inverters) and sweeps 273, and 940
nets are touched. Sign-off's equivalence check of the final netlist
against the patched synthesis is what proves the patch; the simulation
only finds it.
