# Timing view and parasitics of the final layout at one corner
set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics
# ASAP7 has one set of extraction rules, so both corners get the same SPEF.
set spef $::env(VIEWS_WORK)/$::env(DESIGN_NAME)_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(VIEWS_EXTRACT_OPTIONS)
write_spef $spef
read_spef $spef

# Functional constraints, without input drivers
# The port budgets count from the mean clock arrival at the port registers,
# so the SDC is read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_WORK)/$::env(DESIGN_NAME)_$corner.lib
