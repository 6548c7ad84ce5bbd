# Pictures of a stage's DEF: the layout, and the placement density
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(RESULTS_DIR)/$stage.def

# Cells and macros over the signal layers, without the power mesh
set layout_view {}
foreach layer {M8 M9 V8 V7 Pad V9} {
  lappend layout_view -display_option [list "Layers/$layer" false]
}
lappend layout_view -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend layout_view -display_option {Misc/Instances/names false}
save_image -resolution 0.1 {*}$layout_view $::env(REPORTS_DIR)/$stage.png

set density_view [list -display_option {Layers/* false} \
  -display_option [list "Heat Maps/Placement Density" true]]
save_image -resolution 0.1 {*}$density_view $::env(REPORTS_DIR)/${stage}_density.png

# A small picture for the documents, with the macros over the density
save_image -width 1200 -display_option [list "Heat Maps/Placement Density" true] {*}$layout_view \
  $::env(REPORTS_DIR)/${stage}_small.png
