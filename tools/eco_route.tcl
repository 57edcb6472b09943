# Routing of the nets that the metal-only change touched, with laypnr's own commands: their new wires keep
# to the layers below Metal5, and antennas are cured by metal bridges, so that no cell is added.
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_MAX_ROUTING_LAYER) [lmap net $touched {$net getName}]
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
