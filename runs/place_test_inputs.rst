Placement: setup repaired in the functional mode
===============================================

The SDC holds ``scan_en`` and ``test_mode`` by case analysis, so the resizer left their nets alone and the 7,082
SCE pins saw a 173 ns slew from the port's driver::

    u_tag_ram1.p0_rdata[10]$_DFFE_PN0P_/SCE    1.00  173.43 -172.43 (VIOLATED)

From place-2 on, the placement stage freed both inputs for the whole stage, so that ``buffer_ports`` and
``repair_design`` buffer them. That also put the paths from ``scan_en`` to every SCE pin under the functional
period, with a 5 ns input delay. In place-3 the resulting tree happened to fit. In the next run, whose only change
was the taller macro halo, ``repair_timing`` started from those paths::

       0* | ... |   -7.400 |     -634.5 |   -11216.7 |   4362 | u_scrub.timer\[3\]$_DFF_PN0_/SCE

The test inputs never switch at the functional period, so these paths constrain nothing real. The stage now frees
them for port buffering, electrical repair and hold repair only, and repairs and reports setup with the functional
case analysis back in place. The run with that change and nothing else (place-4, from place-3's netlist):

.. list-table::
   :header-rows: 1

   * - Run
     - test inputs during setup repair
     - endpoints failing before repair_timing
     - WNS at ss (ns)
     - TNS at ss (ns)
     - Hold at ff (ns)
   * - place-3
     - free
     - 71
     - -0.075
     - -1.003
     - 0.147
   * - place-4
     - held at 0
     - 88
     - 0.004
     - 0.000
     - 0.149

The stopped run was not finished, and its figures are not in the table of runs.
