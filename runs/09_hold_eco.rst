Run 09: hold ECO at both levels
===============================

Commit 35eec7c, eight threads. The partition was taken from its routed database through the new ECO stage to new views, and the top rebuilt from synthesis on them, through its tree, global and detailed route, the ECO and GDS (about 45 minutes). Then ``signoff run`` on each level and the project's checks on the layout.

The ECO extracts the routed wires, repairs slew and hold with 0.1 ns in hand, legalises only new and resized cells, reroutes the nets whose pins changed and repairs antennas. It runs in func, shift and func again, since OpenSTA holds one mode a session. At the top its first pass also pads clock leaves that routing left more than 0.3 ns early.

.. list-table::
   :header-rows: 1

   * - Top, ECO pass
     - Hold before, slow / fast (the pass's own mode)
     - Hold after, slow / fast
     - Cells added
     - Nets rerouted
   * - func, with clock leaves padded (174 smp_clk, 13 rd_clk)
     - +0.142 / -0.018 ns
     - +0.207 / +0.093 ns
     - 253
     - 477
   * - shift
     - -0.280 / -0.051 ns
     - +0.120 / +0.102 ns
     - 88
     - 188
   * - func again
     - +0.314 / +0.102 ns
     - +0.315 / +0.098 ns
     - 32
     - 63

The partition's ECO added five cells, and its fast hold went from +0.008 to +0.101 ns. Its sign-off gave ``SIGNOFF PASS ddc_channel: 29 passed`` with setup +0.070 ns and hold +0.101 ns.

The top's sign-off:

::

    SIGNOFF FAIL weever_ddc (not signed off): 26 passed; failed: antenna, clocks, record; open: slack, electrical

Antenna, clocks and record failed only because their pending rows no longer failed. DRC, LVS, equivalence, power, IR drop, gatesim and the crossings check passed. Two items stayed open:

- ``slack``: hold in shift only, worst -0.107 ns at fast from ``u_packet_buffer.u_reader.read_gray[7]`` to its smp_clk synchronizer, and -0.086 ns at the ``rd_data`` outputs. The last func pass had padded clock leaves again after the shift pass, which undid part of its repair.
- ``electrical``: two pins over the 1 ns slew limit at slow (``place6242/A`` 1.183 ns, ``wire10165/X`` 1.174 ns, both on buffers that the ECO's own repair added) and ``clkbuf_0_clktap_above_clock`` with a fanout of 16 against 8, where the tree builder joined the upper tap's root straight to its fourth level.

The project's checks on the same layout passed hold-buffer area (1.97% at the top, 0.39% in the partition), channels, TopMetal2 spacing and the shift of all twelve chains. The clock check failed one limit, the rd_clk registers 0.805 ns before the scan_clk mean at slow in shift (limit 0.8), after the second rd_clk delay stage had been trimmed. Flat timing failed hold in shift only (-0.121 ns at fast, the same paths as sign-off). Flat setup was +0.055 ns and flat hold in func +0.074 ns at fast.

Fixes for run 10: the leaf padding runs only in the first ECO pass, the second rd_clk stage keeps its long delay cell, the ECO keeps 30% slew margin at the top, and tree nets over the fanout limit are split onto copies of their driver.
