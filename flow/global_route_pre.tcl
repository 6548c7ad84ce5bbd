# Global-route capacity by layer
# M2 keeps the platform's quarter for access to the cell pins on M1 and M2,
# and M3 most of it for the vias up from there. M4 keeps a tenth, for the
# SRAM pins in the channels. The reserved tracks on M6 and M7 are
# obstructions, which the router already takes off their capacity, and no
# pin sits on M5 to M7 inside the core.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.05

# Requests that only the router's own commands express
if { [info exists ::env(ROUTE_REQUESTS_TCL)] } {
  source $::env(ROUTE_REQUESTS_TCL)
}
