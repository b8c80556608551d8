# Planted faults of the 2,048-pixel level
