# setup repair at placement
# The stock flow repairs only design rules here. Setup is repaired as well, with a bounded effort, so that
# placement is judged on a repaired netlist; detailed placement then legalizes the new and resized cells.
repair_timing_helper -setup -skip_last_gasp -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
