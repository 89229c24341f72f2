# mvr_cluster detailed routing: detailed route and fill on the guides of the global routing stage, or of the ECO
# stage with ROUTE_STAGE=eco

source flow/lib/common.tcl
source flow/mvr_cluster/views.tcl
source flow/mvr_cluster/clock.tcl

set stage route
if { [info exists ::env(ROUTE_STAGE)] } {
  set stage $::env(ROUTE_STAGE)
}
set global_route [dict get {route groute eco eco_groute} $stage]
read_cluster_physical_views
read_db $out/$global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
read_guides $out/$stage.guide

# Detailed route
# Run in a session of its own from the saved global route: in the routing stage's own session the first
# repair iteration had not finished a tenth of its regions after 35 minutes (run cluster-route-1). One repair
# iteration left 3,258 markers (run cluster-route-2), so the router goes on until its sixteenth. Stopped at
# its eighth, it left 1 short at a strap stack in the routing stage and 3 in the ECO stage (run
# cluster-route-7), where its last three iterations had taken 4 s to 2 minutes each.
set detailed_route_iterations 16
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1

# Saved before fill, in case fill fails after hours of detailed routing
write_db $out/${stage}_unfilled.odb

check_antennas -report_file $reports/${stage}_antennas.rpt

# Fill
# Each Vt's cells take fill of their own implant, and the placer stops without it (DPL-0050).
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# The end zones' strap keep-outs go first, so that fill closes the rows under the straps. Left open, they
# cut the n-wells into 1.7 um pieces between them, and 2,251 reached no tap (lvs of run cluster-route-6).
# The edge strips' keep-outs, which start at the row-end caps, stay.
set block [ord::get_db_block]
set endcap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set die [$block getDieArea]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] > [$die xMin] + $endcap_width && [$box xMax] < [$die xMax] - $endcap_width } {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "Fill: $opened end-zone keep-outs opened"
filler_placement $fill_cells
check_placement -verbose
global_connect

report_utilization $reports/${stage}_utilization.rpt
write_db $out/$stage.odb
