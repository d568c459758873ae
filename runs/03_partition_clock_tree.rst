Partition clock trees and the macro clock pins
==============================================

Runs ``cts-bev_lane`` and ``cts-bev_grid`` (``flow/clock_tree.tcl``) on the
placed partitions, read at the slow and fast corners in one session.

The macro clock pins are taken off the clock net before the tree is built, so
that the tree builder does not give the SRAMs and register files a macro tree
of their own. The first version then connected each macro clock pin to the
nearest leaf net of the register tree. In ``bev_lane`` that went wrong twice:

.. code-block:: text

   clock tree: u_feature_buffer.u_macro/clk on clknet_leaf_24__03153_, 31.7 um from its driver

The tree builder then estimated 51.9 ps of skew, a slew of 102.9 ps and 51
pins over a limit.

``_03153_`` is the output of a clock gate, so the nearest leaf would have
gated the feature SRAM's clock with the pipe registers. The macro clock pin
also loads its leaf with 25 fF (the input capacitance of ``clk`` in the
macro's Liberty view), which is as much as some 50 register clock pins, and
the leaf's slew rose past the 100 ps that the tree must meet at SS.

The fix gives each macro a ``BUFx8`` of its own, driven from the net that
feeds the nearest leaf buffer, so that the macro is clocked one buffer below
the same branch as the registers around it. Only leaves that reach the
macro's original net through buffers alone are candidates, so no macro ends
up behind a clock gate. In ``bev_grid`` both clock pins of a register file
(``wclk`` and ``rclk``) share one buffer.

.. list-table::
   :header-rows: 1

   * - Level
     - Version
     - Tree slew, worst register pin (ps)
     - Pins over a limit
     - Skew of the tree builder (ps)
   * - ``bev_lane``
     - macro on the nearest leaf
     - 102.9
     - 51
     - 38.5
   * - ``bev_lane``
     - macro on its own buffer
     - 68.4
     - 0 after repair
     - 24.2
   * - ``bev_grid``
     - macro on its own buffer
     - 71.7
     - 0
     - 46.7

The skew figures of the tree builder include the 5% derates, early and
late. The tree is built with a 25 ps limit on skew, an 80 ps slew aim at the
register pins and clock wires estimated on M5. The worst transition at any
pin of the clock network, measured on the final extracted layout at SS, is
given in the table of runs.
