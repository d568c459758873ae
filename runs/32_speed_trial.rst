Speed revision, trial at 833 ps
===============================

This record covers the trial that gives the reason for every RTL change of
release 1.4: release 1.3's area RTL synthesized and placed at 833 ps, level by
level, with the speed constraints (``speed/constraints`` as first committed:
partition port delays of 583 ps, the top's budgets unchanged in ns), scan
flops, clock gates, 5% OCV and the setup uncertainty. The lane and the grid
were then taken on to a routed layout with the area revision's settings. The
paths at placement are grouped by ``make speed-paths`` (``flow/path_classes.tcl``),
which lists every endpoint below a slack limit by the unit that its worst path
starts and ends in. The limit was 42 ps, 5% of the period.

Synthesis and placement
-----------------------

Synthesis meets its own estimate of 833 ps at every level by taking more SLVT
cells than at 1000 ps. Placement repair then closes the partitions with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, area at 1000 ps
     - Cells, trial
     - SLVT, area
     - SLVT, trial
     - Setup at placement, area
     - Setup at placement, trial
   * - ``bev_lane``
     - 9,060
     - 9,394
     - 11.6%
     - 16.5%
     - +46.8 ps
     - +18.6 ps
   * - ``bev_grid``
     - 20,170
     - 19,891
     - 5.9%
     - 6.2%
     - +49.8 ps
     - +42.4 ps
   * - ``struma_bev``
     - 9,757
     - 9,888
     - 0.9%
     - 7.0%
     - +64.6 ps
     - -210.6 ps

Cells and SLVT shares are synthesis's; setup is the placed layout's at SS
with ideal clocks. The outlines come out as area's within one row: lane
80.51 x 95.31 um, grid 171.07 x 98.01 um, top 193.43 x 312.93 um (1.62:1).

Path classes
------------

Below 42 ps of slack at placement:

.. code-block:: text

   bev_lane
   start                    end                      endpoints   worst ps   sum ps
   u_writer                 port scan_out                    1       32.4     32.4
   g_stream[*].u_pipe       g_stream[*].u_pipe              11       18.6    376.6
   u_reader                 g_stream[*].u_pipe              12       24.6    394.6

   bev_grid: none (worst +42.4 ps, bank update slot to register file)

   struma_bev
   start                    end                      endpoints   worst ps   sum ps
   port s_axil_araddr       u_lite                          32     -210.6  -2823.0
   u_lane1                  port scan_out                    4     -113.1   -298.5
   u_lane0                  port scan_out                    4      -56.4   -188.6
   u_lane3                  port scan_out                    4      -47.4   -171.6
   port scan_in             u_lane1                          4      -23.3    -40.6
   u_lite                   port scan_out                    1      -21.1    -21.1
   u_egress                 port scan_out                    2      -37.4     -9.1
   port s_axil_wvalid       u_lite                           2       11.6     29.8
   (five more classes between +17 and +41 ps, four of them scan ports)

The lane's worst paths are the multipliers of the rotation pipes, from the
pipe's input registers to the high half of the product (``cos_x_high``), and
the reader's coefficient copies into the pipes, both with positive slack. No
path in the lane or the grid needs a new stage. The expected classes in the
grid (the crossbar's arbitration and selection, the drain's selection) and in
the top (the ingress slices to lanes 1 and 3) all stay above 42 ps.

The top fails in two classes:

* ``s_axil_araddr`` to ``s_axil_rdata``: the read address selects among the
  16 staging words and the core-domain counters in the cycle of the take.
  The lite inputs arrive 1000 ps into the 1666 ps cycle, so 606 ps remain
  after the uncertainty, and the mux's inputs lie along the top's narrow
  strips between the partitions. The path runs through 17 buffers and ten
  gates (1781 ps against 1571 ps required).
* ``scan_out`` and ``scan_in`` in functional mode: the northern lanes' chains
  leave at the scan pins on the south edge, about 250 um away. The lane's own
  clock to ``scan_out`` is 192 ps in its view, and the 500 ps budget leaves
  303 ps for it and the wire. These ports carry nothing while ``scan_en`` is
  low.

Clock gates fed from ports
--------------------------

Every clock gate's enable is listed with its worst path. With ideal clocks the
gate's leaf is not yet ahead of its registers, so about 40 ps come off each
after the tree.

.. code-block:: text

   gate enable                       start                        slack ps
   u_ingress.u_coef_gate             port s_axis_load_tvalid         186.4
   u_egress.u_out_gate               port m_axis_bev_tready          233.1
   u_egress.u_skid_gate              port m_axis_bev_tready          247.4
   u_lite.u_commit_gate              port s_axil_awaddr              321.3
   u_lite.u_read_gate                port s_axil_arvalid             499.2
   u_lite.u_data_gate                port s_axil_wvalid              531.3
   (six gates enabled from registers, 458 ps and more)

The coefficient copy's gate keeps about 146 ps after the leaf's lead, so no
gate needs its enable from a register a cycle earlier, nor its hold
multiplexer back.

Lane and grid routed
--------------------

The lane and grid were taken on to ``final`` with the area settings, to see
what the tree and the routes take from the placed slack:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Hold ends at FF before repair
     - Hold buffers
     - DRC
   * - ``bev_lane``
     - +32.4 ps
     - +8.2 ps
     - 686
     - 6.68% of cell area
     - 0
   * - ``bev_grid``
     - +13.2 ps
     - +10.4 ps
     - 3,203
     - 10.33% of cell area
     - 0

These are the flow's figures on its own extraction, not sign-off's. Both meet
setup. The grid's hold buffers are over the speed revision's 8%; run 33
treats them.

Decision
--------

The RTL changes are limited to what the paths show: the lite slave registers
the read address a cycle ahead of the take, so the read mux starts from a
register and has the whole lite cycle, and the lane and grid keep area's RTL.
The top's functional constraints time the scan ports with no external delay,
and the shift mode keeps their 500 ps. With both, the top at placement went
from -210.6 ps to +42.3 ps, with no class below 42 ps (first RTL iteration,
commit of the speed revision's first RTL patch). No stage is added to a lane
or to the grid, so the latency, the tile period and the slot and credit loops
stay as in release 1.3.
