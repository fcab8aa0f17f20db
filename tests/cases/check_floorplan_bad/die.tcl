# Outline of the small bad layout
set die_area {0 0 1000 790}
set core_area {0 0 1000 790}
