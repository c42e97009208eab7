# ============================================================================
# views.tcl  Final macro views ahead of fill and stream out
# ============================================================================
# A database cannot swap a macro master for another of the same name, so a
# level routed on early views of its macros goes through DEF: the first step
# writes the routed design, the second reads it over the final LEFs.
source $::env(FLOW_DIR)/lib/platform.tcl
set out $::env(FLOW_OUT)
set final_lefs $::env(FLOW_FINAL_MACRO_LEFS)

switch $::env(FLOW_VIEWS_STEP) {
  def {
    read_db $out/5_3_eco.odb
    if {![llength $final_lefs]} {
      write_db $out/5_4_views.odb
      exit 0
    }
    write_def $out/5_3_eco.def
    # DEF has no core area, and read_def takes the rows' bounding box for it.
    # The top's rows end 0.81 um from its macros, so an SRAM at the die's
    # south edge would leave that box; the routed core goes alongside.
    set core [[ord::get_db_block] getCoreArea]
    set sink [open $out/5_3_eco.core w]
    puts $sink [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    close $sink
  }
  db {
    if {![llength $final_lefs]} { exit 0 }
    foreach lef [lrange $physical_views 0 end-[llength $::env(FLOW_MACRO_LEFS)]] { read_lef $lef }
    foreach lef $final_lefs { read_lef $lef }
    read_def $out/5_3_eco.def
    set source [open $out/5_3_eco.core]
    odb::Rect core {*}[string trim [read $source]]
    close $source
    [ord::get_db_block] setCoreArea core

    # DEF carries no supply connection rules, which fill needs later
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    puts "views: [llength [[ord::get_db_block] getInsts]] instances on [llength $final_lefs] final macro views"
    write_db $out/5_4_views.odb
    file delete $out/5_3_eco.def $out/5_3_eco.core
  }
  default { error "views: unknown step $::env(FLOW_VIEWS_STEP)" }
}
