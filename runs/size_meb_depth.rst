MEB depth from the first synthesis
==================================

The plan sets ``MEB_DEPTH`` within 8 to 16 to come nearest the requirements' 35,000 cells, once the first synthesis
has counted the cells by unit. We synthesized the full RTL with the flow's own script (``make synth``, delay-mapped
ABC onto the graded ss Liberty, scan-ready flops without enables) at depth 12, the plan's starting point, and again at
depth 8.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at depth 12
     - Cells at depth 8
   * - ``u_meb``
     - 25,283
     - 17,145
   * - ``u_lookup`` (request window included)
     - 16,190
     - 16,299
   * - ``u_response_queue``
     - 5,643
     - 5,643
   * - ``u_snoop``
     - 3,941
     - 3,934
   * - ``u_scrub``
     - 3,178
     - 3,224
   * - ``u_port0_arb``
     - 1,950
     - 1,916
   * - ``u_config``
     - 1,662
     - 1,662
   * - ``u_preload``
     - 311
     - 321
   * - seven memory wrappers
     - 943
     - 943
   * - top and reset synchronizer
     - 69
     - 69
   * - total
     - 59,174
     - 51,160

Each MEB entry costs about 2,030 cells here (about 254 flops, with a multiplexer in front of each, since the flow maps
no enable flops). The block is therefore above 35,000 at every allowed depth, and depth 8 comes nearest, so
``MEB_DEPTH`` is 8. The plan's estimate of 21,000 to 25,000 cells had the MEB at 500 to 830 cells an entry. The
measured 51,160 cells replace it in the specification, and nothing was added or removed to move the count.

A plain Yosys ``synth`` with ABC's default script, used only as a cross-check, counted 36,662 cells at depth 12 and
34,086 at depth 10. The difference is the flow's delay mapping, which adds buffers and upsized gates for the 12.5 ns
target at ss, and the multiplexers in front of the flops.

The depth change moved the bench's random seed 2 onto a design fault that depth 12 had hidden: a shared snoop
revived a refilled MEB entry that an earlier invalidating snoop had set to I. The fault was fixed in the MEB's snoop
check, and all eleven bench runs then passed at both depths.
