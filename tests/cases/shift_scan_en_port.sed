s/^set_case_analysis 1 \[get_pins -of_objects \$scan_flops -filter "lib_pin_name == SE"\]$/set_case_analysis 1 [get_ports scan_en]/
