# the clock gates' test enables held at 1 with the scan flops', which stops every gated clock in the timer
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
