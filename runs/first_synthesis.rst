.. -----------------------------------------------------------------------------
.. first_synthesis.rst : cell counts of the first synthesis and the lane choice
.. -----------------------------------------------------------------------------

First synthesis and the choice of LANES
=======================================

Both levels were synthesized at full size with the project's ORFS settings
(ASAP7, RVT first with LVT and SLVT, slow corner, no stock adder map) from the
RTL of commit 0f5e98d, with eight lanes and eight-entry write queues. A second
slice synthesis with ``LANES`` = 4 was made from a copy of the package.

The counts are ORFS's synthesis statistics (``synth_stat.txt``), macros
excluded.

=====================  ==========  ==========  =========
level                  LANES = 8   LANES = 4   planned
=====================  ==========  ==========  =========
tau_slice              43,217      26,379      24,000
tau_top (own logic)    36,127      not run     16,000
=====================  ==========  ==========  =========

The slice's lanes held four 8 x 13 products each. The bilinear sum is the
same integer when formed separably, s = 64a + fy(b - a) with a = 64p0 +
fx(p1 - p0) and b = 64p2 + fx(p3 - p2), so the lanes were rewritten with three
small products and one blend product, and the issue bus now carries two 6-bit
fractions a cell instead of four 13-bit weights. The throughput model also set
the write queues to six entries (commit 6e034f2).

=====================  ==========  ==========
level                  LANES = 8   LANES = 4
=====================  ==========  ==========
tau_slice              30,977      18,469
=====================  ==========  ==========

At eight lanes the slice stays 29% above the planned 24,000 cells and at four
lanes it is 23% below, so ``LANES`` is set to 4. The throughput model gives
1.000 cells a cycle at four lanes on the sustained case, 2.0 when scaled to
eight lanes against the goal of 1.4. Four slices of about 18,500 cells before
scan and repair and a top of about 36,000 give about 110,000 cells, against
the planned 112,000 instances. The top's planned size of 16,000 is corrected in
the specification, because the output queue (4,096 flops), the prefetch and
the issue path's footprint unit are larger than the plan allowed for.

Not run: a top synthesis at four lanes at this point; the counts at four lanes
after the top's change come from the flow runs recorded later.
