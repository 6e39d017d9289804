Run 001: first synthesis and the combiner lane count
=====================================================

The first full synthesis of the RTL (flow/synth.tcl, commit d38f784) was run twice, once with the default
``MRC_LANES = 1`` and once with ``MRC_LANES = 2`` set on the top. Counts are of the flattened netlist, with
buffers (``sg13g2_buf_*``) and tie cells left out.

.. list-table::
   :header-rows: 1

   * - MRC_LANES
     - Standard cells
     - Buffers
     - Ties
     - Logic cells
     - Flip-flops
     - Cell and macro area (um2)
   * - 1
     - 65,126
     - 4,069
     - 46
     - 61,011
     - 6,439
     - 1,844,068
   * - 2
     - 83,000
     - 4,560
     - 52
     - 78,388
     - 6,603
     - 2,010,366

The plan expected about 31,000 cells. Both counts lie above it, so the lane count that comes nearest is 1, and
``MRC_LANES`` stays at its default of 1. The second lane adds 17,400 logic cells, almost all in its six
12 x 12 products and carry-save trees.

Most of the difference from the plan comes from the mapping, not the RTL. The same RTL mapped by ABC's default
script, flat, gave 40,158 cells, but the flow maps with a delay-driven script (dch, then mapping with buffering
and sizing) and Booth multipliers, which the kit needs to reach the clk_dsp period. The front alone
(NCO and Farrow, ten multipliers) is about 15,000 to 17,000 cells in either mapping. The synthesized size is within
the specification's ceiling of 1.5 x 62,000 cells.
