read_db $::env(DB)

# Cells and macros only, since the grid and the reserved-track blockages hide them. A routed database
# shows its signal wires too, without the supply nets.
set hidden {Nets/* Tracks/* Blockages/* Misc/* Instances/Physical/* Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8}
if {[info exists ::env(ROUTED)]} {
  set hidden {Nets/Power Nets/Ground Tracks/* Blockages/* Misc/* Instances/Physical/*}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG)
