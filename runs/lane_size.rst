Lane size against BMU_COUNT
===========================

The lane was synthesized at the slow corner with four values of ``BMU_COUNT`` (commit
bc56cc9, the flow's synthesis step, before scan). Cell counts include the two SRAMs and the
buffers.

===== ====== ==========================
N     Cells  Buffers and ties
===== ====== ==========================
2     20,696 not read
3     20,668 821
4     21,484 not read
8     24,489 801
===== ====== ==========================

The plan asked for the N that comes nearest to 17,000 cells. N = 3 does, by 28 cells over
N = 2, which is within the synthesis's own noise. N = 3 also keeps the burst time at
4,433 cycles instead of 6,100, so it was chosen. The lane stays about 3,700 cells over the
estimate at every N: the derotator (2,568 cells) and the channel estimator (3,450) are larger
than planned. The floorplan was sized from the synthesized area, and the case generator now
reads ``BMU_COUNT`` from the RTL to space its bursts.
