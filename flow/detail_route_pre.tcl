# Requests that only the router's own commands express
if { [info exists ::env(ROUTE_REQUESTS_TCL)] } {
  source $::env(ROUTE_REQUESTS_TCL)
}
