First synthesis and segment width
=================================

The first synthesis of the whole block ran the project's ORFS settings
(flow/config.mk) on the RTL with every unit in place, once for each end of
the compositor's segment width, into separate work folders.

.. list-table::
   :header-rows: 1

   * - SEGMENT_WIDTH
     - Cells (synth_stat)
     - Area with macros (um2)
   * - 128
     - 117,321
     - 56,600
   * - 64
     - 114,041
     - 56,316

The sizing rule sets SEGMENT_WIDTH to whichever width comes nearest the
50,000-cell estimate, so the block uses 64. Both counts are more than twice
the estimate. The unit counts of the slices (decision path about 36,600,
page path about 36,200, symbol path about 12,300, code-stream input about
4,600, control and BIST about 9,400) show where the excess lies: the
adaptive-pixel windows of the generic former, a refinement former that
repeats that hardware, the page engine's update queue with its hazard
comparators, and the compositor's write-back FIFO. The count is reported as
it stands and is an open item of the design.

Synthesis took 10 min 52 s in yosys, most of it in ABC on the flat design.
