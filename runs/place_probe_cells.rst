Placement: probe cells used as buffers
======================================

The second placement of the full RTL stopped in its supply check after legalization::

    [WARNING PSM-0039] Unconnected instance place19621/VPWR at location (1106.302um, 992.495um).
    ...
    [ERROR PSM-0069] Check connectivity failed on VPWR.

Eight buffers from the resizer were ``sky130_fd_sc_hd__probec_p_8``, whose supply pins are met5 shapes that no
rail reaches. Synthesis already kept ABC off the probe and lpflow cells, but OpenROAD's resizer reads the whole
library. The stages now mark both families dont_use once the design is loaded (``exclude_cells`` in
flow/setup.tcl).

.. list-table::
   :header-rows: 1

   * - Placement
     - probe cells
     - unconnected supply pins
   * - before
     - 8
     - 8
   * - after
     - 0
     - 0
