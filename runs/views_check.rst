Hand-off views and their check (views on run release-3's database)
===================================================================

``make views`` writes the block's hand-off views from a final database, and ``make check-views`` holds them to the
ports, the floorplan's pin plan and the block's own timing. This record covers views on run release-3's database,
the routed ``7_final.odb`` of release-3 before the ECO, copied to a folder of its own with the graded kit:

.. code-block:: text

   make views check-views check-views-bad check-views-timing-bad VIEWS_DB=<copy>/7_final.odb VIEWS_OUT=<folder> \
     KIT=<copy of build/kit>

   views_abstract: 13 s
   views_ss_100C_1v60: 119 s
   views_tt_025C_1v80: 127 s
   views_ff_n40C_1v95: 141 s

All three Liberty views come from the graded cell libraries in ``build/kit``, since ``flow/grade.py`` grades the
typical corner as well, so no library was read from the PDK. Each corner is extracted with the kit's own rules
for its RC corner (maximum at ss, nominal at tt, minimum at ff), and that SPEF is the view.

What the check holds
--------------------

.. list-table::
   :header-rows: 1

   * - View
     - Items
   * - LEF
     - every netlist port is a pin with the same direction, on met3 and on its planned edge (core, error, clock,
       reset and test inputs west, fabric and scan outputs east), and ``VPWR`` and ``VGND`` are power and ground
       pins on met5
   * - Liberty, each corner
     - the corner's name and operating point, every port as a pin, ``VPWR`` and ``VGND`` as power and ground
       pins (pg_pin), ``clk`` a clock, a setup and a hold arc to ``clk`` on every input, and a clock-to-output arc
       on every output
   * - Liberty, across corners
     - every output's clock-to-output is shorter at ff than at tt, and at tt than at ss
   * - Liberty at ss, timed
     - in a one-instance wrapper read with the LEF and the functional SDC, each port's setup and latest
       clock-to-output against the flat block (routed database, ss SPEF, same SDC)

``rst_n`` and ``clk`` need no data arc. The netlist shows 91 inputs that no cell reads (``core_req_addr[3:0]`` and
``fab_snp_data[127:41]``) and 5 outputs driven from tie cells (``fab_req_addr[3:0]`` and ``fab_req_id[3]``), which
the check lets go without arcs. The bad views in ``tests/cases/views_bad.*`` fail eight items, and a Liberty view
cut short stops the check as unreadable (``make check-views-bad``):

.. code-block:: text

   FAIL lef:pins: 10 ports in the netlist, missing from the LEF: scan_out[1], not in the netlist: none
   FAIL lef:edges: 1 pins off their planned edge fab_rsp_valid (planned east)
   FAIL lef:layers: 1 pins not on met3 core_req_ready on met2
   FAIL lef:supply/VGND: no such pin
   FAIL liberty:ss_100C_1v60:supplies: 1 supplies as plain pins VPWR, 1 without their pg_pin VPWR
   FAIL liberty:ss_100C_1v60:hold_arcs: 1 data inputs with no hold arc to clk core_req_valid
   FAIL check_views could not run: tests/cases/views_truncated_ss_100C_1v60.lib:32: expected 'word', found 'end'

``make check-views-timing-bad`` builds an ss view from the model constraints with the port load of
``tests/cases/views_model_load.sdc`` put back, which counts that load twice (see below), and the timing
comparison fails it:

.. code-block:: text

   FAIL timing:ideal:clock_to_output: 0 of 445 outputs optimistic by more than 20 ps , 445 pessimistic by more than 50 ps

The first views failed the check
--------------------------------

Four faults of the first views came out of the check and the timing comparison, each on this database.

The case analysis in the functional SDC holds ``scan_en`` and ``test_mode`` at 0, so the model gave them no arc
at all, and every corner failed ``setup_arcs`` and ``hold_arcs`` on them. The model's constraints now leave the
case analysis out. In a trial at ss every other arc of the view stayed exactly as it was, apart from the
``rst_n`` setup arc (-4.360 to 1.081 ns), since with ``test_mode`` free the reset also reaches the flops through
the synchronizer bypass.

``write_timing_model`` sets the SDC's derates aside while it builds the model and restores them afterwards
(OpenSTA's MakeTimingModel moves the derating factors out of the SDC). The first views were therefore at nominal
delays, and optimistic by up to 0.79 ns against the flat block when timed as the derated view is. We now derate the
session itself. Each cell library is copied twice with its delay tables scaled, once by the SDC's late factor and
read for max analysis, and once by its early factor and read for min analysis (1.1025 and 0.95 for cells, 1.213 and
0.855 for the SRAMs). The extracted wire resistances are scaled the same way (1.05 and 0.95). The factors are read
from the SDC, and timing checks are not scaled, as with the derate. A chip that times the view must set the block
instance's cell derate to 1.0, as the wrapper does, or the derates count twice.

With the derates in, every clock-to-output was still 76 to 122 ps long. The output tables of the model add the
driver's delay into their own load axis, and the SDC's 20 fF ``set_load`` had already been counted in the path
delay, so a 20 fF load at the top counted twice. The same load had also been added to the pin capacitances of
the view (``clk`` 0.0302 pF, now 0.0102 pF). The model's constraints now leave out ``set_load`` with
``set_driving_cell``.

``write_timing_model`` also writes ``VPWR`` and ``VGND`` as plain input pins, since they are ports of the block, so
a chip's timing run would see two unconstrained inputs. views.tcl turns them into the power and ground pins of a
voltage map at the corner's nominal voltage.

Timing against the flat block
-----------------------------

The comparison runs four OpenROAD sessions (about two and a half minutes), so it is part of ``make check-views``
(``make check-views-timing`` alone). Setup is the time before the clock edge at ``clk`` by which data must arrive,
with the 0.375 ns setup uncertainty, hold is the time after that edge for which it must stay, with the 0.05 ns
hold uncertainty, and clock-to-output is counted from the same edge. A positive difference means the view is
pessimistic. The view is built with ideal port drivers, so it is judged with the SDC's
``set_driving_cell`` lines taken out in both sessions.

We judge by 20 ps on the optimistic side, where the view would hide a miss from the chip, and 50 ps on the
pessimistic side. Scaled delay tables lengthen the block's paths by about 0.4% against a derate, because the
timer's effective-capacitance calculation sees a slightly weaker driver and the slews grow. On the 9.4 ns paths to
the fabric that comes to 40 ps (``fab_req_data[16]``: 9.326 ns flat, 9.367 ns in the view).

Range of view minus flat at ss over every timed port (402 inputs and 445 outputs, ideal drivers, ns):

.. list-table::
   :header-rows: 1

   * - View
     - Setup
     - Clock-to-output
     - Hold
   * - nominal (derates set aside), SDC load kept
     - -0.723 to -0.239
     - -0.789 to -0.501
     - -0.552 to -0.431
   * - derated, SDC load kept
     - +0.002 to +0.038
     - +0.076 to +0.122
     - +0.011 to +0.027
   * - derated, no SDC load (these views)
     - +0.002 to +0.038
     - +0.015 to +0.041
     - +0.011 to +0.027

The two earlier rows are trial views written from the same database into the build folder and compared by the
same script. The worst ports of these views:

.. list-table::
   :header-rows: 1

   * - Kind
     - Port
     - Flat (ns)
     - View (ns)
   * - setup
     - ``core_rsp_ready``
     - 2.413
     - 2.451
   * - setup
     - ``core_req_valid``
     - 2.583
     - 2.621
   * - setup
     - ``core_req_wstrb[15]``
     - 0.490
     - 0.521
   * - clock-to-output
     - ``fab_req_data[16]``
     - 9.326
     - 9.367
   * - clock-to-output
     - ``fab_req_data[2]``
     - 9.255
     - 9.294
   * - hold
     - ``fab_snp_addr[7]``
     - 3.639
     - 3.666

.. code-block:: text

   PASS timing:ideal:setup: 0 of 402 inputs optimistic by more than 20 ps , 0 pessimistic by more than 50 ps
   PASS timing:ideal:clock_to_output: 0 of 445 outputs optimistic by more than 20 ps , 0 pessimistic by more than 50 ps

What is open
------------

- The view has one clock-to-output table for each output, the latest. Its earliest clock-to-output is 0.84 to
  3.50 ns later than the flat block's (``fab_req_data[34]``: 5.606 ns flat, 9.107 ns in the view), so hold checks
  that the chip makes on paths from the block's outputs are optimistic by that much. The shortest earliest
  clock-to-output of the flat block at ss is 5.164 ns. The check shows these figures and does not judge them.
- With the SDC's ``sky130_fd_sc_hd__buf_4`` drivers in both sessions, the view is optimistic for setup by up to
  0.163 ns (``fab_snp_addr[5]``) and for clock-to-output by up to 0.058 ns. Its constraints are scalar and were
  taken at ideal slew on every input and on ``clk``, and the driver at the top sees each pin's wire as a lumped
  load. Those figures are shown and not judged.
- Only the ss view is timed against the flat block. The tt and ff views are held by the structure items and the
  corner order. The ff session's own report keeps the block's hold miss at ff (``u_snoop.address[6]/D``, -0.099
  ns with ideal drivers), so the ff view carries it to the chip.
- The GDS and the SPEF are checked only for being written, and the SDCs are copies of the committed ones.

Run release-4
-------------

``make views check-views VIEWS_DB=<release-4 7_final.odb>`` wrote the views of release 1.0 and passed every item: 41
structure items of the LEF, netlist and three Liberty views, and the timing items of the ss view against the flat
block. The ss view is pessimistic by at most 29 ps for setup (``core_req_valid``: 2.267 ns flat, 2.296 ns in the
view) and 39 ps for clock-to-output (``err_corrected``: 9.234 ns flat, 9.273 ns in the view). The open points above
hold for it as well, with the earliest clock-to-output now up to 3.33 ns later in the view than flat
(``fab_req_data[59]``: 5.602 ns flat, 8.927 ns in the view).
