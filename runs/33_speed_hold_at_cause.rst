Speed revision, hold at its cause in the partitions
==================================================

The trial's routed grid (run 32) put 10.33% of its cell area into hold
buffers, against the speed revision's 8% before the ECO, and the lane 6.68%.
This record covers the two fixes that followed: the grid's minimum input
delay on the update ports taken from the real launch, and delay cells in the
partitions' hold repair.

The real launch at the update ports
-----------------------------------

The grid's own run times ``upd_valid``, ``upd_cell`` and ``upd_data`` from
the register nearest the mean clock arrival of its registers. With a minimum
input delay of 0, every FIFO entry clocked after that reference sees a launch
earlier than any real one. The real launch is a lane's output register: its
clock to output and the channel wire, less the lead of the lane's clock over
the grid's. ``speed/upd_launch.py`` measures it on a routed top, flat, with
the partitions' netlists linked and the wires across their pins joined
(the flat timing check's session), as the earliest arrival at the first cell
behind each ``upd_`` pin less the mean clock arrival of the grid's registers.
On release 1.3's sign-off outputs at FF:

.. code-block:: text

   upd_launch: area at FF, reference 247.8 ps over 7507 grid registers
   upd_launch: earliest arrival behind 592 upd_ pins, from the reference:
     least 26.4 ps at u_grid/upd_cell[57], 1st percentile 30.3 ps, median 61.5 ps

On one of the earliest paths the lane's output register is clocked at
231.5 ps, 16.3 ps ahead of the grid's mean, its clock to ``QN`` takes 29.5 ps
and the inverter to the pin 9.7 ps. The speed grid's constraints set a
minimum input delay of 15 ps on the update ports, 11.4 ps under the least
measured, for a top tree that may land differently, and its sign-off
configuration takes the same 15 ps as the ports' minimum budget. Flat timing
of the speed top must show it (hold across every pin at FF and SS).

With it, the hold ends at FF before repair in the grid's tree stage fell from
3,203 to 2,376, and the hold buffers from 10.33% to 9.84% of cell area. Most
of what remains is not at the update ports. The buffers by the pin where
their chain ends, in the grid with the 15 ps budget, as counted on its
``final.v`` by a script that is not kept in the project:

.. code-block:: text

   SI of the FIFO entries (scan chain hops)       1,900 buffers
   D of the FIFO entries (update ports)             527
   SI of the bank registers                         238
   logic gates ahead of the register files' write
   data and enables, and the drain                 about 1,000
   (1,175 more that the count did not trace to a pin)

Delay cells in the partitions' hold repair
------------------------------------------

The top's hold repair already uses the kit's delay cells, which give about
twice the delay of a BUFx2 for the same area. ``PARTITION_HOLD_DELAY_CELLS``
frees them for the partitions' repairs in the tree and route stages, and the
speed revision sets it. The port pads of ``PORT_HOLD_PADS`` were tried
without it too:

.. list-table::
   :header-rows: 1

   * - Grid
     - Setup at SS
     - Hold at FF
     - Hold ends before repair
     - Hold buffers
   * - trial, minimum input delay 0, pads
     - +13.2 ps
     - +10.4 ps
     - 3,203
     - 10.33%
   * - 15 ps, pads
     - +23.8 ps
     - +10.3 ps
     - 2,376
     - 9.84%
   * - 15 ps, pads, delay cells
     - +21.8 ps
     - +11.0 ps
     - 2,376
     - 7.22%
   * - 15 ps, no pads, delay cells
     - +18.8 ps
     - +10.6 ps
     - 4,190
     - 7.69%

The pads stay: without them each entry's D pin takes buffers of its own. The
lane with delay cells: +30.4 ps setup, +8.2 ps hold, 686 hold ends before
repair, hold buffers 4.01% of cell area (6.68% in the trial). All figures are
the flow's own on its extraction, SS for setup and FF for hold.

Not done
--------

The SI hops between FIFO entries on different clock gates are the largest
group left. Stitching the chains by clock gate would shorten them, but it
changes the scan order of every revision's script, and the grid is under 8%
without it.
