top-cts-3: the tiles balanced against the top's registers by the size of the trim stages
=========================================================================================

The tree stage balances the tiles' clock against the top's registers in
whole trim stages (one BUFx4 on each tile branch, about 36 ps at SS).
make-signoff-5 (commit 5417e6c, 14 threads) ended that step with the tiles
11.2 ps ahead of the top's register mean at SS and 8.1 ps at FF, after
four stages. Flat timing counts the port budgets from the whole block's
mean, so tiles ahead of the top move the reference earlier than sign-off's,
which sees the tiles through their views: in make-signoff-4 the flat mean
at FF was 13.1 ps before the top's own, and the weight inputs' flat hold
missed by 3.6 ps (func) and 6.6 ps (shift).

Change (commit after f84d497): after the whole stages, each stage in turn,
from the last, takes the buffer size from BUFx2 to BUFx12 that brings the
lead nearest to zero, until it is within 2 ps; then the stage legalises.

Test: the step's procedures, taken from the stage's script, run on the
tree-stage database of make-signoff-5 (``4_cts.odb``, after its hold
repair, so not at the exact point of the flow), at 1 thread on one core,
with the trim buffers freed from their lock for the test:

.. list-table::
   :header-rows: 1

   * - tiles ahead of the top's registers
     - SS
     - FF
   * - make-signoff-5, four BUFx4 stages
     - 11.2 ps
     - 8.1 ps
   * - last stage made BUFx2 (8 buffers)
     - -0.4 ps
     - 5.2 ps

The step took 195 s at 1 thread (nine timings of the trunk). Legalisation
moved no cell. Not run through the rest of the flow.
