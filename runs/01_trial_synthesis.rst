Run 01: trial synthesis at 24 taps
==================================

Commit 205b555, ORFS synthesis of ``ddc_channel`` with ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``, four threads.

The partition was planned at 18,000 cells with a 24-tap filter. Synthesis gave 27,695 cells, of which 5,555 are buffers that ABC leaves and placement removes again, so 22,140 logic cells.

::

    27695 6.07E+05 cells
     3818 2.77E+04   sg13g2_buf_1
     1552  7.6E+04   sg13g2_dfrbpq_1
     2934 4.26E+04   sg13g2_xnor2_1

The multipliers scale with ``TAPS`` at about 860 placed cells per tap, estimated from a library mapping of the RTL at 16, 20, 24, 26 and 28 taps scaled to the flow's count. Twenty taps lands nearest the plan, at about 18,700 logic cells, so we set ``TAPS`` to 20 (commit 0518eaf). The output rate and the trigger latency do not change.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Logic cells
     - Source
   * - 24
     - 22,140
     - this run
   * - 20
     - 18,503 (19,452 with 949 buffers)
     - run 03
