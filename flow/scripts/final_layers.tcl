# Final report hook: M8 and M9 resistance

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the top's mesh there (PSM-0021). Give them a little
# less than M7's 1.25e-2 per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
