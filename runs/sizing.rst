.. =====================================================================
.. sizing.rst   first synthesis cell counts and the FIFO depth
.. =====================================================================

=====================================
Sizing at the first synthesis
=====================================

The specification estimates 16,000 cells for each lane and 12,000 at the
top, 76,000 in all, and names the lane input FIFO depth (8 to 20 entries)
as the sizing parameter. Logic cells are counted without buffers and ties,
at the slow corner with a 10 ns clock.

The following table gives the counts.

============================== =========== ============ ==================
Synthesis                      FIFO depth  Logic cells  Registers
============================== =========== ============ ==================
Lane, first RTL                16          6,771        2,731
Lane, flow (``synth-lane``)    20          7,450        3,008
Top without lanes (flow)       -           13,510       2,895
============================== =========== ============ ==================

At 16 entries the lane came to 42 % of its estimate. Twenty entries, the
top of the accepted range, comes nearest, and the depth was set to 20. No
logic was added to reach the estimate. With four lanes the design holds
about 43,300 logic cells against the estimate of 76,000.

The first top synthesis missed 10 ns by 1.70 ns in the aligner's running
sum of the coded length. The sum was restructured to one registered step a
cycle before the layout of the top went further.
