# Global-route capacity by layer
# M2 keeps the platform's quarter for access to the cell pins on M1 and M2,
# and M3 most of it for the vias up from there. The reserved tracks on M6
# and M7 are obstructions, which the router already takes off their
# capacity, and no pin sits on M5 to M7 inside the core.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5-M7 0.05

# M4 keeps a tenth in each SRAM channel alone, for the SRAM pins there.
# Held over the whole core, that tenth overflowed M4 beside the pairs.
set block [ord::get_db_block]
set channels [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER)
       || ![regexp $::env(SRAM_UNIT_PATTERN) [$inst getName] -> unit] } {
    continue
  }
  set box [$inst getBBox]
  if { [dict exists $channels $unit] } {
    lassign [dict get $channels $unit] x0 y0 x1 y1
    dict set channels $unit [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  } else {
    dict set channels $unit [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {unit box} $channels {
  lassign $box x0 y0 x1 y1
  set_global_routing_region_adjustment [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] -layer M4 -adjustment 0.10
}

# Requests that only the router's own commands express
if { [info exists ::env(ROUTE_REQUESTS_TCL)] } {
  source $::env(ROUTE_REQUESTS_TCL)
}
