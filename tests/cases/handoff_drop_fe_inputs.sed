/^set_input_delay .* \$fe_inputs$/d
