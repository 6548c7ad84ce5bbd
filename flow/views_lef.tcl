# Abstract of the final layout, with every layer in use blocked over the die
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/$::env(DESIGN_NAME)_abstract.lef
