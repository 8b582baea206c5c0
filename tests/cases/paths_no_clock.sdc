# Constraints without clocks, under which no path is timed (make worst-paths-bad)
set_load 0.020 [all_outputs]
