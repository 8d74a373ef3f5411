Placement: flop sizes held through electrical repair
====================================================

The first placement of the full RTL (50,700 synthesized cells, 7,839 scan flops) spent more than 16 minutes in
the first ``repair_design`` pass of timing-driven global placement without finishing it, and was stopped. The
stand-alone ``repair_design`` showed the same behaviour earlier on a 13,000-cell development netlist: 566 s for
1,690 nets.

A profile of that run spent its time in delay calculation (``sta::ReduceToPi::reducePiDfs``,
``GraphDelayCalc::annotateLoadDelays``). Timing one resize at a time gave the cause::

    TIME flops 121.9 ms each
    TIME gates 16.4 ms each

Resizing a flop changes a load on the clock net, so every clock sink's slew and every path from a register is
retimed. Setting a clock transition, zero clock wire RC or an ideal network did not change this. With every flop
cell marked dont_use during electrical repair, the resizer buffers the flop's load instead:

.. list-table::
   :header-rows: 1

   * - repair_design on the development netlist
     - time
     - buffers
     - WNS after, ns
   * - flops may be resized
     - 566 s
     - 2,792
     - -2.15
   * - flop sizes held
     - 12 s
     - 5,093
     - -3.04

The flow now holds flop sizes through global placement and ``repair_design``, and releases them for
``repair_timing``, which upsizes only flops on failing paths. The timing-driven passes of global placement still
spend about 15 minutes in their rebuffering step on the full design, which OpenROAD offers no switch for, so CI
places without timing.
