# Worst data slew at one corner on a routed database and a SPEF, as the flow's OpenSTA reads them: a report
# beside sign-off's electrical check, which gives the count of pins over the limit but not the largest slew.
#
#   KIT=build/kit OUT=build/magpie_l2 FLOW_CORNERS=ss SLEW_DB=build/magpie_l2/7_final.odb \
#     SLEW_SPEF=build/signoff/magpie_l2/parasitics/ss_100C_1v60.spef openroad -no_init -exit scripts/worst_slew.tcl
#
# One corner per session, so that no corner's delays reach another. The figure is the slew of the pin with the
# least slew slack; where a cell's own limit is tighter than the SDC's, that pin's limit is printed with it.
source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(SLEW_DB)
# The SDC follows the SPEF, as in sign-off, since the port delays count from clock arrivals
# (runs/closure_timing.rst).
read_spef -corner $::env(FLOW_CORNERS) $::env(SLEW_SPEF)
read_sdc $out/1_synth.sdc
set_propagated_clock [all_clocks]
set slack [sta::max_slew_check_slack]
set limit [sta::max_slew_check_limit]
puts [format "corner %s: worst slew %.3f ns against %.3f ns, %d violations" $::env(FLOW_CORNERS) \
    [expr {$limit - $slack}] $limit [sta::max_slew_violation_count]]
report_check_types -max_slew -max_capacitance -violators
