Run 18: partition signed off, top stopped in global routing
===========================================================

Commit 91bef70, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone. Against run 16 it places the ECO's buffers at their pins and holds only the nets that the scan-only delays drive in the top's placement. Run 17, from commit 132d226, had been stopped in the partition's flow when the scan clock's loop of run 16 was found.

The partition came out as in run 16 and was signed off:

::

    SIGNOFF PASS ddc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At the top the scan_clk pin now had its port buffer, and the port buffer's net reached the scan-only delay cells, which are dont_touch from the tree stage on. Repair in the global-route stage then stopped on that net:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_rd_clk_scan_delay.g_stage\[0\].u_delay/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net8570

The global-route stage and the ECO now hold every net on the scan-only delay cells during repair (commit 85cdf93).

The tree stage of this run also showed what the repeater chains cost. The strip above the partitions had loads 1.2 to 1.4 mm from their tree buffer, which got chains of two and three repeaters, and leaf balancing then padded every other smp_clk leaf toward the latest. On estimates the top's smp_clk leaves reached 3.52 ns (3.21 ns in run 16, with chains of at most two), and the top's sinks 2.86 to 3.30 ns, against a limit of 3.0 ns on the routed layout. Each far group of loads now gets one repeater halfway to it, or its driver moves halfway when all its loads lie together. On the development tree's placement these changes gave 3.20 ns for the latest leaf on estimates and 2.37 to 2.99 ns at the top's sinks on global routes, and the global-route stage passed.
