Timing on extracted wires
=========================

The first ``final`` stage of ``bev_lane`` reported hold at FF missing by
6.8 ps at 464 endpoints, and setup 50 ps better than the repair on the same
routes had seen:

.. code-block:: text

   core_clk    79.48      (setup, SS)
   core_clk    -6.76      (hold, FF)
   tns min -391.94

The extraction in ``flow/final.tcl`` had run, but the timer takes extracted
parasitics only through a SPEF file, and it warned that the placed design had
no parasitics. The report was timed on bare pins. The clock latency at SS read 97 to 142 ps, against about 200 ps on
the estimates. ``flow/final.tcl`` now writes ``final.spef`` and reads it at
both corners, and ``flow/abstract.tcl`` does the same for each routed view.

.. list-table::
   :header-rows: 1

   * - Level
     - Report
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Hold TNS (ps)
   * - ``bev_lane``
     - without parasitics
     - +79.5
     - -6.8
     - -391.9
   * - ``bev_lane``
     - with the SPEF read
     - +26.8
     - +7.6
     - 0
   * - ``bev_grid``
     - without parasitics
     - +12.2
     - -7.4
     - -423.4
   * - ``bev_grid``
     - with the SPEF read
     - +0.5
     - +9.9
     - 0

The repair on extracted wires that ``flow/route.tcl`` runs after the detailed
route was added in the same step. On ``bev_lane`` it found nothing to repair
(setup +26.8 ps, hold +7.6 ps). On ``bev_grid`` it padded endpoints that met
hold by less than its margin.
