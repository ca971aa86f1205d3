Trial synthesis of COLUMNS
==========================

We synthesized the lane alone at both column counts to set ``COLUMNS`` before the partition was sized. Each run was Yosys generic synthesis followed by ASAP7 mapping of ``rtl/lane/*.sv`` with the package's ``COLUMNS`` set to 4 and then 3.

=========  ==============  =====  ===========  ========
COLUMNS    generic cells   flops  ASAP7 cells  area
=========  ==============  =====  ===========  ========
4          21,516          5,553  34,230       4,287 um2
3          23,305          5,439  35,851       4,421 um2
=========  ==============  =====  ===========  ========

Three columns come out larger, not smaller. The multiplier and adder that they save are outweighed by the accumulator steering that the three-column schedule needs: each column reads any of the sixteen accumulators and each accumulator takes writes from three columns. Four columns are therefore nearer the planned 26,000 cells of a partition, and ``COLUMNS`` is 4.

The partition's own flow synthesis at four columns (run 2) gave 30,468 cells, and 33,047 once the statistics counters were added (run 4). The two counts differ from the lane-alone figures because the flow's synthesis script keeps the hierarchy and maps LVT first, while the trial used a flat generic run. We take about 33,000 cells as the partition's corrected planned size.

Throughput was measured on a lane testbench at both values: 4,096 returns in 4,096 cycles at four columns, and 4,096 rows in 5,458 cycles at three, which is the expected three rows per four cycles. Both give bit-identical deltas.
