# Deliberate fault: a clock-path slew limit below any slew that a clock tree reaches
set_max_transition -clock_path 0.001 [all_clocks]
