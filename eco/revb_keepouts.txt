# Keepouts at routing markers of revision B trials, layer x0 y0 x1 y1 in um
# Release 1.0's places went with its route; scripts/new_markers.py adds those of trials on this route
