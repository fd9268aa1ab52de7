source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_DROP_STAGE).odb $::env(IR_DROP_STAGE).sdc
estimate_parasitics -placement
source $::env(PRE_FINAL_REPORT_TCL)

# STATIC DROP
# The final report's calls, on a database from before routing.
dict for {net volts} [dict merge $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -error_file $::env(REPORTS_DIR)/ir_drop_$net.rpt
}

# DROP MAPS
if {![ord::openroad_gui_compiled]} {
  utl::error FLW 926 "this OpenROAD has no GUI, so the drop maps cannot be drawn"
}
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop Layer $::env(IR_DROP_LAYER)
  gui::set_heatmap IRDrop ShowLegend 1
  foreach net {VDD VSS} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop rebuild
    save_image -resolution 0.5 $::env(REPORTS_DIR)/ir_drop_$::env(IR_DROP_STAGE)_$net.png
  }
} false
