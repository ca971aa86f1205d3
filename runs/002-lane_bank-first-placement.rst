lane_bank first placement
=========================

The first synthesis of the real partition RTL did not pass its clock period to ABC, because the flow reads the period from a ``create_clock -period`` line and ours uses a variable. ``ABC_CLOCK_PERIOD_IN_PS = 1176`` is now set in flow/lane_bank/config.mk.

::

   30468 cells, 6993 um2 incl. macros (Liberty), 6075 DFFHQNx1, 60 ICGx1_R

At the planned 130 x 103 um the cells and macros filled 54% of the core before scan flops, clock buffers and repair, so the partition was resized to 141.156 x 112.32 um for 53% final utilization. The die of the top grew with it to about 621 x 301 um, still about 2:1.

Placed with the resized outline, the partition reached 48.3% utilization with +95.5 ps of setup slack at the slow corner and no failing endpoint. The floorplan check passed, and it failed as expected on a copy of the database with one data SRAM turned R0 (three failures, exit 1).
