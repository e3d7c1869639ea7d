Run 03: partition at 20 taps, scan, clock tree and global route
===============================================================

Commits 5780e0c and 48b9936, eight threads, slow and fast corners with estimated wires until global route.

Synthesis at 20 taps gave 19,452 cells, of which 949 are buffers, so 18,503 logic cells against the planned 18,000. The 1,351 flops were swapped to scan flops before the outline and stitched by location into two chains of 675 and 676, starting on the falling-edge capture flops.

The first placement missed setup by 1.82 ns from ``scan_in[0]`` into the capture flops' scan input: functional mode timed the scan path against the falling edge with the 6 ns port budget. That path is only used in shift, where it is timed against scan_clk, so its setup is dropped in func with a written reason and its hold kept. Placed WNS was then +0.65 ns.

The first tree left the 24 capture flops behind one clock inverter of fanout 24, which the tree builder took as a sink, so they arrived 0.2 ns late (skew 0.57 ns). The inverter's net is now split into three groups of 8 before the tree is built.

::

    CLOCK _00661_ split into 3 groups behind copies of _36102_
    Inserted 61 hold buffers
    Total                  0          0      0.00% ...   (global route overflow)
    Found 0 antenna violations

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow
     - Hold WNS fast
     - Skew slow
     - Insertion slow
     - Overflow
   * - tree, run 1
     - n/a
     - n/a
     - 0.574 ns
     - 1.404 to 1.978 ns
     -
   * - tree, run 2
     - +0.539 ns
     - +0.101 ns
     - 0.378 ns
     - 1.407 to 1.786 ns
     -
   * - global route
     - +0.151 ns
     - +0.082 ns
     - 0.406 ns
     - 1.410 to 1.817 ns
     - 0

Hold buffers take 996 um2, 0.36% of the 274,524 um2 of cells. Metal2 is 61% used and Metal3 52% at global route, with adjustments of 0.65, 0.5 and 0.15 above.
