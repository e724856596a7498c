# Before the final report: resistance of the top layers
# The platform gives M8 and M9, which carry the tile's supply straps, no
# resistance, and the report's drop analysis stops there (PSM-0021). The values
# are those of the kit's extraction rules, per micron as for the other layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
