CI checks on bad inputs
=======================

Each check that the flow and CI rely on was run once on an input that must fail, to see that it does. The inputs
were temporary copies or in-memory edits of the design at the floorplan and power-grid checkpoints, so none of
them is kept, apart from the floorplan case in tests/cases.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What stopped the run
   * - SDC read, in every stage
     - ``get_ports core_request_*`` in place of ``core_*``
     - ``STA-366 while reading the SDC: port 'core_request_*' not found.``
   * - ``check_constrained``, floorplan and placement
     - func SDC without the ``fab_*`` output delays
     - ``There are 299 unconstrained endpoints.`` and ``check_setup found unconstrained or unclocked logic``
   * - ``check_macros``, floorplan and placement
     - ``u_check_ram`` moved 100 um into ``u_data_ram3``, then to x = 0.02 um
     - ``u_check_ram.u_macro overlaps u_data_ram3.u_macro``, then ``u_check_ram.u_macro lies outside the core``
   * - ``check_supplies``, power grid and placement
     - ``VPWR`` of one scan flop disconnected in ``3_pdn.odb``
     - ``open supply pin err_corrected$_DFF_PN0_/VPWR`` and ``1 supply pins are not on a supply net``
   * - ``flow/grade.py`` (``make grade-bad``)
     - a 2.0 ns data transition limit, looser than the kit's 1.5 ns default
     - ``default_max_transition : 1.5000000000; -> ... 2.0000000000; loosens the kit``, exit 1
   * - ``scripts/check_floorplan.py`` (``make check-floorplan-bad``)
     - tests/cases/floorplan_bad.json: a 60% target, 10 to 20 um strips and 20 um gaps
     - ``FAIL settings:utilization``, ``FAIL outline:utilization``, ``FAIL settings:strip``, ``FAIL settings:gap``,
       exit 1

Not tried: a macro off the manufacturing grid (the placement code snaps every origin to the 0.46 um site grid, so
the case cannot arise from the script), and a dangling supply net segment for ``check_power_grid`` alone.
