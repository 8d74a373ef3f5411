Placement: a taller halo along the macros' pin edges
====================================================

The congestion estimate at the end of place-3 and place-4 found about 210 global-routing cells over capacity, all
vertical, in three rows of cells: along the dout1 edge of the north row and along the port-0 edges of the south
row's data and tag macros::

    violation type: Vertical congestion
        srcs: net:data_p1_rdata\[19\] net:data_p1_rdata\[20\]
        comment: capacity:0 usage:2 overflow:2
        bbox = (434.7000, 1704.3000) - (441.6000, 1711.2000) on Layer -

Each macro's top edge lies 0.8 um above a routing-cell boundary, and with a 2 um halo the first row of cells, the
read capture cells among them, sat inside the routing cell that straddles the edge. That cell is the only way in
to the 32 pins along the edge. The rows now stop one routing cell (6.9 um) short of the north and south edges,
and the capture cells move out with them. The sides keep 2 um.

.. list-table::
   :header-rows: 1

   * - Run
     - halo, north and south edges
     - over-capacity cells (overflow)
     - WNS at ss (ns)
     - TNS at ss (ns)
     - Hold at ff (ns)
     - farthest dout1 load
   * - place-4
     - 2 um
     - 206 (212)
     - 0.004
     - 0.000
     - 0.149
     - under 20 um
   * - place-5
     - 6.9 um
     - 5 (5)
     - -0.160
     - -0.160
     - 0.150
     - 23 um

The one failing endpoint of place-5 is ``err_corrected``, 22 cells from the check macro's port-1 capture register.
Its driver's net reads 1.07 ns of slew after legalization, which the clock stage's repair must take back under
1.0 ns. The dout1 loads lie up to 23 um from their pins, so the floorplan check now allows 30 um, which adds at
most 6.5 fF of wire to the pin's 27.6 fF limit. Whether the remaining five cells route is for the routing stage.
