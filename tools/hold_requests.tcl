# Hold repair pads only the ends that miss its margin
set hold_repair_options {-hold_missed_only}
utl::report "Hold requests: [join $hold_repair_options]"
