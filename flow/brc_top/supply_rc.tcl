# Supply layers above M7
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. These are the resistances of the kit's extraction
# rules at their narrowest width.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
